#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a set of netlists uses, written from Liberty."""

import argparse
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def kit_libraries(corner="TT"):
    """The kit's NLDM cell libraries of one corner, every threshold."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz", "OA_%s_%s_nldm_211120.lib.gz",
                      "SIMPLE_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib"):
            files.append(os.path.join(lib_dir, "asap7sc7p5t_" + group % (vt, corner)))
    return files


def used_masters(paths):
    masters = set()
    defined = set()
    for path in paths:
        for line in open(path):
            if line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters - defined


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_cells(path, wanted):
    """Pins, functions and state elements of the wanted cells in one Liberty file."""
    cells = {}
    cell = None
    group = None
    pin = None
    depth = 0
    cell_depth = 0
    for line in open_text(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
        if match and cell is None:
            if match.group(1) in wanted:
                cell = {"name": match.group(1), "pins": {}, "ff": None, "latch": None, "icg": False}
                cell_depth = depth
            depth += text.count("{") - text.count("}")
            continue
        if cell is not None:
            match = re.match(r"(pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)", text)
            if match:
                kind, argument = match.groups()
                if kind == "pin":
                    pin = {"direction": None, "function": None, "state_function": None}
                    cell["pins"][argument.strip()] = pin
                    group = "pin"
                elif kind in ("ff", "latch"):
                    names = [name.strip() for name in argument.split(",")]
                    cell[kind] = {"names": names}
                    group = kind
                else:
                    group = "statetable"
            else:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell["icg"] = True
                    elif group == "pin" and key in ("direction", "function", "state_function"):
                        pin[key] = value
                    elif group in ("ff", "latch") and key in ("next_state", "clocked_on", "data_in", "enable",
                                                             "clear", "preset"):
                        cell[group][key] = value
            depth += text.count("{") - text.count("}")
            if depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
                group = None
            continue
        depth += text.count("{") - text.count("}")
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def model(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    lines = ["module %s (%s);" % (cell["name"], ", ".join(outputs + inputs))]
    lines += ["  input %s;" % name for name in inputs]
    lines += ["  output %s;" % name for name in outputs]

    if cell["icg"]:
        gate_inputs = [name for name in inputs if name != "CLK"]
        lines.append("  reg enabled;")
        lines.append("  always @(*) if (!CLK) enabled <= %s;" % " | ".join(gate_inputs))
        lines.append("  assign %s = CLK & enabled;" % outputs[0])
    elif cell["ff"]:
        state, inverse = cell["ff"]["names"]
        clocked_on = cell["ff"]["clocked_on"].strip()
        edge = "negedge %s" % clocked_on[1:] if clocked_on.startswith("!") else "posedge %s" % clocked_on
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        clear = cell["ff"].get("clear")
        preset = cell["ff"].get("preset")
        if clear or preset:
            sensitivity = [edge]
            body = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                condition = cell["ff"].get(key)
                if condition:
                    signal = condition.lstrip("!")
                    sensitivity.append(("negedge " if condition.startswith("!") else "posedge ") + signal)
                    body.append("if (%s) %s <= %s;" % (expression(condition), state, value))
            body.append("%s <= %s;" % (state, expression(cell["ff"]["next_state"])))
            lines.append("  always @(%s) %s" % (" or ".join(sensitivity), " else ".join(body)))
        else:
            lines.append("  always @(%s) %s <= %s;" % (edge, state, expression(cell["ff"]["next_state"])))
        for name in outputs:
            lines.append("  assign %s = %s;" % (name, expression(pins[name]["function"])))
    elif cell["latch"]:
        state, inverse = cell["latch"]["names"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(*) if (%s) %s <= %s;" % (expression(cell["latch"]["enable"]), state,
                                                        expression(cell["latch"]["data_in"])))
        for name in outputs:
            lines.append("  assign %s = %s;" % (name, expression(pins[name]["function"])))
    else:
        for name in outputs:
            function = pins[name]["function"]
            if function is None:
                raise ValueError("%s: output %s has no function" % (cell["name"], name))
            lines.append("  assign %s = %s;" % (name, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main_args(libs, netlists, skip, out_path):
    wanted = used_masters(netlists) - set(skip)
    physical = {name for name in wanted if PHYSICAL.match(name)}
    wanted -= physical
    cells = {}
    for path in libs:
        cells.update(parse_cells(path, wanted))
    missing = sorted(wanted - set(cells))
    if missing:
        print("liberty_models: no Liberty cell for %s" % ", ".join(missing))
        return 1

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(physical):
            out.write("module %s ();\nendmodule\n" % name)
        for name in sorted(cells):
            out.write(model(cells[name]) + "\n")
    print("liberty_models: %d cells and %d physical cells written to %s" % (len(cells), len(physical), out_path))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="masters modelled elsewhere, such as SRAMs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    return main_args(args.lib, args.netlist, args.skip, args.out)


if __name__ == "__main__":
    sys.exit(main())
