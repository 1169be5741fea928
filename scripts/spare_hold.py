#!/usr/bin/env python3
"""Holds a routed layout's wires while new nets are routed, and takes the new nets' routes back out.

hold: the DEF keeps only the nets named by --route as nets to route. Every other signal net becomes a special net
with its wires and vias as fixed shapes, so that the router keeps every rule against them and can move none.
take: the wiring of the --route nets of a routed DEF, as commands that lay it into the layout again.
"""

import argparse
import re
import sys
from pathlib import Path


def read_tech(path, spacings=None):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None:
            widths.setdefault(layer, round(float(words[1]) * 1000))
        elif words[0] == "SPACING" and layer and via is None and spacings is not None:
            spacings.setdefault(layer, round(float(words[1]) * 1000))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            box = [round(float(value) * 1000) for value in words[1:5]]
            vias[via].append((via_layer, box))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


def rule_spacings(text, spacings):
    """Extra spacing that each non-default rule asks over the layer's own: {rule: {layer: dbu}}."""
    rules = {}
    if "\nNONDEFAULTRULES" not in text:
        return rules
    section = text[text.index("\nNONDEFAULTRULES"):text.index("\nEND NONDEFAULTRULES")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        for layer, spacing in re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", block):
            if layer in spacings:
                rules.setdefault(name, {})[layer] = max(0, int(spacing) - spacings[layer])
    return rules


def grown(rects, entry, rules):
    """A net under a non-default rule keeps its wider spacing: its shapes grow by the difference."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry.split("+ ROUTED", 1)[0])
    if not rule or rule.group(1) not in rules:
        return rects
    extra = rules[rule.group(1)]
    return [(layer, x1 - extra.get(layer, 0), y1 - extra.get(layer, 0), x2 + extra.get(layer, 0), y2 + extra.get(layer, 0))
            for layer, x1, y1, x2, y2 in rects]


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def net_entries(body):
    """Each net's text, from its dash to its semicolon."""
    entries = []
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\S+")


def shapes(entry, widths, vias, placed_vias=None):
    """Rectangles of a net's regular wiring: (layer, x1, y1, x2, y2); vias go to placed_vias where it is given."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b(.*)", entry, re.S)
    if not routing:
        return []
    rects = []
    layer = None
    previous = None
    for match in TOKEN.finditer(routing.group(1)):
        word = match.group(0)
        if word in ("NEW",):
            layer = None
            previous = None
            continue
        if match.group(1) is not None:
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            width = widths[layer]
            ext = int(match.group(3)) if match.group(3) is not None else width // 2
            point = (x, y, ext)
            if previous is not None:
                (x1, y1, e1), (x2, y2, e2) = previous, point
                if x1 == x2:
                    low, high = sorted([(y1, e1), (y2, e2)])
                    rects.append((layer, x1 - width // 2, low[0] - low[1], x1 + width // 2, high[0] + high[1]))
                else:
                    low, high = sorted([(x1, e1), (x2, e2)])
                    rects.append((layer, low[0] - low[1], y1 - width // 2, high[0] + high[1], y1 + width // 2))
            previous = point
            continue
        if match.group(4) is not None:
            x, y = previous[0], previous[1]
            dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(4, 8))
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        if word in vias and previous is not None and placed_vias is not None:
            placed_vias.append((word, previous[0], previous[1]))
            continue
        if word in vias and previous is not None:
            for via_layer, (x1, y1, x2, y2) in vias[word]:
                rects.append((via_layer, previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
            continue
        if word in ("TAPER", "+", "SHAPE", "ROUTED", ";"):
            continue
        if layer is None and word in widths:
            layer = word
            continue
        if word == "TAPERRULE" or word.startswith("CTS_NDR") or word in ("USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE"):
            continue
        sys.exit(f"spare_hold: unread word {word!r} in the wiring of {entry.split()[1]}")
    return rects


def hold(args):
    spacings = {}
    widths, vias = read_tech(args.tech_lef, spacings)
    text = Path(args.def_file).read_text()
    rules = rule_spacings(text, spacings)
    start, end = sections(text)
    routed = re.compile(args.route)
    kept = []
    special = []
    count = 0
    for name, entry in net_entries(text[start:end]):
        if routed.match(name):
            kept.append(entry)
            continue
        placed = []
        wires = grown(shapes(entry, widths, vias, placed), entry, rules)
        count += len(wires) + len(placed)
        pins = re.findall(r"\( \S+ \S+ \)", entry.split("+", 1)[0])
        lines = [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in wires]
        lines += [f"      + ROUTED M{via[3]} {widths['M' + via[3]]} ( {x} {y} ) {via}" for via, x, y in placed]
        special.append(f"    - {name} " + " ".join(pins) + "\n" + "\n".join(lines) + " ;")
    text = text[:start] + f"\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[end:]

    match = re.search(r"\nSPECIALNETS (\d+) ;\n", text)
    total = int(match.group(1)) + len(special)
    text = text[:match.start()] + f"\nSPECIALNETS {total} ;\n" + "\n".join(special) + "\n" + text[match.end():]
    Path(args.out).write_text(text)
    print(f"spare_hold: {len(kept)} nets to route, {count} wire and via shapes of {len(special)} other nets held")


def encode(entry):
    """Commands of the layout tool's wire encoder that lay one net's regular wiring."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b(.*)", entry, re.S)
    lines = []
    previous = None
    for match in TOKEN.finditer(routing.group(1)):
        word = match.group(0)
        if match.group(1) is not None:
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            previous = (x, y)
            lines.append(f"$encoder addPoint {x} {y}" + (f" {match.group(3)}" if match.group(3) is not None else ""))
        elif match.group(4) is not None:
            lines.append("$encoder addRect " + " ".join(match.group(index) for index in range(4, 8)))
        elif re.fullmatch(r"M\d", word):
            lines.append(f"$encoder newPath [$tech findLayer {word}] ROUTED")
            previous = None
        elif re.fullmatch(r"VIA\d\d", word):
            lines.append(f"$encoder addTechVia [$tech findVia {word}]")
        elif word in ("NEW", "TAPER", ";"):
            continue
        else:
            sys.exit(f"spare_hold: unread word {word!r} in the wiring of {entry.split()[1]}")
    return lines


def take(args):
    text = Path(args.def_file).read_text()
    start, end = sections(text)
    routed = re.compile(args.route)
    entries = [(name, entry) for name, entry in net_entries(text[start:end]) if routed.match(name)]
    unrouted = [name for name, entry in entries if "ROUTED" not in entry]
    if unrouted:
        sys.exit(f"spare_hold: {len(unrouted)} nets left unrouted, such as {unrouted[0]}")
    lines = ["# generated by scripts/spare_hold.py from the routed DEF of the held layout; do not edit",
             "set tech [[ord::get_db] getTech]", "set encoder [odb::dbWireEncoder]"]
    for name, entry in entries:
        lines.append(f"set wire [odb::dbWire_create [[ord::get_db_block] findNet {name}]]")
        lines.append("$encoder begin $wire")
        lines.extend(encode(entry))
        lines.append("$encoder end")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_hold: {len(entries)} routed nets taken")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "take"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--route", required=True, help="pattern of the names of the nets to route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    else:
        take(args)


if __name__ == "__main__":
    main()
