#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LEVELS = ["ciu_lane", "ciu_directory", "jawfish_ciu"]
PARTITIONS = {"jawfish_ciu": ["ciu_lane", "ciu_directory"]}
SRAMS = {"ciu_lane": ["fakeram7_256x32"], "ciu_directory": ["fakeregfile_64x64", "fakeregfile_128x64"]}
KINDS = ["setup", "hold", "output_max", "output_min"]

# layout, constraints suffix and views of each revision below the build folder, with % for the level; both
# revisions are release 1.6's layouts by default, and release 1.5's, 1.4's, 1.3's, 1.2's and 1.1's can be named too
REVISIONS = {
    "r16_1g00": ("r16/1g00/%/6_final", "", "r16/1g00/%/views"),
    "r16_1g04": ("r16/1g04/%/6_final", "_1g04", "r16/1g04/%/views"),
    "r15_1g00": ("r15/1g00/%/6_final", "", "r15/1g00/%/views"),
    "r15_1g04": ("r15/1g04/%/6_final", "_1g04", "r15/1g04/%/views"),
    "r14_1g00": ("r14/1g00/%/6_final", "", "r14/1g00/%/views"),
    "r14_1g04": ("r14/1g04/%/6_final", "_1g04", "r14/1g04/%/views"),
    "1g00": ("spares/1g00/%/6_final", "", "spares/1g00/%/views"),
    "1g04": ("spares/1g04/%/6_final", "_1g04", "spares/1g04/%/views"),
    "eco_1g00": ("eco/functional/%/6_final", "", "eco/functional/%/views"),
    "eco_1g04": ("%/eco/final", "_1g04", "%/eco/views"),
    "frozen": ("%/6_final", "", "%/views"),
}

# A model is optimistic when it asks for a later setup arrival or an earlier hold arrival than the layout, or
# gives an output earlier than the layout on its latest edge or later on its earliest.
OPTIMISTIC_SIGN = {"setup": 1, "hold": -1, "output_max": -1, "output_min": 1}


