#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design, by what changed them."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
CLASSES = [
    ("new", "new nets, only in the end"),
    ("removed", "removed nets, only in the start"),
    ("pins", "nets whose pins changed"),
    ("moved", "nets on a moved cell"),
    ("resized", "nets on a cell of another footprint"),
    ("untouched", "nets that no edit touched"),
]
DISTANCE_BINS = [0.5, 1, 2, 5, 10, 20, 50]
KEPT_BINS = [0.25, 0.5, 0.75, 1.0]


@dataclass
class Net:
    use: str
    rule: str
    pins: frozenset
    shapes: frozenset


@dataclass
class Layout:
    units: int
    cells: dict
    nets: dict
    special: dict


def statements(handle, first):
    """Statements of the section that begins after the line `first`, each as one list of words."""
    words = []
    for line in handle:
        if line.startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words[:-1]
            words = []
    sys.exit(f"net_changes: {first.split()[0]} has no END")


def via_layers(words):
    """Metal layers of a via that the DEF defines, from its LAYERS or its rectangles."""
    if "LAYERS" in words:
        index = words.index("LAYERS")
        return words[index + 1], words[index + 3]
    layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
    metals = [layer for layer in dict.fromkeys(layers) if layer.startswith("M")]
    return tuple(metals[:2]) if len(metals) >= 2 else None


