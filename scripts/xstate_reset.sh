#!/bin/bash
set -u
cd "$(dirname "$0")/.."

mode=design
if [ "${1:-}" = "--broken" ]; then
  mode=broken
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--broken]" >&2
  echo "  --broken: run on a copy of the RTL whose reset synchronizer has lost its reset; expected to FAIL" >&2
  exit 2
fi

work=build/tb/xstate/$mode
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
files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/jawfish_ciu.json"))["files"]))' 2>/dev/null)
if [ -z "$files" ]; then
  files=$(ls rtl/ciu_pkg.sv; ls rtl/*.sv | grep -v '^rtl/ciu_pkg.sv$')
fi

if [ "$mode" = broken ]; then
  mkdir -p "$work/rtl"
  patched=""
  for file in $files; do
    copy="$work/rtl/$(basename "$file")"
    cp "$file" "$copy"
    if [ "$(basename "$file")" = ciu_reset_sync.sv ]; then
      sed -i '/if (!async_rst_n) begin/,/end else begin/{/<= 1.b0;/d}' "$copy"
      if ! cmp -s "$file" "$copy"; then
        patched=$copy
      fi
    fi
    echo "$copy" >> "$work/files.f"
  done
  if [ -z "$patched" ]; then
    echo "xstate_reset: FAIL (the reset synchronizer could not be patched)"
    exit 1
  fi
  echo "reset removed from $patched:"
  diff rtl/ciu_reset_sync.sv "$patched"
else
  printf '%s\n' $files > "$work/files.f"
fi
ls rtl/models/*.sv >> "$work/files.f"
echo tb/cells/ICGx1_ASAP7_75t_R.sv >> "$work/files.f"
echo tb/ciu_xstate_tb.sv >> "$work/files.f"

$SIM -f "$work/files.f" --top ciu_xstate_tb > "$work/sim.log" 2>&1
status=$?
if ! grep -q XSTATE "$work/sim.log"; then
  echo "xstate_reset: FAIL ($mode, the simulation did not run to its check)"
  grep -iE "error" "$work/sim.log" | head -10
  exit 1
fi
grep -E "XSTATE|unknown control" "$work/sim.log"
if [ $status -eq 0 ] && grep -q "XSTATE PASS" "$work/sim.log"; then
  echo "xstate_reset: PASS ($mode)"
  exit 0
fi
echo "xstate_reset: FAIL ($mode, exit status $status, log in $work/sim.log)"
exit 1
