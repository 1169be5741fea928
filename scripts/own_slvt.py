#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and in the whole hierarchy."""

import argparse
import os
import re
import sys

LEVELS = ["ciu_lane", "ciu_directory", "jawfish_ciu"]
PARTITIONS = ["ciu_lane", "ciu_directory"]
STAGE_FILES = {"final": "6_final.v", "placed": "3_3_dpl.v"}

# tap, filler and decap cells have no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count_cells(path):
    """Count instances by master in the first module of a netlist."""
    masters = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def summarize(masters):
    cells = 0
    slvt = 0
    children = {}
    for master, count in masters.items():
        if master in PARTITIONS:
            children[master] = count
        elif PHYSICAL.match(master) or not master.endswith(("_R", "_L", "_SL")):
            continue
        else:
            cells += count
            if master.endswith("_SL"):
                slvt += count
    return cells, slvt, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", choices=sorted(STAGE_FILES), default="final")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this netlist for a level instead of the build folder's")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    paths = {level: os.path.join(args.build, level, STAGE_FILES[args.stage]) for level in LEVELS}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in paths or not path:
            parser.error("--netlist takes LEVEL=FILE with LEVEL one of %s" % ", ".join(LEVELS))
        paths[level] = path

    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("own_slvt: %s does not exist" % path)
        print("own_slvt: FAIL (netlist missing)")
        return 1

    results = {}
    for level in LEVELS:
        results[level] = summarize(count_cells(paths[level]))

    # whole hierarchy, each partition counted once for every instance of it
    total_cells, total_slvt, children = results["jawfish_ciu"]
    for partition in PARTITIONS:
        if children.get(partition, 0) == 0:
            print("own_slvt: FAIL (the top netlist has no instance of %s)" % partition)
            return 1
        total_cells += children[partition] * results[partition][0]
        total_slvt += children[partition] * results[partition][1]

    failed = False
    print("%-16s %9s %9s %8s" % ("level", "cells", "SLVT", "share"))
    rows = [(level, results[level][0], results[level][1]) for level in LEVELS]
    rows.append(("whole", total_cells, total_slvt))
    for name, cells, slvt in rows:
        if cells == 0:
            print("own_slvt: %s has no standard cells" % name)
            failed = True
            continue
        share = 100.0 * slvt / cells
        flag = ""
        if share > args.limit:
            failed = True
            flag = "  over %.0f%%" % args.limit
        print("%-16s %9d %9d %7.2f%%%s" % (name, cells, slvt, share, flag))
        print("FIGURE slvt_pct_%s %.2f" % (name, share))

    share = 100.0 * total_slvt / total_cells if total_cells else 0.0
    verdict = "FAIL" if failed else "PASS"
    print("own_slvt: %s (%s netlists, whole hierarchy %.2f%% SLVT, limit %.0f%%)" % (verdict, args.stage, share, args.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
