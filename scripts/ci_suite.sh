#!/bin/bash
set -u

threads=${THREADS:-8}
bench_checks=${BENCH_CHECKS:-lock,design,bench,mutants,coverage}
logs=build/ci
mkdir -p $logs
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $logs/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), see $logs/$name.log"
    tail -5 $logs/$name.log | sed 's/^/  /'
  fi
}

# testbench on the RTL
for level in ciu_lane_r16 ciu_directory_r16 jawfish_ciu_r16; do
  step bench_$level signoff run signoff/$level.toml -j $threads --only $bench_checks --out build/signoff_${level}_bench
done
step bench_slow_draw scripts/bench_slow_draw.sh

# synthesis of every level
# the frozen layouts come from release 1.1's sources, a frozen copy checked against its checksums
step release_sources make release_sources
for level in ciu_lane ciu_directory jawfish_ciu; do
  step synth_$level make synth DESIGN=$level THREADS=$threads
done

# the lane through placement, with its checks
step place_ciu_lane make place DESIGN=ciu_lane THREADS=$threads
step flow_checks_ciu_lane make flow_checks DESIGN=ciu_lane THREADS=$threads
step floorplan_check_ciu_lane make floorplan_check DESIGN=ciu_lane THREADS=$threads
step equiv_ciu_lane make equiv_placed DESIGN=ciu_lane THREADS=$threads
step floorplan_check_bad_input python3 scripts/check_floorplan.py --design ciu_lane --def tests/cases/floorplan_bad_lane.def --expect-fail
step floorplan_check_hold_chains bash -c "python3 tests/cases/floorplan_hold_chains.py > build/ciu_lane/hold_chains.def &&
  python3 scripts/check_floorplan.py --design ciu_lane --def build/ciu_lane/3_3_dpl.def \
  --routed-def build/ciu_lane/hold_chains.def --expect-fail"

# constraints and taps before routing
step early_ciu_lane make early DESIGN=ciu_lane THREADS=$threads EARLY_INPUT=build/ciu_lane/3_3_dpl.def
step early_ciu_directory make early DESIGN=ciu_directory THREADS=$threads
step early_jawfish_ciu make early DESIGN=jawfish_ciu THREADS=$threads
step synth_ciu_directory_r16 make synth DESIGN=ciu_directory DESIGN_JSON=designs/ciu_directory_r16.json \
  BUILD_DIR=build/r16/base/ciu_directory THREADS=$threads
step early_ciu_directory_r16 signoff run signoff/ciu_directory_r16.toml -j $threads --early build/r16/base/ciu_directory/1_synth.v \
  --out build/signoff_ciu_directory_r16_early
step synth_jawfish_ciu_eco make build/eco/functional/synth/equiv.log THREADS=$threads
step early_jawfish_ciu_eco signoff run signoff/jawfish_ciu_eco.toml -j $threads --early build/eco/functional/synth/1_synth.v \
  --out build/signoff_jawfish_ciu_eco_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