def read_liberty_cell(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M).group(1)
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{([^}]*)\}', text):
        bit_from = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
        bit_to = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
        widths[name] = (bit_from, bit_to)
    ports = []
    depth = 0
    bus = None
    for line in text[text.index("cell"):].splitlines():
        bus_match = re.match(r'\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if bus_match and depth == 1:
            bus = [bus_match.group(1), None, None]
        elif bus and depth == 2 and bus[1] is None and "bus_type" in line:
            bus[1] = re.search(r"bus_type\s*:\s*\"?(\w+)", line).group(1)
        elif bus and depth == 2 and bus[2] is None and "direction" in line:
            bus[2] = re.search(r"direction\s*:\s*(\w+)", line).group(1)
            ports.append((bus[0], bus[2], widths[bus[1]]))
        elif pin_match and depth == 1:
            ports.append([pin_match.group(1), None, None])
        elif depth == 2 and ports and ports[-1][1] is None and "direction" in line:
            ports[-1][1] = re.search(r"direction\s*:\s*(\w+)", line).group(1)
        depth += line.count("{") - line.count("}")
        if depth == 1:
            bus = None
        if depth == 0:
            break
    return cell, [tuple(port) for port in ports]


def write_wrapper(model, path):
    cell, ports = read_liberty_cell(model)
    lines = [f"module {cell}_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {cell} u_model (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_side(pnr, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(pnr.split() + ["scripts/own_model_arcs.tcl"], env=env, stdout=handle,
                                stderr=subprocess.STDOUT)
    return result.returncode


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures[(row["port"], row["kind"])] = None if row["ps"] == "none" else float(row["ps"])
    return figures


def compare(flat_path, model_path):
    flat = read_figures(flat_path)
    model = read_figures(model_path)
    rows = []
    for key in sorted(set(flat) | set(model)):
        port, kind = key
        flat_value = flat.get(key)
        model_value = model.get(key)
        if flat_value is None and model_value is None:
            continue
        if flat_value is None or model_value is None:
            rows.append((port, kind, flat_value, model_value, None))
            continue
        rows.append((port, kind, flat_value, model_value, model_value - flat_value))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/own/model_arcs")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--revisions", default="r16_1g00,r16_1g04")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--model", action="append", default=[],
                        help="LEVEL:REVISION:CORNER=FILE, a Liberty view to take in place of the build's")
    args = parser.parse_args()

    pnr = os.environ.get("PNR", "")
    if not pnr:
        print("own_model_arcs: FAIL (PNR is not set)")
        return 1
    replaced = dict(item.split("=", 1) for item in args.model)
    os.makedirs(args.work, exist_ok=True)

    # one flat and one model session for each level, revision and corner
    jobs = []
    for revision in args.revisions.split(","):
        layout, suffix, views = REVISIONS[revision]
        for level in args.levels.split(","):
            for corner in args.corners.split(","):
                folder = os.path.join(args.work, revision, level, corner)
                os.makedirs(folder, exist_ok=True)
                model = replaced.get(f"{level}:{revision}:{corner}",
                                     os.path.join(args.build, views.replace("%", level), f"{level}_{corner}.lib"))
                common = dict(os.environ, DESIGN=level, CORNER=corner,
                              ARCS_SDC=f"constraints/{level}_func{suffix}.sdc")
                flat = dict(common, ARCS_SIDE="flat", ARCS_OUT=os.path.join(folder, "flat.tsv"),
                            ARCS_LAYOUT=os.path.join(args.build, layout.replace("%", level)),
                            ARCS_SRAMS=" ".join(SRAMS.get(level, [])),
                            ARCS_PARTITIONS=" ".join(PARTITIONS.get(level, [])),
                            ARCS_PARTITION_VIEWS=os.path.join(args.build, views))
                wrapper = os.path.join(folder, "wrapper.v")
                side = dict(common, ARCS_SIDE="model", ARCS_OUT=os.path.join(folder, "model.tsv"),
                            ARCS_MODEL=model, ARCS_WRAPPER=wrapper)
                jobs.append((revision, level, corner, folder, model, wrapper, flat, side))

    def run_job(job):
        revision, level, corner, folder, model, wrapper, flat, side = job
        if not os.path.exists(model):
            return f"missing {model}"
        write_wrapper(model, wrapper)
        for env, name in ((flat, "flat"), (side, "model")):
            if run_side(pnr, env, os.path.join(folder, f"{name}.log")) != 0:
                return f"{name} session failed, see {folder}/{name}.log"
        return ""

    # Each session runs on one thread, so a run repeats exactly whatever the count of sessions side by side.
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        outcomes = list(pool.map(run_job, jobs))

    # worst difference of each arc kind, and every arc that one side has and the other lacks
    problems = []
    summary = [("revision", "level", "corner", "kind", "arcs", "optimistic", "port", "pessimistic", "port")]
    for job, outcome in zip(jobs, outcomes):
        revision, level, corner, folder = job[:4]
        label = f"{revision} {level} {corner}"
        if outcome:
            problems.append(f"{label}: {outcome}")
            continue
        rows = compare(os.path.join(folder, "flat.tsv"), os.path.join(folder, "model.tsv"))
        with open(os.path.join(folder, "compare.tsv"), "w") as handle:
            handle.write("port\tkind\tflat_ps\tmodel_ps\tmodel_minus_flat_ps\n")
            for port, kind, flat_value, model_value, difference in rows:
                cells = ["none" if value is None else f"{value:.2f}" for value in (flat_value, model_value, difference)]
                handle.write("\t".join([port, kind] + cells) + "\n")
        for kind in KINDS:
            matched = [row for row in rows if row[1] == kind and row[4] is not None]
            unmatched = [row for row in rows if row[1] == kind and row[4] is None]
            for port, _, flat_value, model_value, _ in unmatched:
                side = "model" if model_value is None else "layout"
                problems.append(f"{label} {kind} {port}: no arc in the {side}")
            if not matched:
                continue
            sign = OPTIMISTIC_SIGN[kind]
            optimistic = max(matched, key=lambda row: sign * row[4])
            pessimistic = min(matched, key=lambda row: sign * row[4])
            summary.append((revision, level, corner, kind, str(len(matched)), f"{sign * optimistic[4]:.1f}",
                            optimistic[0], f"{-sign * pessimistic[4]:.1f}", pessimistic[0]))
            for port, _, _, _, difference in matched:
                if sign * difference > args.tolerance:
                    problems.append(f"{label} {kind} {port}: model optimistic by {sign * difference:.1f} ps")

    table = os.path.join(args.work, "summary.tsv")
    with open(table, "w") as handle:
        for row in summary:
            handle.write("\t".join(row) + "\n")
    for row in summary:
        print("{:<5} {:<14} {:<3} {:<11} {:>5} {:>9} {:<24} {:>9} {}".format(*row))
    for row in summary[1:]:
        print(f"FIGURE model_{row[3]}_optimistic_ps_{row[0]}_{row[1]}_{row[2]} {row[5]}")
    if problems:
        for problem in problems[:40]:
            print(f"own_model_arcs: {problem}")
        if len(problems) > 40:
            print(f"own_model_arcs: {len(problems) - 40} more in {table}")
        print(f"own_model_arcs: FAIL ({len(problems)} problems, tolerance {args.tolerance:.1f} ps)")
        return 1
    print(f"own_model_arcs: PASS (every arc within {args.tolerance:.1f} ps on the optimistic side)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
