#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a level's netlist and check what arrives at its scan output."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

LEVELS = ["ciu_lane", "ciu_directory", "jawfish_ciu"]
STAGE_FILES = {"final": "6_final.v", "placed": "3_3_dpl.v"}
SRAMS = ["fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"]

# top-level scan ports of each partition instance, as the top's RTL connects them
TOP_PARTITION_CHAINS = [
    ("ciu_lane", 0), ("ciu_lane", 4), ("ciu_lane", 8), ("ciu_lane", 12), ("ciu_directory", 16),
]
CLOCKS = {"ciu_lane": ["clk"], "ciu_directory": ["clk"], "jawfish_ciu": ["clk", "reg_clk"]}
RESETS = {"ciu_lane": ["rst_n"], "ciu_directory": ["rst_n"], "jawfish_ciu": ["rst_n", "reg_rst_n"]}

# extra shift cycles past the longest chain
MARGIN = 64


def read_chains(path):
    chains = []
    for line in open(path):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if match:
            chains.append((int(match.group(1)), match.group(2), int(match.group(3))))
    return chains


def read_ports(path):
    ports = []
    for line in open(path):
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 1
            ports.append((direction, name, width))
        elif line.startswith("endmodule"):
            break
    return ports


TESTBENCH = """`timescale 1ns/1ps
module own_scan_shift_tb;
{declarations}
  {level} dut ({connections});

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chain_count};
  int length [CHAINS];
  bit [CYCLES-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int edges = 0;
  int failed = 0;
  bit started = 0;

  // clocks at 10 ns, in phase
  initial begin
    clk = 1'b0;
    #10;
    forever #5 clk = ~clk;
  end
{register_clock}
  always @(posedge clk) if (started) edges <= edges + 1;

  initial begin
{input_values}
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $urandom_range(1);
    end
{lengths}
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) if (length[chain] != 0) scan_in[chain] = pattern[chain][0];
    #1 started = 1;
  end

  // Inputs change and outputs are sampled at the falling edge, halfway between shift edges. After rising edge e
  // the output shows the bit that entered at edge e - length + 1, inverted once by every QN stage.
  always @(negedge clk) if (started) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) continue;
      if (edges >= length[chain] && edges - length[chain] < CYCLES) begin
        if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ length[chain][0])) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: at edge %0d scan_out is %b, expected %b", chain, edges, scan_out[chain],
                     pattern[chain][edges - length[chain]] ^ length[chain][0]);
          mismatches[chain]++;
        end
      end else if (edges == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
        $display("chain %0d: scan_out is %b after %0d edges, before the chain is full", chain, scan_out[chain], edges);
        early[chain] = 1;
      end
    end
    if (edges < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] != 0) scan_in[chain] = pattern[chain][edges];
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) continue;
        if (mismatches[chain] == 0 && early[chain] == 0)
          $display("SCAN chain %0d length %0d PASS", chain, length[chain]);
        else begin
          $display("SCAN chain %0d length %0d FAIL (%0d mismatches)", chain, length[chain], mismatches[chain]);
          failed++;
        end
      end
      $display("SCAN DONE %0d failed", failed);
      $finish;
    end
  end
endmodule
"""


def testbench(level, ports, chains, cycles):
    declarations = []
    connections = []
    input_values = []
    held = set(CLOCKS[level]) | {"scan_in", "scan_en"}
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        declarations.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", vector, name))
        connections.append(".%s(%s)" % (name, name))
        if direction == "input" and name not in held:
            input_values.append("    %s = %s;" % (name, "1'b1" if name in RESETS[level] else "'0"))
    register_clock = "  always @(clk) reg_clk = clk;\n" if "reg_clk" in CLOCKS[level] else ""
    lengths = ["    length[%d] = %d;" % (chain, length) for chain, _, length in chains]
    return TESTBENCH.format(declarations="\n".join(declarations), level=level, connections=", ".join(connections),
                            cycles=cycles, chain_count=max(chain for chain, _, _ in chains) + 1,
                            register_clock=register_clock, input_values="\n".join(input_values),
                            lengths="\n".join(lengths))


def simulator_command():
    command = os.environ.get("SIM", "")
    if command:
        return shlex.split(command)
    if not os.path.isfile("tools/tools.mk"):
        return []
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-sim"],
                            input="print-sim:\n\t@echo $(SIM)\n", capture_output=True, text=True)
    return shlex.split(result.stdout.strip())


