#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys

# floorplan targets by level
TARGETS = {
    "ciu_lane": {
        "utilization": 54.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": {
            "bottom": ["hdr_valid", "hdr_ready", "hdr_data*"],
            "top": ["line_valid", "line_data*", "bank_credit*", "cpl_*", "cfg_*", "clk"],
        },
        "clock_centered": True,
        "macro_flush": "right",
    },
    "ciu_directory": {
        "utilization": 52.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": {"top": ["*"]},
        "clock_centered": True,
        "macro_flush": "bottom",
        "rows_above_macros": 14.0,
    },
    "jawfish_ciu": {
        "utilization": None,
        "top_layer": "M7",
        "supply_layer": "M9",
        "sides": {
            "bottom": ["hdr*"],
            "top": ["cmd*", "cpl_*", "evict_*"],
            "left": ["clk", "rst_n", "reg_*", "scan_en", "scan_in*", "scan_out*"],
        },
        "clock_centered": False,
        "macro_flush": None,
    },
}

# placed utilization may stray this far, in points, from the outline's target
UTILIZATION_TOLERANCE = 3.0

EDGE_TOLERANCE = 1.0

# channels between partitions, in um
CHANNEL_LIMIT = 12.0


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set settings\((\w+)\) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            value = tcl_words(rest[:matching_brace(rest) + 1])[0]
        elif rest.startswith('"'):
            value = rest[1:rest.index('"', 1)]
        else:
            value = rest.split()[0]
        settings[match.group(1)] = value
    return settings


