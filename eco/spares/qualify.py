#!/usr/bin/env python3
"""Timing of a level after a metal change against release 1.3's as a stored baseline, per mode and corner."""

import argparse
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
ELECTRICAL = ["slew_misses", "capacitance_misses", "fanout_misses"]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            level, mode, corner, name, value = line.rstrip("\n").split("\t")
            figures.setdefault((mode, corner), {})[name] = float(value)
    return figures


def read_endpoints(path):
    with open(path) as handle:
        return set(line.strip() for line in handle if line.strip())


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--baseline", required=True, help="measurement table of release 1.3's layout")
    parser.add_argument("--figures", required=True, help="measurement table of the changed layout")
    parser.add_argument("--endpoints", nargs=2, action="append", default=[], metavar=("BASELINE", "CHANGED"),
                        help="endpoint lists of one mode and corner, in the order of the tables' views")
    parser.add_argument("--new-cell", action="append", default=[],
                        help="a spare cell that the change joins to the logic, whose pins may be new endpoints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = read_figures(args.baseline)
        after = read_figures(args.figures)
    except (OSError, ValueError) as error:
        print("metal qualification %s %s: FAIL (%s)" % (args.level, args.revision, error))
        return 1
    views = [(mode, corner) for mode in MODES for corner in CORNERS]
    if len(args.endpoints) != len(views):
        print("metal qualification %s %s: FAIL (%d endpoint lists for %d views)"
              % (args.level, args.revision, len(args.endpoints), len(views)))
        return 1

    problems = []
    rows = []
    for view, (before_list, after_list) in zip(views, args.endpoints):
        name = "%s %s" % view
        if view not in before or view not in after:
            problems.append("%s has no measurement" % name)
            continue
        old = before[view]
        new = after[view]
        try:
            old_endpoints = read_endpoints(before_list)
            new_endpoints = read_endpoints(after_list)
        except OSError as error:
            problems.append("%s: %s" % (name, error))
            continue
        if len(old_endpoints) != int(old["endpoints"]) or len(new_endpoints) != int(new["endpoints"]):
            problems.append("%s: the endpoint lists do not match the tables' counts" % name)
        added = sorted(new_endpoints - old_endpoints)
        removed = sorted(old_endpoints - new_endpoints)
        for pin in added:
            if owner(pin) not in args.new_cell:
                problems.append("%s: new endpoint %s is on no spare that the change takes" % (name, pin))
        for pin in removed:
            problems.append("%s: endpoint %s is gone" % (name, pin))
        if new["setup_failing"] > 0 or new["hold_failing"] > 0:
            problems.append("%s misses setup at %d and hold at %d endpoints"
                            % (name, new["setup_failing"], new["hold_failing"]))
        for figure in ELECTRICAL:
            if new[figure] > old[figure]:
                problems.append("%s has %d %s, the baseline %d" % (name, new[figure], figure.replace("_", " "), old[figure]))
        rows.append((view, old, new, added))

    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - mode, corner", "     - setup WNS (ps)", "     - hold WNS (ps)", "     - endpoints",
              "     - new endpoints"]
    for (mode, corner), old, new, added in rows:
        lines.append("   * - %s, %s" % (mode, corner))
        lines.append("     - %+.1f, %+.1f" % (old["setup_wns_ps"], new["setup_wns_ps"]))
        lines.append("     - %+.1f, %+.1f" % (old["hold_wns_ps"], new["hold_wns_ps"]))
        lines.append("     - {:,}, {:,}".format(int(old["endpoints"]), int(new["endpoints"])))
        lines.append("     - %s" % (", ".join("``%s``" % pin for pin in added) or "none"))
    lines.append("")
    lines.append("Each pair is release 1.3's figure, then the changed layout's.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for problem in problems:
        print("  " + problem)
    verdict = "FAIL" if problems else "PASS"
    print("metal qualification %s %s: %s (%s)" % (args.level, args.revision, verdict, args.out))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
