#!/bin/bash
set -u
cd "$(dirname "$0")/.."

case_file=tests/cases/workload_slow_draw.args
work=build/tb/slow_draw
rm -rf "$work"
mkdir -p "$work"

# the simulator command comes from the make include in tools/
if [ -z "${SIM:-}" ]; then
  if [ ! -f tools/tools.mk ]; then
    echo "bench_slow_draw: FAIL (tools/tools.mk not found, no simulator)"
    exit 1
  fi
  SIM=$(printf 'print-sim:\n\t@echo $(SIM)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim)
fi
if [ -z "$SIM" ]; then
  echo "bench_slow_draw: FAIL (SIM is empty in tools/tools.mk)"
  exit 1
fi

plusargs=$(grep -v '^#' "$case_file" 2>/dev/null | tr '\n' ' ')
slow_seed=$(echo "$plusargs" | sed -n 's/.*+slow_seed=\([0-9]*\).*/\1/p')
if [ -z "$slow_seed" ]; then
  echo "bench_slow_draw: FAIL ($case_file names no slow draw)"
  exit 1
fi

# kit models, then the design and the testbench in the design's own order
ls rtl/models/*.sv > "$work/files.f"
echo tb/cells/ICGx1_ASAP7_75t_R.sv >> "$work/files.f"
if ! python3 -c 'import json; d = json.load(open("designs/jawfish_ciu_r16.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    >> "$work/files.f"; then
  echo "bench_slow_draw: FAIL (designs/jawfish_ciu_r16.json could not be read)"
  exit 1
fi

$SIM -f "$work/files.f" --top jawfish_ciu_tb $plusargs > "$work/sim.log" 2>&1
if ! grep -q "^summary: test workload" "$work/sim.log"; then
  echo "bench_slow_draw: FAIL (the simulation did not run to its end, log in $work/sim.log)"
  grep -iE "error" "$work/sim.log" | head -10
  exit 1
fi
grep -E "^draw |^FIGURE lane_lines|^ERROR|^BENCH" "$work/sim.log"

# The run passes this check only when it fails on the slow draw and its figure is the least draw's.
rates=$(sed -n 's/^draw [0-9]*, seed [0-9]*: least lane \([0-9]*\) .*/\1/p' "$work/sim.log")
slow_rate=$(sed -n "s/^draw [0-9]*, seed $slow_seed: least lane \([0-9]*\) .*/\1/p" "$work/sim.log")
figure=$(sed -n 's/^FIGURE lane_lines_per_kcycle \([0-9]*\)$/\1/p' "$work/sim.log")
least=$(echo "$rates" | sort -n | head -1)
mean=$(echo "$rates" | awk '{ total += $1 } END { if (NR > 0) printf "%d", total / NR }')
problems=()
[ -n "$slow_rate" ] || problems+=("no draw ran with seed $slow_seed")
[ -n "$slow_rate" ] && [ "$slow_rate" -ge 985 ] && problems+=("the draw of seed $slow_seed reached $slow_rate")
grep -q "^ERROR .* with seed $slow_seed is below 985" "$work/sim.log" || problems+=("no error names the draw of seed $slow_seed")
grep -q "^BENCH FAIL" "$work/sim.log" || problems+=("the run did not end in BENCH FAIL")
[ -n "$figure" ] && [ "$figure" = "$least" ] || problems+=("the figure '$figure' is not the least draw's '$least'")
if [ ${#problems[@]} -gt 0 ]; then
  for problem in "${problems[@]}"; do
    echo "  $problem"
  done
  echo "bench_slow_draw: FAIL (log in $work/sim.log)"
  exit 1
fi
echo "bench_slow_draw: PASS (the draw of seed $slow_seed failed the run at $slow_rate, the figure is $figure, the mean of the draws is $mean)"