def cell(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return words[2], None, None, None


def path_shapes(words, rule, vias, segments, shapes):
    """Adds the wires, vias and patches of one routing path. A wire keeps the net's rule unless it is a taper."""
    layer = words[0]
    style = rule
    point = None
    virtual = False
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = tuple(values[2:])
            if point is not None and not virtual:
                start, end = sorted([point, (x, y)])
                segments.append((layer, style + "".join(extension), *start, *end))
            point = (x, y)
            virtual = False
            index = close + 1
        elif word == "RECT":
            x1, y1, x2, y2 = [int(value) for value in words[index + 2:index + 6]]
            shapes.add((layer, "patch", style, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "TAPER":
            style = "taper"
            index += 1
        elif word == "TAPERRULE":
            style = f"taper {words[index + 1]}"
            index += 2
        elif word in ("MASK", "SHAPE"):
            index += 2
        elif word == "+" or word.isdigit():
            index += 1
        else:
            shapes.add((word, "via", point[0], point[1]))
            pair = vias.get(word)
            if pair and layer in pair:
                layer = pair[1] if layer == pair[0] else pair[0]
            elif index + 1 < len(words):
                sys.exit(f"net_changes: a path goes on after via {word}, whose layers the DEF does not give")
            index += 1


def joined(segments):
    """Wires of one layer, rule and track that overlap or abut become one, so that splits at vias drop out."""
    tracks = defaultdict(list)
    for layer, style, x1, y1, x2, y2 in segments:
        if x1 == x2:
            tracks[(layer, "wire", style, "x", x1)].append((y1, y2))
        elif y1 == y2:
            tracks[(layer, "wire", style, "y", y1)].append((x1, x2))
        else:
            tracks[(layer, "wire", style, "diagonal", x1, y1)].append((x2, y2))
    shapes = set()
    for key, spans in tracks.items():
        if key[3] == "diagonal":
            shapes |= {(*key, *span) for span in spans}
            continue
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                shapes.add((*key, low, high))
                low, high = start, end
        shapes.add((*key, low, high))
    return shapes


def header_and_paths(words):
    """Pins, use, rule and routing paths of a net's statement."""
    pins = set()
    use = "SIGNAL"
    rule = ""
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.add(tuple(words[index + 1:index + 3]))
        index = close + 1
    paths = []
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ROUTING:
            paths.append([])
            index += 2
            continue
        if word == "+" and words[index + 1] not in ("SHAPE", "MASK"):
            paths.append(None)
            if words[index + 1] == "USE":
                use = words[index + 2]
            elif words[index + 1] == "NONDEFAULTRULE":
                rule = words[index + 2]
        elif word == "NEW" and paths and paths[-1] is not None:
            paths.append([])
        elif paths and paths[-1] is not None:
            paths[-1].append(word)
        index += 1
    return frozenset(pins), use, rule, [path for path in paths if path]


def net(words, vias):
    pins, use, rule, paths = header_and_paths(words)
    segments = []
    shapes = set()
    for path in paths:
        path_shapes(path, rule, vias, segments, shapes)
    return Net(use, rule, pins, frozenset(shapes | joined(segments)))


def read_def(path):
    units = None
    vias = {}
    cells = {}
    nets = {}
    special = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                for words in statements(handle, line):
                    pair = via_layers(words)
                    if pair:
                        vias[words[1]] = pair
            elif line.startswith("COMPONENTS "):
                for words in statements(handle, line):
                    cells[words[1]] = cell(words)
            elif line.startswith("SPECIALNETS "):
                for words in statements(handle, line):
                    special[words[1]] = frozenset(tuple(path) for path in header_and_paths(words)[3])
            elif line.startswith("NETS "):
                for words in statements(handle, line):
                    nets[words[1]] = net(words, vias)
    if units is None or not nets:
        sys.exit(f"net_changes: {path} has no units or no nets")
    return Layout(units, cells, nets, special)


def cell_edits(before, after, footprint):
    """{cell: edit} for the cells on nets. A new master of the same footprint is a swap, which keeps the wires."""
    on_nets = set()
    for layout in (before, after):
        for one in layout.nets.values():
            on_nets |= {instance for instance, _ in one.pins if instance != "PIN"}
    edits = {}
    for name in on_nets:
        old, new = before.cells.get(name), after.cells.get(name)
        if old == new:
            continue
        if old is None:
            edits[name] = "added"
        elif new is None:
            edits[name] = "removed"
        elif old[1:] != new[1:]:
            edits[name] = "moved" if old[0] == new[0] else "moved and resized"
        elif footprint.sub("", old[0]) != footprint.sub("", new[0]):
            edits[name] = "resized"
        else:
            edits[name] = "swapped"
    return edits


def edited_places(before, after, edits):
    places = []
    for name, edit in edits.items():
        if edit == "swapped":
            continue
        for layout in (before, after):
            place = layout.cells.get(name)
            if place and place[1] is not None:
                places.append(place[1:3])
    return places


def box_of(shape):
    if shape[1] == "via":
        return shape[2], shape[3], shape[2], shape[3]
    if shape[1] == "patch":
        return shape[3:7]
    if shape[3] == "x":
        return shape[4], shape[5], shape[4], shape[6]
    if shape[3] == "y":
        return shape[5], shape[4], shape[6], shape[4]
    return min(shape[4], shape[6]), min(shape[5], shape[7]), max(shape[4], shape[6]), max(shape[5], shape[7])


class Places:
    """Edited cells in square bins, searched ring by ring outward from a shape."""

    def __init__(self, points, size):
        self.size = size
        self.bins = defaultdict(list)
        for x, y in points:
            self.bins[(x // size, y // size)].append((x, y))
        self.rings = 0
        self.box = None
        if self.bins:
            columns = [column for column, _ in self.bins]
            rows = [row for _, row in self.bins]
            self.rings = max(max(columns) - min(columns), max(rows) - min(rows)) + 1
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            self.box = (min(xs), min(ys), max(xs), max(ys))

    def inside(self, box):
        if self.box is None:
            return False
        return self.box[0] <= box[0] and self.box[1] <= box[1] and box[2] <= self.box[2] and box[3] <= self.box[3]

    def distance(self, box):
        x1, y1, x2, y2 = box
        best = math.inf
        left, bottom, right, top = x1 // self.size, y1 // self.size, x2 // self.size, y2 // self.size
        for ring in range(self.rings + 1):
            if best <= (ring - 1) * self.size:
                break
            for column in range(left - ring, right + ring + 1):
                for row in range(bottom - ring, top + ring + 1):
                    if left - ring < column < right + ring and bottom - ring < row < top + ring:
                        continue
                    for x, y in self.bins.get((column, row), ()):
                        best = min(best, math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2)))
        return best


def wire_length(shapes):
    return sum(shape[-1] - shape[-2] for shape in shapes if shape[1] == "wire" and shape[3] in ("x", "y"))


def classify(before, after, footprint):
    edits = cell_edits(before, after, footprint)
    places = Places(edited_places(before, after, edits), 5 * after.units)
    rows = []
    kept_wiring = Counter()
    for name in sorted(before.nets.keys() | after.nets.keys()):
        old, new = before.nets.get(name), after.nets.get(name)
        either = new or old
        on_cells = {edits.get(instance) for side in (old, new) if side for instance, _ in side.pins}
        if old is None:
            kind = "new"
        elif new is None:
            kind = "removed"
        elif old.pins != new.pins:
            kind = "pins"
        elif on_cells & {"moved", "moved and resized"}:
            kind = "moved"
        elif "resized" in on_cells:
            kind = "resized"
        else:
            kind = "untouched"
        if old and new and old.shapes == new.shapes and old.rule == new.rule:
            if kind != "untouched":
                kept_wiring[(kind, either.use)] += 1
            continue
        row = {"net": name.replace("\\", ""), "class": kind, "use": either.use, "edits": on_cells,
               "swapped": "swapped" in on_cells, "wired": bool(either.shapes), "layers": "", "distance": math.nan,
               "inside": False, "patches": False, "kept": math.nan}
        if old and new:
            changed = old.shapes ^ new.shapes
            row["layers"] = ",".join(sorted({shape[0] for shape in changed}))
            row["patches"] = all(shape[1] == "patch" for shape in changed)
            row["distance"] = min(places.distance(box_of(shape)) for shape in changed) / after.units
            row["inside"] = all(places.inside(box_of(shape)) for shape in changed)
            length = wire_length(old.shapes)
            row["kept"] = wire_length(old.shapes & new.shapes) / length if length else 0.0
        rows.append(row)
    return rows, kept_wiring, edits, places.box


def binned(values, bins, unit):
    labels = [f"<= {limit:g}{unit}" for limit in bins] + [f"> {bins[-1]:g}{unit}", "no edited cell"]
    counts = Counter()
    for value in values:
        if math.isinf(value):
            counts[labels[-1]] += 1
        else:
            counts[next((label for limit, label in zip(bins, labels) if value <= limit), labels[-2])] += 1
    return [(label, counts[label]) for label in labels if counts[label]]


def report(rows, kept_wiring, edits, area, units, special, label):
    print(label)
    print()
    edit_counts = Counter(edits.values())
    print("cells on nets: " + ", ".join(f"{edit} {edit_counts[edit]:,}" for edit in
                                        ("added", "removed", "moved", "moved and resized", "resized", "swapped")))
    print()
    by_class = Counter((row["class"], row["use"]) for row in rows)
    print(f"{'class':<40} {'signal':>8} {'clock':>8} {'total':>8} {'wiring kept':>12}")
    for kind, words in CLASSES:
        signal, clock = by_class[(kind, "SIGNAL")], by_class[(kind, "CLOCK")]
        total = sum(count for (name, _), count in by_class.items() if name == kind)
        held = sum(count for (name, _), count in kept_wiring.items() if name == kind) if kind != "untouched" else ""
        print(f"{words:<40} {signal:>8,} {clock:>8,} {total:>8,} {held:>12}")
    print(f"{'nets whose wiring differs':<40} {sum(by_class[(kind, 'SIGNAL')] for kind, _ in CLASSES):>8,} "
          f"{sum(by_class[(kind, 'CLOCK')] for kind, _ in CLASSES):>8,} {len(rows):>8,}")
    unwired = sum(1 for row in rows if row["class"] == "new" and not row["wired"])
    if unwired:
        print(f"of the new nets, {unwired:,} have no wires")
    pins = [row for row in rows if row["class"] == "pins"]
    if pins:
        print(f"of the nets whose pins changed, {sum('added' in row['edits'] for row in pins):,} are on an added cell "
              f"and {sum('removed' in row['edits'] for row in pins):,} on a removed cell")
    print(f"special nets whose wiring differs: {special:,}")
    touched = sum(count for (kind, use), count in by_class.items()
                  if kind in ("new", "pins", "moved", "resized") and use == "SIGNAL")
    touched += sum(count for (kind, use), count in kept_wiring.items() if use == "SIGNAL")
    print(f"signal nets that the edit touched (new, pins, moved or resized cell), wiring changed or not: {touched:,}")

    untouched = [row for row in rows if row["class"] == "untouched"]
    if not untouched:
        print()
        return
    print()
    print(f"untouched nets whose wiring differs: {len(untouched):,}, of them "
          f"{sum(row['use'] == 'CLOCK' for row in untouched):,} clock nets "
          f"and {sum(row['swapped'] for row in untouched):,} on a cell that kept its footprint")
    print(f"{sum(row['patches'] for row in untouched):,} of these nets changed in the router's patches alone")
    if area:
        corners = " ".join(f"{value / units:g}" for value in area)
        print(f"edited cells lie within ( {corners} ) um, "
              f"and {sum(row['inside'] for row in untouched):,} of these nets changed only there")
    print("distance of the changed wiring from the nearest edited cell:")
    for text, count in binned([row["distance"] for row in untouched], DISTANCE_BINS, " um"):
        print(f"  {text:<12} {count:>7,}")
    print("share of the start's wire length kept:")
    for text, count in binned([row["kept"] for row in untouched], KEPT_BINS, ""):
        print(f"  {text:<12} {count:>7,}")
    layers = Counter(layer for row in untouched for layer in row["layers"].split(","))
    print("layers and vias with a change: "
          + ", ".join(f"{layer} {count:,}" for layer, count in sorted(layers.items())))
    print()


def write_list(rows, path):
    with open(path, "w") as handle:
        handle.write("net\tclass\tuse\tswapped_cell\tlayers\tdistance_um\tkept_length\n")
        for row in rows:
            handle.write(f"{row['net']}\t{row['class']}\t{row['use']}\t{int(row['swapped'])}\t{row['layers']}\t"
                         f"{row['distance']:.2f}\t{row['kept']:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring differs between two DEFs, by cause")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("end", help="DEF after the change")
    parser.add_argument("--label", help="title of the report")
    parser.add_argument("--footprint", default=r"_(R|L|SL|SRAM)$",
                        help="pattern taken off a master's name to give its footprint (default: the threshold suffix)")
    parser.add_argument("--list", metavar="TSV", help="write every net whose wiring differs to this file")
    arguments = parser.parse_args()

    before = read_def(arguments.start)
    after = read_def(arguments.end)
    if before.units != after.units:
        sys.exit("net_changes: the two DEFs have different units")
    rows, kept_wiring, edits, area = classify(before, after, re.compile(arguments.footprint))
    special = sum(before.special.get(name) != after.special.get(name)
                  for name in before.special.keys() | after.special.keys())
    label = arguments.label or f"{arguments.start} -> {arguments.end}"
    report(rows, kept_wiring, edits, area, after.units, special, label)
    if arguments.list:
        write_list(rows, arguments.list)


if __name__ == "__main__":
    main()
