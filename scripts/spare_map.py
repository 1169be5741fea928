#!/usr/bin/env python3
"""Places the planned spare-cell clusters of a level in the free sites of its routed layouts."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

from spare_hold import grown, net_entries, read_tech, rule_spacings, sections, shapes

# fill leaves its sites free, as the spares' stage removes it first
FILL = re.compile(r"^(FILLER|DECAP)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_pins(lef_files, masters):
    """M1 shapes of each signal pin, and every M2 shape, of the given masters."""
    pins = {}
    metal2 = {}
    for path in lef_files:
        macro = pin = None
        signal = False
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                pin = None
            elif macro and words[0] == "PIN":
                pin, signal = words[1], True
            elif macro and words[0] == "OBS":
                pin, signal = "OBS", False
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                signal = False
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if signal and layer == "M1":
                    pins.setdefault(macro, {}).setdefault(pin, []).append(box)
                if layer == "M2":
                    metal2.setdefault(macro, []).append(box)
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, metal2


class Wires:
    """M1 and M2 shapes of the routed nets, so that a spare neither covers a wire nor loses its way to its pins."""

    # signal tracks of M2 within a row, above its origin
    TRACKS = (45, 81, 117, 153, 189, 225)

    def __init__(self, paths, tech_lef, height):
        spacings = {}
        widths, vias = read_tech(tech_lef, spacings)
        self.height = height
        self.m1 = {}
        self.m2 = {}
        for path in paths:
            text = Path(path).read_text()
            rules = rule_spacings(text, spacings)
            start, end = sections(text)
            for name, entry in net_entries(text[start:end]):
                for layer, x1, y1, x2, y2 in grown(shapes(entry, widths, vias), entry, rules):
                    if layer == "M1":
                        for row in range(y1 // height, y2 // height + 1):
                            self.m1.setdefault(row, []).append((x1, y1, x2, y2))
                    elif layer == "M2":
                        for row in range(y1 // height, y2 // height + 1):
                            self.m2.setdefault(row, []).append((x1, y1, x2, y2))

    def covered(self, box, shapes, margin, across=None):
        x1, y1, x2, y2 = box
        across = margin if across is None else across
        return any(a < x2 + margin and c > x1 - margin and b < y2 + across and d > y1 - across for a, b, c, d in shapes)

    def fits(self, x, y, orient, width, pins, metal2):
        """The cell covers no M1 wire and its own M2 no M2 wire, and each of its pins has a free M2 track over it."""
        row = y // self.height
        if self.covered((x, y, x + width, y + self.height), self.m1.get(row, []), 18):
            return False
        # The cell's own M2 keeps the line-end rules from the wires beside it: the end-to-end spacing along the
        # track, and the spacing of a line end within 20 nm of a neighbouring track.
        for px1, py1, px2, py2 in metal2:
            low, high = (self.height - py2, self.height - py1) if orient == "FS" else (py1, py2)
            if self.covered((x + px1, y + low, x + px2, y + high), self.m2.get(row, []), 60, 24):
                return False
        for rects in pins.values():
            reachable = False
            for track in self.TRACKS:
                for px1, py1, px2, py2 in rects:
                    low, high = (self.height - py2, self.height - py1) if orient == "FS" else (py1, py2)
                    if low > track - 11 or high < track + 11:
                        continue
                    middle = x + (px1 + px2) // 2
                    if not self.covered((middle - 64, y + track - 9, middle + 64, y + track + 9), self.m2.get(row, []), 17):
                        reachable = True
                        break
                if reachable:
                    break
            if not reachable:
                return False
        return True


def read_def(path):
    text = Path(path).read_text()
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for entry in components.split(";")[1:]:
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        halo = tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0)
        cells.append((words[1].replace("\\", ""), words[2], int(place.group(2)), int(place.group(3)), place.group(4), halo))
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")]
        for entry in section.split(";")[1:]:
            if "PLACEMENT" in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(int(value) for value in box))
    return rows, cells, blockages


def placed_cells(cells, sizes, row_height):
    count = 0
    for name, master, x, y, orient, halo in cells:
        if FILL.match(master) or master.startswith("TAPCELL"):
            continue
        if sizes.get(master, (0, 0))[1] == row_height:
            count += 1
    return count


class Sites:
    """Free sites of every row, as sorted lists of [start, end) runs."""

    def __init__(self, rows, cells, blockages, sizes, margin):
        # a row split by a macro gives several rows of one height
        self.free = {}
        unique = {}
        for y, x0, x1, step, orient in sorted(rows):
            self.free.setdefault(y, []).append([x0, x1])
            first = unique.setdefault(y, [y, x0, x1, step, orient])
            first[1], first[2] = min(first[1], x0), max(first[2], x1)
        self.rows = [tuple(row) for row in sorted(unique.values())]
        self.height = self.rows[1][0] - self.rows[0][0]
        boxes = list(blockages)
        for name, master, x, y, orient, halo in cells:
            if FILL.match(master):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            grow = margin if height > self.height else 0
            boxes.append((x - halo[0] - grow, y - halo[1] - grow, x + width + halo[2] + grow, y + height + halo[3] + grow))
        for box in boxes:
            self.take(box)

    def take(self, box):
        x0, y0, x1, y1 = box
        for y, x_start, x_end, step, orient in self.rows:
            if y + self.height <= y0 or y >= y1:
                continue
            runs = []
            for start, end in self.free[y]:
                if end <= x0 or start >= x1:
                    runs.append([start, end])
                    continue
                if start < x0:
                    runs.append([start, x0])
                if end > x1:
                    runs.append([x1, end])
            self.free[y] = runs

    def give_back(self, x, y, width):
        runs = sorted(self.free[y] + [[x, x + width]])
        merged = []
        for start, end in runs:
            if merged and merged[-1][1] == start:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        self.free[y] = merged

    def intersect(self, other):
        for y in self.free:
            runs = []
            for start, end in self.free[y]:
                for other_start, other_end in other.free.get(y, []):
                    low, high = max(start, other_start), min(end, other_end)
                    if low < high:
                        runs.append([low, high])
            self.free[y] = sorted(runs)

    def place(self, width, anchor, reach, fits=None):
        """Nearest site run that holds the width, by the distance of the cell's centre from the anchor."""
        best = None
        ax, ay = anchor
        for y, x_start, x_end, step, orient in self.rows:
            dy = abs(y + self.height // 2 - ay)
            if dy > reach or (best is not None and dy >= best[0]):
                continue
            for start, end in self.free[y]:
                # sites count from the row's origin
                low = x_start + -(-(start - x_start) // step) * step
                high = x_start + ((end - width - x_start) // step) * step
                if low > high:
                    continue
                x = x_start + round((ax - width // 2 - x_start) / step) * step
                x = min(max(x, low), high)
                # outward from the nearest site until one fits
                offsets = sorted(range(low - x, high - x + 1, step), key=abs)
                for offset in offsets:
                    distance = abs(x + offset + width // 2 - ax) + dy
                    if distance > reach or (best is not None and distance >= best[0]):
                        break
                    if fits is None or fits(x + offset, y, orient):
                        best = (distance, x + offset, y, orient)
                        break
        if best is None:
            return None
        distance, x, y, orient = best
        self.take((x, y, x + width, y + self.height))
        return x, y, orient, distance


def anchors(level_plan, cells, core):
    x0, y0, x1, y1 = core
    clusters = []
    grid = level_plan.get("grid")
    if grid:
        columns, rows = grid["columns"], grid["rows"]
        pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
        index = 0
        for row in range(rows):
            for column in range(columns):
                clusters.append({"name": f"g{index:02d}", "mix": grid["mix"],
                                 "at": (round(x0 + (column + 0.5) * pitch_x), round(y0 + (row + 0.5) * pitch_y))})
                index += 1
    for line in level_plan.get("lines", []):
        count = line["count"]
        for index in range(count):
            x = line["x_um"][0] + (line["x_um"][1] - line["x_um"][0]) * (index + 0.5) / count if count > 1 else sum(line["x_um"]) / 2
            clusters.append({"name": f"{line['name']}{index:02d}", "mix": line["mix"],
                             "at": (round(x * 1000), round(line["y_um"] * 1000))})
    for near in level_plan.get("near", []):
        if "at_um" in near:
            clusters.append({"name": near["name"], "mix": near["mix"], "unit": near["unit"],
                             "at": tuple(round(value * 1000) for value in near["at_um"])})
            continue
        pattern = re.compile(near["registers"])
        points = [(x, y) for name, master, x, y, orient, halo in cells if pattern.search(name)]
        if not points:
            sys.exit(f"spare_map: no register matches {near['registers']} for cluster {near['name']}")
        clusters.append({"name": near["name"], "mix": near["mix"], "unit": near["registers"],
                         "at": (round(sum(p[0] for p in points) / len(points)), round(sum(p[1] for p in points) / len(points)))})
    return clusters


def read_used(path, level, kinds):
    """Spares of the level that a change uses, by name, with the change and its release, and the pins that a
    change joins to a cluster's tie net."""
    try:
        changes = json.loads(Path(path).read_text())["changes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"spare_map: {path} is no list of changes ({error})")
    used = {}
    loads = []
    for change in changes:
        if not isinstance(change, dict) or not {"name", "release", "level", "spares", "script"} <= set(change):
            sys.exit(f"spare_map: {path} lists a change without name, release, level, spares and script")
        if change["level"] != level:
            continue
        for tie in change.get("ties", []):
            if not isinstance(tie, dict) or not re.fullmatch(r"spare_\w+_(lo|hi)", str(tie.get("net"))) \
                    or not re.fullmatch(r"[^/\s]+/[^/\s]+", str(tie.get("pin"))):
                sys.exit(f"spare_map: change {change['name']} has a tie load {tie}, not a tie net and an INSTANCE/PIN")
            loads.append((tie["net"], tie["pin"], change["name"], change["release"]))
        for name in change["spares"]:
            if not re.fullmatch(r"spare_\w+_(%s)_\d+" % "|".join(k for k in kinds if not k.startswith("tie")), name):
                sys.exit(f"spare_map: change {change['name']} uses {name}, which names no spare gate")
            if name in used:
                sys.exit(f"spare_map: {name} is used by both {used[name][0]} and {change['name']}")
            used[name] = (change["name"], change["release"])
    return used, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True, help="routed DEF of each revision")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", help="changes that use spares; the map then gives each spare's use")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    level_plan = plan["levels"][args.level]
    sizes = read_sizes(args.lef)
    margin = round(level_plan.get("macro_margin_um", 0) * 1000)

    sites = None
    cells = None
    for path in args.defs:
        rows, def_cells, blockages = read_def(path)
        revision = Sites(rows, def_cells, blockages, sizes, margin)
        if sites is None:
            sites, cells = revision, def_cells
        else:
            sites.intersect(revision)
    if any(name.startswith("spare_") for name, *rest in cells):
        sys.exit("spare_map: the start layout already holds spares")
    core = (min(r[1] for r in sites.rows), min(r[0] for r in sites.rows),
            max(r[2] for r in sites.rows), max(r[0] for r in sites.rows) + sites.height)
    placed = placed_cells(cells, sizes, sites.height)

    reach = round(level_plan["reach_um"] * 1000)
    wires = Wires(args.defs, args.tech_lef, sites.height)
    pins, metal2 = read_pins(args.lef, set(plan["kinds"].values()))
    used, loads = read_used(args.used, args.level, plan["kinds"]) if args.used else (None, [])
    if used is None:
        lines = [f"# generated by scripts/spare_map.py from the plan in eco/spares/plan.json and the routed layouts of "
                 f"both revisions; do not edit",
                 "name,cell,kind,cluster,mix,x_um,y_um,orient"]
    else:
        lines = [f"# generated by scripts/spare_map.py from the plan in eco/spares/plan.json, the changes in "
                 f"{args.used} and the routed layouts of both revisions; do not edit",
                 "name,cell,kind,cluster,mix,x_um,y_um,orient,use"]
    summary = []
    kinds_of = {}
    taken = {}
    spares = 0
    ties = 0
    for cluster in anchors(level_plan, cells, core):
        mix = plan["mixes"][cluster["mix"]]
        ax, ay = cluster["at"]
        members = []
        for kind in ["tielo", "tiehi"] + sorted((k for k in mix if not k.startswith("tie")),
                                                key=lambda k: -sizes[plan["kinds"][k]][0]):
            for index in range(mix[kind]):
                name = f"spare_{cluster['name']}_{kind}" if kind.startswith("tie") else f"spare_{cluster['name']}_{kind}_{index}"
                members.append((name, kind))
        # A cluster with no room within reach of its point moves to the nearest point that has it, by steps of a
        # quarter of the reach and at most the reach. One that finds none, such as one over a macro, is left out.
        step = reach // 4
        points = [(0, 0)] + sorted(((dx * step, dy * step) for dx in range(-4, 5) for dy in range(-4, 5)
                                    if (dx, dy) != (0, 0) and abs(dx) + abs(dy) <= 4), key=lambda d: (abs(d[0]) + abs(d[1]), d))
        for dx, dy in points:
            trial = []
            for name, kind in members:
                master = plan["kinds"][kind]
                spot = sites.place(sizes[master][0], (ax + dx, ay + dy), reach,
                                   lambda x, y, orient: wires.fits(x, y, orient, sizes[master][0], pins[master],
                                                                    metal2.get(master, [])))
                if spot is None:
                    break
                trial.append((name, master, kind, spot))
            if len(trial) == len(members):
                break
            for name, master, kind, (x, y, orient, distance) in trial:
                sites.give_back(x, y, sizes[master][0])
            trial = []
        if not trial:
            summary.append(f"{cluster['name']}: left out, no room within {reach / 1000:.1f} um of any point within "
                           f"{reach / 1000:.1f} um of ({ax / 1000:.1f}, {ay / 1000:.1f})")
            continue
        farthest = 0
        for name, master, kind, (x, y, orient, distance) in trial:
            line = f"{name},{master},{kind},{cluster['name']},{cluster['mix']},{x / 1000:.3f},{y / 1000:.3f},{orient}"
            if used is not None:
                line += "," + used.get(name, ("",))[0]
                if name in used:
                    taken.setdefault(cluster["name"], []).append(name)
            if not kind.startswith("tie"):
                kinds_of.setdefault(cluster["name"], {})[name] = kind
            lines.append(line)
            farthest = max(farthest, distance)
            if kind.startswith("tie"):
                ties += 1
            else:
                spares += 1
        moved = f", moved {(abs(dx) + abs(dy)) / 1000:.1f} um to ({(ax + dx) / 1000:.1f}, {(ay + dy) / 1000:.1f})" if (dx, dy) != (0, 0) else ""
        summary.append(f"{cluster['name']}: {cluster['mix']}, {len(trial)} cells at ({ax / 1000:.1f}, {ay / 1000:.1f}){moved}, "
                       f"farthest {farthest / 1000:.2f} um" + (f", beside {cluster['unit']}" if "unit" in cluster else ""))

    # a change may only take spares and tie nets that the map holds
    if used is not None:
        missing = sorted(set(used) - {name for names in taken.values() for name in names})
        if missing:
            sys.exit(f"spare_map: the map of {args.level} has no " + ", ".join(
                f"{name} (used by {used[name][0]})" for name in missing))
        for net, pin, change, release in loads:
            if net[len("spare_"):-len("_lo")] not in kinds_of:
                sys.exit(f"spare_map: change {change} joins {pin} to {net}, a net of no cluster of the map")

    Path(args.out).write_text("\n".join(lines) + "\n")
    share = 100.0 * spares / placed
    clusters = sum(1 for s in summary if "left out" not in s)

    # what a change left in each cluster that it used
    for cluster_name, names in sorted(taken.items()):
        members = kinds_of[cluster_name]
        left = Counter(kind for name, kind in members.items() if name not in names)
        changes = sorted({used[name] for name in names})
        summary.append(f"{cluster_name}: " + ", ".join(name[len(f"spare_{cluster_name}_"):] for name in sorted(names))
                       + " used by " + ", ".join(f"{change} (release {release})" for change, release in changes)
                       + f", {sum(left.values())} of {len(members)} left: "
                       + ", ".join(f"{kind} {left[kind]}" for kind in plan["kinds"] if left.get(kind)))
    for net, pin, change, release in sorted(loads):
        summary.append(f"{net[len('spare_'):-len('_lo')]}: tie net {net} also drives {pin} for {change} (release {release})")
    summary.append(f"{args.level}: {spares} spares and {ties} tie cells in {clusters} clusters, "
                   f"{share:.2f}% of {placed} placed cells")
    if used is not None:
        count = sum(len(names) for names in taken.values())
        summary.append(f"{args.level}: {count} spares used by changes, {spares - count} free")
    text = "\n".join(summary) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    if share < plan["minimum_pct"]:
        sys.exit(f"spare_map: {args.level} has {share:.2f}% spares, below {plan['minimum_pct']}%")


if __name__ == "__main__":
    main()