def run_level(level, args, work):
    label = "own_scan_shift %s" % level
    os.makedirs(work, exist_ok=True)
    netlists = {name: os.path.join(args.build, name, STAGE_FILES[args.stage]) for name in LEVELS}
    chain_files = {name: os.path.join(args.build, name, "scan_chains.txt") for name in LEVELS}
    for item in args.chains:
        name, _, path = item.partition("=")
        chain_files[name] = path

    needed = [level] + (["ciu_lane", "ciu_directory"] if level == "jawfish_ciu" else [])
    missing = [path for name in needed for path in (netlists[name], chain_files[name]) if not os.path.isfile(path)]
    missing += [path for path in liberty_models.kit_libraries() if not os.path.isfile(path)]
    if missing:
        print("%s: FAIL (missing %s)" % (label, ", ".join(missing)))
        return False

    # chains by scan port, with the partitions' chains at their top-level ports
    chains = read_chains(chain_files[level])
    if level == "jawfish_ciu":
        for partition, base in TOP_PARTITION_CHAINS:
            for chain, clock, length in read_chains(chain_files[partition]):
                chains.append((base + chain, clock, length))
    chains.sort()
    ports = read_ports(netlists[level])
    scan_width = dict((name, width) for _, name, width in ports).get("scan_out", 0)
    problems = []
    if not chains:
        problems.append("no chain listed")
    if sorted(chain for chain, _, _ in chains) != list(range(scan_width)):
        problems.append("chains %s against %d scan ports" % (",".join(str(c) for c, _, _ in chains), scan_width))
    if problems:
        print("%s: FAIL (%s)" % (label, "; ".join(problems)))
        return False

    cells = os.path.join(work, "cells.v")
    models = liberty_models.main_args(liberty_models.kit_libraries(), [netlists[name] for name in needed], SRAMS, cells)
    if models != 0:
        print("%s: FAIL (cell models could not be written)" % label)
        return False

    cycles = max(length for _, _, length in chains) + MARGIN
    with open(os.path.join(work, "tb.sv"), "w") as out:
        out.write(testbench(level, ports, chains, cycles))
    with open(os.path.join(work, "files.f"), "w") as out:
        out.write(cells + "\n")
        for sram in SRAMS:
            out.write("rtl/models/%s.sv\n" % sram)
        for name in reversed(needed):
            out.write(netlists[name] + "\n")
        out.write(os.path.join(work, "tb.sv") + "\n")

    command = simulator_command()
    if not command:
        print("%s: FAIL (no simulator command in tools/tools.mk)" % label)
        return False
    command += ["-f", os.path.join(work, "files.f"), "--top", "own_scan_shift_tb", "--seed", str(args.seed)]
    log_path = os.path.join(work, "sim.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print("%s: FAIL (the simulation ran past %d s, log in %s)" % (label, args.timeout, log_path))
        return False
    except OSError as error:
        print("%s: FAIL (the simulator could not be started: %s)" % (label, error))
        return False
    log = open(log_path).read()
    results = re.findall(r"SCAN chain (\d+) length (\d+) (PASS|FAIL)", log)
    for line in log.splitlines():
        if line.startswith("chain ") or (line.startswith("SCAN chain") and "FAIL" in line):
            print("  " + line)
    passed = sum(1 for _, _, verdict in results if verdict == "PASS")
    print("FIGURE scan_chains_passed_%s %d" % (level, passed))
    print("FIGURE scan_chains_%s %d" % (level, len(chains)))
    if status != 0 or "SCAN DONE" not in log or len(results) != len(chains) or passed != len(chains):
        tail = [line for line in log.splitlines() if re.search(r"error|Error", line)][:5]
        for line in tail:
            print("  " + line)
        print("%s: FAIL (%d of %d chains shift correctly, exit status %d, log in %s)"
              % (label, passed, len(chains), status, log_path))
        return False
    longest = max(length for _, _, length in chains)
    print("%s: PASS (%d chains, longest %d flops, %d shift cycles at 10 ns)" % (label, len(chains), longest, cycles))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/own/scan_shift")
    parser.add_argument("--stage", choices=sorted(STAGE_FILES), default="final")
    parser.add_argument("--level", action="append", choices=LEVELS, help="default: every level")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE",
                        help="read a level's chains from this file instead of its scan_chains.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    failed = []
    for level in args.level or LEVELS:
        if not run_level(level, args, os.path.join(args.work, args.stage, level)):
            failed.append(level)
    if failed:
        print("own_scan_shift: FAIL (%s netlists; %s)" % (args.stage, ", ".join(failed)))
        return 1
    print("own_scan_shift: PASS (%s netlists)" % args.stage)
    return 0


if __name__ == "__main__":
    sys.exit(main())
