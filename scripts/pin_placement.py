#!/usr/bin/env python3
"""Write place_pin commands that put every signal pin where a routed layout's DEF has it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF whose pins are kept")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"pin_placement: no UNITS or PINS section in {args.def_file}")
    scale = float(units.group(1))

    commands = []
    for entry in pins.group(1).split("\n    - ")[0:]:
        entry = entry.lstrip(" -")
        if not entry.strip() or "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not placed:
            sys.exit(f"pin_placement: pin {name} has {len(layers)} shapes or no placement")
        if placed.group(3) != "N":
            sys.exit(f"pin_placement: pin {name} has orientation {placed.group(3)}, only N is read")
        layer, x1, y1, x2, y2 = layers[0][0], *map(int, layers[0][1:])
        x = int(placed.group(1)) + (x1 + x2) / 2
        y = int(placed.group(2)) + (y1 + y2) / 2
        name = name.replace("\\", "")
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / scale:.4f} {y / scale:.4f}}} "
                        f"-pin_size {{{(x2 - x1) / scale:.4f} {(y2 - y1) / scale:.4f}}}")

    if not commands:
        sys.exit(f"pin_placement: no signal pins in {args.def_file}")
    with open(args.out, "w") as out:
        out.write("\n".join(commands) + "\n")
    print(f"pin_placement: {len(commands)} pins from {args.def_file}")


if __name__ == "__main__":
    main()