def matching_brace(text):
    depth = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in settings")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": [], "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS":
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                macros[name]["inputs"].add(pin)
            elif words[0] == "USE" and pin:
                if words[1] in ("POWER", "GROUND", "CLOCK"):
                    macros[name]["inputs"].discard(pin)
                    pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[name]["pins"].append((pin, layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    section = section_text(text, "COMPONENTS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            design["components"][name] = {
                "master": master, "x": int(x) / units, "y": int(y) / units, "orientation": orientation}

    section = section_text(text, "PINS")
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][name.group(1)] = {
            "net": name.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": special,
        }

    section = section_text(text, "NETS")
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return design


def section_text(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    # half a grid step, so that boxes which only touch never count
    margin = 0.0005
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def pin_edge(master, orientation):
    """Edge of a macro that holds its signal pins, after its orientation."""
    width, height = master["size"]
    if not master["pins"]:
        return None
    low_x = min(pin[2] for pin in master["pins"])
    high_x = max(pin[4] for pin in master["pins"])
    low_y = min(pin[3] for pin in master["pins"])
    high_y = max(pin[5] for pin in master["pins"])
    if high_x <= 0.5:
        edge = "left"
    elif low_x >= width - 0.5:
        edge = "right"
    elif high_y <= 0.5:
        edge = "bottom"
    elif low_y >= height - 0.5:
        edge = "top"
    else:
        return None
    flips = {
        "N": {}, "FN": {"left": "right", "right": "left"},
        "S": {"left": "right", "right": "left", "top": "bottom", "bottom": "top"},
        "FS": {"top": "bottom", "bottom": "top"},
    }
    return flips.get(orientation, {}).get(edge, edge)


def side_of(pin, die):
    x_low, y_low, x_high, y_high = die
    if abs(pin["y"] - y_low) <= EDGE_TOLERANCE:
        return "bottom"
    if abs(pin["y"] - y_high) <= EDGE_TOLERANCE:
        return "top"
    if abs(pin["x"] - x_low) <= EDGE_TOLERANCE:
        return "left"
    if abs(pin["x"] - x_high) <= EDGE_TOLERANCE:
        return "right"
    return "inside"


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def verdict(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print("FAIL %s: %d" % (name, len(problems)))
            for problem in problems[:20]:
                print("  " + problem)
        else:
            self.passed += 1
            print("PASS %s%s" % (name, " (%s)" % detail if detail else ""))


def buffered_loads(design, net, net_of):
    """Loads of a net, followed through port buffers and inverters."""
    loads = []
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            loads.append(("PIN", pin))
            continue
        master = design["components"].get(component, {}).get("master", "")
        if re.match(r"(BUF|INV|HB)", master) and pin == "A":
            output = net_of.get((component, "Y"))
            if output:
                loads.extend(buffered_loads(design, output, net_of))
        else:
            loads.append((component, pin))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="default: flow/settings/DESIGN.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--spare-map", help="spare map of the level, whose spare flops belong to no chain")
    parser.add_argument("--routed-def", help="routed DEF of the same level, whose hold buffers at SRAM inputs "
                        "replace the planning allowance")
    parser.add_argument("--expect-fail", action="store_true",
                        help="exit 0 only if some check fails, to show the check on a bad input")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = read_settings(args.settings or os.path.join(root, "flow", "settings", args.design + ".tcl"))
    target = TARGETS[args.design]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, macro + ".lef") for macro in tcl_words(settings.get("sram_masters", ""))]
    build = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    lefs += [os.path.join(build, partition, "views", partition + ".lef")
             for partition in tcl_words(settings.get("partitions", ""))]
    lefs += args.lef
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        print("FAIL inputs: missing " + " ".join(missing))
        return 0 if args.expect_fail else 1
    macros = read_lefs(lefs)
    design = read_def(args.def_file)
    die = design["die"]
    check = Check()

    unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
    check.verdict("masters known", ["no LEF for " + name for name in unknown])
    if unknown:
        print("%d passed, %d failed" % (check.passed, check.failed))
        return 0 if args.expect_fail else 1

    blocks = {name: component for name, component in design["components"].items()
              if macros[component["master"]]["class"].startswith("BLOCK")}
    cells = {name: component for name, component in design["components"].items() if name not in blocks}

    # utilization
    if design["rows"]:
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    else:
        core = die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
               for c in design["components"].values())
    # hold buffers at the SRAM inputs
    # They come with the clock tree, after this placement. The routed layout's own chains are counted where it is
    # given, and the outline's planning allowance otherwise.
    srams = tcl_words(settings.get("sram_masters", ""))
    hold_area = 0.0
    hold_source = "no SRAM"
    if args.routed_def and any(c["master"] in srams for c in design["components"].values()):
        if not os.path.exists(args.routed_def):
            print("FAIL inputs: missing " + args.routed_def)
            return 0 if args.expect_fail else 1
        routed = read_def(args.routed_def)
        unknown = sorted({c["master"] for c in routed["components"].values()} - set(macros))
        if unknown:
            print("FAIL inputs: no LEF for " + " ".join(unknown) + " in the routed layout")
            return 0 if args.expect_fail else 1
        driver_of = {}
        for net, connections in routed["nets"].items():
            for component, pin in connections:
                if component != "PIN" and pin == "Y":
                    driver_of[net] = component
        pin_net = {}
        for net, connections in routed["nets"].items():
            for component, pin in connections:
                pin_net[(component, pin)] = net
        count = 0
        sram_inputs = 0
        for name, component in routed["components"].items():
            if component["master"] not in srams:
                continue
            for pin in macros[component["master"]]["inputs"]:
                if "clk" in pin.lower():
                    continue
                sram_inputs += 1
                net = pin_net.get((name, pin))
                while net in driver_of and driver_of[net].startswith("hold"):
                    buffer = driver_of[net]
                    width, height = macros[routed["components"][buffer]["master"]]["size"]
                    hold_area += width * height
                    count += 1
                    net = pin_net.get((buffer, "A"))
        if not sram_inputs:
            print("FAIL inputs: the routed layout has no SRAM input pin on a net")
            return 0 if args.expect_fail else 1
        hold_source = "%d hold buffers at %d SRAM inputs of the routed layout" % (count, sram_inputs)
    elif "hold_buffers_per_sram_input" in settings:
        buffer_width, buffer_height = macros[settings["hold_buffer_master"]]["size"]
        per_pin = float(settings["hold_buffers_per_sram_input"])
        for component in design["components"].values():
            if component["master"] in srams:
                inputs = [pin for pin in macros[component["master"]]["inputs"] if "clk" not in pin.lower()]
                hold_area += len(inputs) * per_pin * buffer_width * buffer_height
        hold_source = "planning allowance of %g hold buffers a SRAM input" % per_pin
    utilization = 100.0 * (used + hold_area) / core_area
    problems = []
    if target["utilization"] is not None:
        # the outline is frozen as the core's size in the settings
        frozen = [float(value) for value in tcl_words(settings.get("core_size", ""))]
        if len(frozen) != 2:
            problems.append("the settings give no frozen core size")
        elif abs(frozen[0] - (core[2] - core[0])) > 0.001 or abs(frozen[1] - (core[3] - core[1])) > 0.001:
            problems.append("core %.3f x %.3f um, the settings freeze %.3f x %.3f um"
                            % (core[2] - core[0], core[3] - core[1], frozen[0], frozen[1]))
        if abs(utilization - target["utilization"]) > UTILIZATION_TOLERANCE:
            problems.append("placed %.1f%% with hold buffers, target %.1f%% within %.1f points"
                            % (utilization, target["utilization"], UTILIZATION_TOLERANCE))
    check.verdict("utilization", problems, "%.1f%% with %.1f um2 of hold buffers (%s), of %.1f x %.1f um"
                  % (utilization, hold_area, hold_source, core[2] - core[0], core[3] - core[1]))

    # halos kept free of cells
    halo_x, halo_y = (float(value) for value in tcl_words(settings["macro_halo"]))
    problems = []
    for name, block in blocks.items():
        box = component_box(block, macros)
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell_name, cell in cells.items():
            if overlaps(keep_out, component_box(cell, macros)):
                problems.append("%s lies in the halo of %s" % (cell_name, name))
        for other_name, other in blocks.items():
            if other_name > name and overlaps(box, component_box(other, macros)):
                problems.append("%s overlaps %s" % (name, other_name))
    check.verdict("keep-outs", problems, "%d macros, halo %.2f x %.2f um" % (len(blocks), halo_x, halo_y))

    # pin sides by interface
    problems = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            problems.append("%s is not placed" % name)
            continue
        side = side_of(pin, die)
        wanted = [edge for edge, patterns in target["sides"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if wanted and side not in wanted:
            problems.append("%s is on the %s edge, not the %s" % (name, side, wanted[0]))
    if target["clock_centered"]:
        clock = signal_pins.get("clk")
        middle = (die[0] + die[2]) / 2
        if clock is None or clock["x"] is None or abs(clock["x"] - middle) > 0.05 * (die[2] - die[0]):
            problems.append("clk is not at the middle of the north edge")
    if args.design == "jawfish_ciu":
        for lane in range(4):
            lane_blocks = [name for name, block in blocks.items() if block["master"] == "ciu_lane"
                           and lane_of(design, name, lane)]
            if not lane_blocks:
                problems.append("no lane takes hdr%d_valid" % lane)
                continue
            box = component_box(blocks[lane_blocks[0]], macros)
            for name, pin in signal_pins.items():
                if name.startswith("hdr%d_" % lane) and pin["x"] is not None and not box[0] <= pin["x"] <= box[2]:
                    problems.append("%s is not under %s" % (name, lane_blocks[0]))
    check.verdict("pin sides", problems, "%d signal pins" % len(signal_pins))

    # macro orientation and position
    problems = []
    for name, block in blocks.items():
        master = macros[block["master"]]
        box = component_box(block, macros)
        if master["class"] == "BLOCK" and block["master"] in tcl_words(settings.get("partitions", "")):
            if block["orientation"] != "N":
                problems.append("%s is turned %s; partitions stand upright" % (name, block["orientation"]))
            continue
        edge = pin_edge(master, block["orientation"])
        if edge is None:
            problems.append("%s has pins on more than one edge" % name)
            continue
        front = {"left": box[0] - die[0], "right": die[2] - box[2],
                 "bottom": box[1] - die[1], "top": die[3] - box[3]}[edge]
        if front < halo_x:
            problems.append("%s faces its pins to the die edge (%s)" % (name, edge))
        flush = target["macro_flush"]
        gap = {"left": box[0] - die[0], "right": die[2] - box[2], "bottom": box[1] - die[1],
               "top": die[3] - box[3]}.get(flush, 0.0)
        if flush and gap > 0.01:
            problems.append("%s stands %.2f um off the %s edge" % (name, gap, flush))
        if "rows_above_macros" in target and die[3] - box[3] - halo_y <= target["rows_above_macros"]:
            problems.append("%s leaves %.2f um of rows above it" % (name, die[3] - box[3] - halo_y))
    check.verdict("macro orientation", problems)

    # channels between partitions
    if args.design == "jawfish_ciu":
        problems = []
        lanes = sorted((component_box(block, macros) for block in blocks.values() if block["master"] == "ciu_lane"))
        directories = [component_box(block, macros) for block in blocks.values() if block["master"] == "ciu_directory"]
        widths = [right[0] - left[2] for left, right in zip(lanes, lanes[1:])]
        for width in widths:
            if width > CHANNEL_LIMIT + 0.001:
                problems.append("lane channel of %.2f um" % width)
        if len(lanes) != 4 or len(directories) != 1:
            problems.append("%d lanes and %d directories placed" % (len(lanes), len(directories)))
        else:
            above = directories[0][1] - max(lane[3] for lane in lanes)
            if above > CHANNEL_LIMIT + 0.001:
                problems.append("channel of %.2f um above the lanes" % above)
            if abs(directories[0][2] - max(lane[2] for lane in lanes)) > 0.06:
                problems.append("the directory is not aligned with the lanes' east edge")
            widths.append(above)
        check.verdict("channels", problems, " ".join("%.1f" % width for width in widths) + " um")

    # scan chains
    # With a map of spares, the chains are traced in the routed layout, where a metal change may have joined a spare.
    chain_design = design
    if args.spare_map and args.routed_def and args.routed_def != args.def_file:
        chain_design = routed if "routed" in locals() else read_def(args.routed_def)
    chain_cells = {name: component for name, component in chain_design["components"].items() if name not in blocks}
    net_of = {}
    for net, connections in chain_design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    flops = {name for name, cell in chain_cells.items() if cell["master"].startswith("SDFH")}
    chained = {}
    problems = []
    lengths = []
    pattern = settings.get("sync_first_stage", "")
    for clock, chains in zip(*[iter(tcl_words(settings["scan_chains"]))] * 2):
        for chain in tcl_words(chains):
            members, last, problem = trace_chain(chain_design, net_of, chain)
            if problem:
                problems.append("chain %s: %s" % (chain, problem))
                continue
            for flop in members:
                if flop in chained:
                    problems.append("%s is on chains %s and %s" % (flop, chained[flop], chain))
                chained[flop] = chain
            if last and pattern and fnmatch.fnmatchcase(last, pattern):
                problems.append("chain %s ends on the synchronizer stage %s" % (chain, last))
            lengths.append("%s:%d" % (chain, len(members)))
    # spare flops take no part in scan until a metal change joins them to a chain
    spares = set()
    used = set()
    if args.spare_map:
        with open(args.spare_map) as lines:
            rows = [row for row in csv.DictReader(line for line in lines if not line.startswith("#")) if row["kind"] == "sdff"]
        used = {row["name"] for row in rows if row.get("use")}
        spares = {row["name"] for row in rows} - used
        for flop in sorted(spares & set(chained)):
            problems.append("spare %s is on chain %s" % (flop, chained[flop]))
        for flop in sorted(used - set(chained)):
            problems.append("spare %s, which a change uses, is on no chain" % flop)
        for flop in sorted((spares | used) - flops):
            problems.append("spare %s of the map is not in the layout" % flop)
    for flop in sorted(flops - set(chained) - spares - used):
        problems.append("%s is on no chain" % flop)
    check.verdict("scan chains", problems, " ".join(lengths) + (", %d spare flops on none" % len(spares) if spares else "")
                  + (", %d used spare flops on a chain" % len(used) if used else ""))

    # routing layers
    problems = []
    if settings.get("max_routing_layer") != target["top_layer"]:
        problems.append("settings route up to %s, the level routes up to %s"
                        % (settings.get("max_routing_layer"), target["top_layer"]))
    if settings.get("pdn_pin_layer") != target["supply_layer"]:
        problems.append("supply pins are set on %s, not %s" % (settings.get("pdn_pin_layer"), target["supply_layer"]))
    top = int(target["top_layer"][1:])
    for name, pin in design["pins"].items():
        layer = pin["layer"] or ""
        if not pin["supply"] and layer.startswith("M") and int(layer[1:]) > top:
            problems.append("%s is on %s" % (name, layer))
        if pin["supply"] and layer != target["supply_layer"]:
            problems.append("supply pin %s is on %s" % (name, layer))
    check.verdict("routing layers", problems, "up to %s, supplies on %s" % (target["top_layer"], target["supply_layer"]))

    print("%d passed, %d failed" % (check.passed, check.failed))
    if args.expect_fail:
        return 0 if check.failed else 1
    return 1 if check.failed else 0


def lane_of(design, name, lane):
    net = design["pins"].get("hdr%d_valid" % lane, {}).get("net")
    seen = set()
    while net and net not in seen:
        seen.add(net)
        connections = design["nets"].get(net, [])
        if (name, "hdr_valid") in connections:
            return True
        following = [component for component, pin in connections
                     if component != "PIN" and pin == "A"
                     and re.match(r"(BUF|HB)", design["components"].get(component, {}).get("master", ""))]
        net = None
        for component in following:
            for other, connections in design["nets"].items():
                if (component, "Y") in connections:
                    net = other
    return False


def trace_chain(design, net_of, chain):
    """Flops from scan_in[chain] to scan_out[chain], or the place where the chain breaks."""
    start = design["pins"].get("scan_in[%s]" % chain)
    if start is None:
        return [], None, "no port scan_in[%s]" % chain
    net = start["net"]
    flops = []
    seen = set()
    while True:
        loads = buffered_loads(design, net, net_of)
        scan_inputs = [component for component, pin in loads if pin == "SI"]
        if ("PIN", "scan_out[%s]" % chain) in loads:
            if scan_inputs:
                return flops, None, "scan_out[%s] shares a net with scan inputs" % chain
            return flops, flops[-1] if flops else None, None
        if len(scan_inputs) != 1:
            return flops, None, "net %s drives %d scan inputs after %d flops" % (net, len(scan_inputs), len(flops))
        flop = scan_inputs[0]
        if flop in seen:
            return flops, None, "loops back to %s" % flop
        seen.add(flop)
        flops.append(flop)
        net = net_of.get((flop, "QN"))
        if net is None:
            return flops, None, "%s drives nothing" % flop


if __name__ == "__main__":
    sys.exit(main())
