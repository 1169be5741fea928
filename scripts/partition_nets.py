#!/usr/bin/env python3
"""List the signal nets of a routed DEF that have wires or vias below a layer inside an instance's outline."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instance", required=True, help="instance whose outline is searched")
    parser.add_argument("--lef", required=True, help="abstract of the instance's master, for its size")
    parser.add_argument("--layers", required=True, help="comma-separated routing layers searched, e.g. M1,M2,...")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    place = re.search(r"^\s+- " + re.escape(args.instance) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                      text, re.M)
    if not place:
        sys.exit(f"partition_nets: {args.instance} is not placed in {args.def_file}")
    if place.group(3) != "N":
        sys.exit(f"partition_nets: {args.instance} has orientation {place.group(3)}, only N is read")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(args.lef).read(), re.M)
    if not size:
        sys.exit(f"partition_nets: no SIZE in {args.lef}")
    x0, y0 = int(place.group(1)), int(place.group(2))
    x1, y1 = x0 + round(float(size.group(1)) * units), y0 + round(float(size.group(2)) * units)
    layers = set(args.layers.split(","))

    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"partition_nets: no NETS section in {args.def_file}")
    found = []
    clocks = []
    count = 0
    for entry in re.split(r"\n    - ", "\n" + nets.group(1)):
        if not entry.strip():
            continue
        count += 1
        name = entry.split()[0]
        inside = False
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = segment.split()
            if not tokens or tokens[0] not in layers and not tokens[0].startswith("V"):
                continue
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0])
            xs, ys, last = [], [], None
            for px, py in points:
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                last = (x, y)
                xs.append(x)
                ys.append(y)
            if not xs:
                continue
            via = tokens[0].startswith("V") or re.search(r"\)\s+(\w*VIA\w*|V\d\w*)\s*$", segment.split("RECT")[0])
            if tokens[0].startswith("V") and not via:
                continue
            if min(xs) <= x1 and max(xs) >= x0 and min(ys) <= y1 and max(ys) >= y0:
                inside = True
                break
        if inside:
            (clocks if "+ USE CLOCK" in entry else found).append(name)
    with open(args.out, "w") as out:
        out.write("\n".join(found) + "\n")
    print(f"partition_nets: {len(found)} signal nets of {count} have wires on {args.layers} inside {args.instance}; "
          f"{len(clocks)} clock nets left out: {' '.join(clocks[:10])}")


if __name__ == "__main__":
    main()
