#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 NETLIST_DIR [--design FILE] [--run PLUSARGS]... [--work DIR]" >&2
  echo "  NETLIST_DIR: a routed level's folder, whose 6_final.v replaces that level's RTL in the testbench" >&2
  echo "  --design FILE: the level's design JSON, for the RTL around it and the bench runs (default designs/ciu_directory_r16.json)" >&2
  echo "  --run PLUSARGS: one bench run, such as '+test=duplicate_victim'; may repeat (default every run of the design)" >&2
  echo "  --work DIR: folder of the simulations (default build/own/bench_netlist/<netlist folder with / as _>)" >&2
  exit 2
}

[ $# -ge 1 ] || usage
netlist_dir=${1%/}
shift
design=designs/ciu_directory_r16.json
work=""
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --run) [ $# -ge 2 ] || usage; runs+=("$2"); shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    *) usage ;;
  esac
done
netlist=$netlist_dir/6_final.v
work=${work:-build/own/bench_netlist/$(echo "$netlist_dir" | tr / _)}
label="netlist $netlist"

# the simulator command comes from the make include in tools/
if [ -z "${SIM:-}" ]; then
  if [ ! -f tools/tools.mk ]; then
    echo "bench_netlist: FAIL (tools/tools.mk not found, no simulator)"
    exit 1
  fi
  SIM=$(printf 'print-sim:\n\t@echo $(SIM)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim)
fi
if [ -z "$SIM" ]; then
  echo "bench_netlist: FAIL (SIM is empty in tools/tools.mk)"
  exit 1
fi

for file in "$netlist" "$design"; do
  if [ ! -f "$file" ]; then
    echo "bench_netlist: FAIL ($label, $file not found)"
    exit 1
  fi
done

# The level's RTL files give way to the netlist's modules, and the files that only the level uses stay unused.
# The bench's own files supply the rest of the design and the testbench.
level=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design" 2>/dev/null)
if [ -z "$level" ] || ! grep -q "^module $level\b" "$netlist"; then
  echo "bench_netlist: FAIL ($label, no module ${level:-?} in the netlist)"
  exit 1
fi
netlist_modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$netlist")
sources=$(python3 - "$design" $netlist_modules <<'EOF'
import json
import re
import sys

design = json.load(open(sys.argv[1]))
replaced = set(sys.argv[2:])
for path in design["files"] + design["bench"]["files"]:
    modules = set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    if not modules & replaced:
        print(path)
EOF
)
if [ -z "$sources" ]; then
  echo "bench_netlist: FAIL ($label, no sources listed in $design)"
  exit 1
fi
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench_netlist: FAIL ($label, no bench runs in $design)"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# SRAM models beside the RTL, the project's clock gate cell, and every other cell from the kit's Liberty
rtl_dir=$(dirname "$(echo "$sources" | head -1)")
models=$(ls "$rtl_dir"/models/*.sv 2>/dev/null)
cell_models=$(ls tb/cells/*.sv)
skip=$(for model in $models $cell_models; do sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$model"; done)
python3 - "$work/cells.v" "$netlist" <<EOF
import sys
sys.path.insert(0, "scripts")
import liberty_models
sys.exit(liberty_models.main_args(liberty_models.kit_libraries(), sys.argv[2:], """$skip""".split(), sys.argv[1]))
EOF
if [ $? -ne 0 ]; then
  echo "bench_netlist: FAIL ($label, cell models could not be written)"
  exit 1
fi
printf '%s\n' "$work/cells.v" $models $cell_models "$netlist" $sources > "$work/files.f"

# one simulation a run, each judged by its exit status and its last BENCH line
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_$index.log
  echo "$run" > "$log.args"
  $SIM -f "$work/files.f" --top jawfish_ciu_tb $run > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "bench_netlist: run $run: PASS"
  else
    failed=$((failed + 1))
    echo "bench_netlist: run $run: FAIL (exit status $status, ${verdict:-no BENCH line}, log in $log)"
    grep -E "^ERROR|Error|case not reached" "$log" | head -5
  fi
done

if [ $failed -eq 0 ]; then
  echo "bench_netlist: PASS ($label, ${#runs[@]} of ${#runs[@]} runs passed)"
  exit 0
fi
echo "bench_netlist: FAIL ($label, $failed of ${#runs[@]} runs failed)"
exit 1
