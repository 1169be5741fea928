#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--design FILE] [--netlist BUILD] [--work DIR] [--broken]" >&2
  echo "  --design FILE: the design's JSON, whose files are simulated (default designs/jawfish_ciu_r16.json)" >&2
  echo "  --netlist BUILD: simulate the routed netlists of BUILD/<level>/6_final.v instead of the RTL" >&2
  echo "  --work DIR: folder of the simulation (default build/tb/xstate/<mode>, build/own/xstate_netlist/<mode>)" >&2
  echo "  --broken: run on a copy whose reset synchronizer has lost its reset; expected to FAIL" >&2
  exit 2
}

mode=design
design=designs/jawfish_ciu_r16.json
netlist=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --broken) mode=broken; shift ;;
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [ -n "$netlist" ]; then
  source_name="netlists of $netlist"
  work=${work:-build/own/xstate_netlist/$mode}
else
  source_name="RTL of $design"
  work=${work:-build/tb/xstate/$mode}
fi
label="$mode, $source_name"
rm -rf "$work"
mkdir -p "$work"

# the simulator command comes from the make include in tools/
if [ -z "${SIM:-}" ]; then
  if [ ! -f tools/tools.mk ]; then
    echo "xstate_reset: FAIL (tools/tools.mk not found, no simulator)"
    exit 1
  fi
  SIM=$(printf 'print-sim:\n\t@echo $(SIM)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim)
fi
if [ -z "$SIM" ]; then
  echo "xstate_reset: FAIL (SIM is empty in tools/tools.mk)"
  exit 1
fi

# design files in the design's own order
if [ ! -f "$design" ]; then
  echo "xstate_reset: FAIL ($label, $design not found)"
  exit 1
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>/dev/null)
if [ -z "$files" ]; then
  echo "xstate_reset: FAIL ($label, no files listed in $design)"
  exit 1
fi
missing=$(for file in $files; do test -f "$file" || echo "$file"; done)
if [ -n "$missing" ]; then
  echo "xstate_reset: FAIL ($label, missing $(echo $missing | cut -c1-300))"
  exit 1
fi
rtl_dir=$(dirname "$(echo "$files" | head -1)")

# SRAM models beside the design's RTL, and the project's clock gate cell
models=$(ls "$rtl_dir"/models/*.sv 2>/dev/null)
if [ -z "$models" ]; then
  models=$(ls rtl/models/*.sv)
fi
cell_models=$(ls tb/cells/*.sv)

if [ -n "$netlist" ]; then
  levels="ciu_lane ciu_directory jawfish_ciu"
  netlists=""
  for level in $levels; do
    if [ ! -f "$netlist/$level/6_final.v" ]; then
      echo "xstate_reset: FAIL ($label, missing $netlist/$level/6_final.v)"
      exit 1
    fi
    netlists="$netlists $netlist/$level/6_final.v"
  done

  # The reset synchronizers are the only flops with an asynchronous reset, so their RESETN pins are tied high in
  # a copy of the top.
  if [ "$mode" = broken ]; then
    mkdir -p "$work/netlist"
    copy=$work/netlist/jawfish_ciu.v
    python3 - "$netlist/jawfish_ciu/6_final.v" "$copy" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(DFFASRHQN\w*\s+\\u_reset\.\S+\s*\((?:[^;])*?\.RESETN\()([^)]*)(\))")
text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
open(sys.argv[2], "w").write(text)
print("reset tied off at %d synchronizer flops" % count)
sys.exit(0 if count else 1)
EOF
    if [ $? -ne 0 ]; then
      echo "xstate_reset: FAIL ($label, the reset synchronizers could not be patched)"
      exit 1
    fi
    netlists=$(echo $netlists | sed "s#$netlist/jawfish_ciu/6_final.v#$copy#")
  fi

  # cell models from the kit's Liberty, leaving the SRAMs and the project's own cells to their models
  skip=$(for model in $models $cell_models; do sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$model"; done)
  python3 - "$work/cells.v" $netlists <<EOF
import sys
sys.path.insert(0, "scripts")
import liberty_models
sys.exit(liberty_models.main_args(liberty_models.kit_libraries(), sys.argv[2:], """$skip""".split(), sys.argv[1]))
EOF
  if [ $? -ne 0 ]; then
    echo "xstate_reset: FAIL ($label, cell models could not be written)"
    exit 1
  fi
  printf '%s\n' "$work/cells.v" $netlists > "$work/files.f"
elif [ "$mode" = broken ]; then
  mkdir -p "$work/rtl"
  patched=""
  for file in $files; do
    copy="$work/rtl/$(basename "$file")"
    cp "$file" "$copy"
    if [ "$(basename "$file")" = ciu_reset_sync.sv ]; then
      sed -i '/if (!async_rst_n) begin/,/end else begin/{/<= 1.b0;/d}' "$copy"
      if ! cmp -s "$file" "$copy"; then
        patched=$copy
        original=$file
      fi
    fi
    echo "$copy" >> "$work/files.f"
  done
  if [ -z "$patched" ]; then
    echo "xstate_reset: FAIL ($label, the reset synchronizer could not be patched)"
    exit 1
  fi
  echo "reset removed from $patched:"
  diff "$original" "$patched"
else
  printf '%s\n' $files > "$work/files.f"
fi
printf '%s\n' $models $cell_models >> "$work/files.f"
echo tb/ciu_xstate_tb.sv >> "$work/files.f"

$SIM -f "$work/files.f" --top ciu_xstate_tb > "$work/sim.log" 2>&1
status=$?
if ! grep -q XSTATE "$work/sim.log"; then
  echo "xstate_reset: FAIL ($label, the simulation did not run to its check)"
  grep -iE "error" "$work/sim.log" | head -10
  exit 1
fi
grep -E "XSTATE|unknown control" "$work/sim.log"
if [ $status -eq 0 ] && grep -q "XSTATE PASS" "$work/sim.log"; then
  echo "xstate_reset: PASS ($label)"
  exit 0
fi
echo "xstate_reset: FAIL ($label, exit status $status, log in $work/sim.log)"
exit 1
