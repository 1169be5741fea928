#!/usr/bin/env python3
"""Idle standard-cell power of the routed hierarchy against the sustained workload's."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

LEVELS = ["ciu_lane", "ciu_directory", "jawfish_ciu"]
STAGE_FILES = {"final": "6_final", "placed": "3_3_dpl"}
SRAMS = ["fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"]


def trim_activity(path, start, stop):
    """Give a SAIF the window's duration, since the simulator counts time from zero but toggles from the window."""
    duration = stop - start
    states = re.compile(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")

    # A net that holds one value through the window still shows one toggle, its step to that value when recording
    # starts. That toggle is dropped, since in an idle window these steps outweigh the real activity.
    def window_states(match):
        high, floating, unknown, glitches, toggles = (int(value) for value in match.groups())
        low = duration - high - floating - unknown
        if low < 0:
            raise ValueError("a net was high for longer than the window")
        if toggles == 1 and (high == duration or low == duration):
            toggles = 0
        return "(T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d)" % (low, high, floating, unknown, glitches, toggles)

    trimmed = path + ".window"
    with open(path) as source, open(trimmed, "w") as out:
        for line in source:
            if line.startswith("(DURATION "):
                line = "(DURATION %d)\n" % duration
            else:
                line = states.sub(window_states, line)
            out.write(line)
    os.replace(trimmed, path)


def run(command, log_path, timeout, env=None):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        return "time-out after %d s" % timeout
    except OSError as error:
        return str(error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/own/idle_power")
    parser.add_argument("--stage", choices=sorted(STAGE_FILES), default="final")
    parser.add_argument("--window-cycles", type=int, default=1000, help="length of each activity window")
    parser.add_argument("--quiet-cycles", type=int, default=2000,
                        help="cycles without input activity before the idle window opens")
    parser.add_argument("--netlist-patch", help="sed script applied to copies of the netlists, to show a failure")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of the workload's power, percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = "own_idle_power"
    work = os.path.join(args.work, args.stage)
    os.makedirs(work, exist_ok=True)

    # inputs
    netlists = {level: os.path.join(args.build, level, STAGE_FILES[args.stage] + ".v") for level in LEVELS}
    missing = [path for path in netlists.values() if not os.path.isfile(path)]
    if args.stage == "final":
        missing += [os.path.join(args.build, level, "6_final.spef") for level in LEVELS
                    if not os.path.isfile(os.path.join(args.build, level, "6_final.spef"))]
    missing += [path for path in liberty_models.kit_libraries() if not os.path.isfile(path)]
    if args.netlist_patch and not os.path.isfile(args.netlist_patch):
        missing.append(args.netlist_patch)
    pnr = shlex.split(os.environ.get("PNR", ""))
    if not pnr:
        print("%s: FAIL (PNR is not set; run it through make own_idle_power)" % label)
        return 1
    if missing:
        print("%s: FAIL (missing %s)" % (label, ", ".join(missing)))
        return 1

    # patched copies, with the parasitics beside them
    build_dir = args.build
    if args.netlist_patch:
        build_dir = os.path.join(work, "patched")
        for level in LEVELS:
            os.makedirs(os.path.join(build_dir, level), exist_ok=True)
            copy = os.path.join(build_dir, level, os.path.basename(netlists[level]))
            with open(copy, "w") as out:
                status = subprocess.run(["sed", "-f", args.netlist_patch, netlists[level]], stdout=out).returncode
            if status != 0:
                print("%s: FAIL (%s could not be applied to %s)" % (label, args.netlist_patch, netlists[level]))
                return 1
            netlists[level] = copy
            spef = os.path.abspath(os.path.join(args.build, level, "6_final.spef"))
            link = os.path.join(build_dir, level, "6_final.spef")
            if os.path.isfile(spef) and not os.path.exists(link):
                os.symlink(spef, link)

    # gate-level model of the testbench
    # The testbench runs in Verilator here, as in sign-off, because the four-state simulator rejects its task
    # arguments that are unpacked arrays.
    cells = os.path.join(work, "cells.v")
    if liberty_models.main_args(liberty_models.kit_libraries(), list(netlists.values()), SRAMS, cells) != 0:
        print("%s: FAIL (cell models could not be written)" % label)
        return 1
    bench = json.load(open("designs/jawfish_ciu_r16.json"))["bench"]
    sources = ["rtl/ciu_pkg.sv", cells] + ["rtl/models/%s.sv" % sram for sram in SRAMS]
    sources += [netlists["ciu_lane"], netlists["ciu_directory"], netlists["jawfish_ciu"]]
    sources += bench["files"] + ["scripts/own_power_window.sv"]
    model_dir = os.path.abspath(os.path.join(work, "obj"))
    build = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-COMBDLY",
             "--trace-saif", "--trace-underscore", "--Mdir", model_dir, "--cc", "--main", "--exe", "--prefix", "Vpower",
             "--top-module", bench["top"], "-o", "power", "--x-initial", "unique", "--x-assign", "unique",
             "--output-groups", str(args.threads), "--output-split-cfuncs", "1000", "-Itb", "-Irtl"] + sources
    # The model takes over ten minutes to build, so it is built again only when a source or the command changes.
    digest = hashlib.sha256(" ".join(build).encode())
    for source in sources:
        digest.update(open(source, "rb").read())
    stamp = os.path.join(model_dir, "sources.sha")
    model = os.path.join(model_dir, "power")
    if os.path.isfile(model) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print("%s: gate-level model in %s is up to date" % (label, model_dir))
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        status = run(build, os.path.join(work, "build.log"), args.timeout)
        if status == 0:
            status = run(["make", "-s", "-C", model_dir, "-f", "Vpower.mk", "-j", str(args.threads),
                          "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], os.path.join(work, "compile.log"), args.timeout)
        if status != 0:
            print("%s: FAIL (the gate-level testbench did not build: %s, logs in %s)" % (label, status, work))
            return 1
        with open(stamp, "w") as out:
            out.write(digest.hexdigest())

    # activity of each window
    activity = {}
    for window, test in (("workload", "+test=workload"), ("idle", "+test=idle")):
        activity[window] = os.path.abspath(os.path.join(work, window + ".saif"))
        if os.path.exists(activity[window]):
            os.remove(activity[window])
        log_path = os.path.join(work, "sim_%s.log" % window)
        status = run([model, test, "+seed=1", "+power_window=" + window,
                      "+power_file=" + activity[window], "+power_cycles=%d" % args.window_cycles,
                      "+power_quiet=%d" % args.quiet_cycles], log_path, args.timeout)
        log = open(log_path).read()
        for line in log.splitlines():
            if line.startswith("POWER "):
                print("  " + line)
        start = re.search(r"POWER %s window starts at (\d+)," % window, log)
        stop = re.search(r"POWER %s window stops at (\d+), .*, (inputs \w+)" % window, log)
        if not start or not stop or not os.path.isfile(activity[window]):
            print("%s: FAIL (the %s run gave no activity window, exit status %s, log in %s)"
                  % (label, window, status, log_path))
            return 1
        trim_activity(activity[window], int(start.group(1)), int(stop.group(1)))
        if window == "idle" and stop.group(2) != "inputs quiet":
            print("%s: FAIL (an input was active inside the idle window, log in %s)" % (label, log_path))
            return 1

    # power of each window
    power = {}
    breakdown = {}
    for window in ("workload", "idle"):
        log_path = os.path.join(work, "power_%s.log" % window)
        env = dict(os.environ, OWN_BUILD=build_dir, STAGE=args.stage, ACTIVITY_FILE=activity[window],
                   POWER_WINDOW=window)
        status = run(pnr + ["scripts/own_power.tcl"], log_path, args.timeout, env)
        log = open(log_path).read()
        for line in log.splitlines():
            if line.startswith("FIGURE") or line.startswith("own_power"):
                print(line)
        match = re.search(r"FIGURE std_cell_power_%s_mw (\S+)" % window, log)
        if status != 0 or not match:
            print("%s: FAIL (no power for the %s window, exit status %s, log in %s)" % (label, window, status, log_path))
            return 1
        power[window] = float(match.group(1))
        for level, kind, internal, switching, leakage in re.findall(
                r"^BREAKDOWN %s (\S+) (\S+) (\S+) (\S+) (\S+)$" % window, log, re.MULTILINE):
            breakdown[(window, level, kind)] = (float(internal), float(switching), float(leakage))

    # Lane copies are listed one by one, so that a copy whose gate stays open stands out.
    if breakdown:
        print("  %-12s %-11s %9s %9s %9s %9s %10s" % ("level", "kind", "internal", "switching", "leakage", "idle",
                                                      "workload"))
        for level in ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_directory"]:
            for kind in ["clock_tree", "clock_gate", "register", "logic"]:
                idle = breakdown.get(("idle", level, kind), (0.0, 0.0, 0.0))
                load = breakdown.get(("workload", level, kind), (0.0, 0.0, 0.0))
                print("  %-12s %-11s %9.4f %9.4f %9.4f %9.4f %10.4f" % (level, kind, idle[0], idle[1], idle[2],
                                                                        sum(idle), sum(load)))

    if power["workload"] <= 0.0:
        print("%s: FAIL (the workload window has no power)" % label)
        return 1
    share = 100.0 * power["idle"] / power["workload"]
    print("FIGURE idle_power_pct %.2f" % share)
    problems = []
    if share > args.limit:
        problems.append("idle power is %.2f%% of the workload's, limit %.0f%%" % (share, args.limit))
    if args.stage != "final":
        problems.append("%s netlists have no clock tree" % args.stage)
    summary = "idle %.3f mW, workload %.3f mW, %.2f%%" % (power["idle"], power["workload"], share)
    if problems:
        print("%s: FAIL (%s; %s)" % (label, summary, "; ".join(problems)))
        return 1
    print("%s: PASS (%s)" % (label, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
