#!/bin/bash
set -u
cd "$(dirname "$0")/.."

stage=final
extra_sdc=""
sdc_suffix=""
build=build
work=build/own/flat_timing
baseline=0
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage=$2; shift 2 ;;
    --extra-sdc) extra_sdc=$2; work=build/own/flat_timing_extra; shift 2 ;;
    --sdc-suffix) sdc_suffix=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --baseline) baseline=1; shift ;;
    *)
      echo "usage: $0 [--stage final|placed|latest] [--extra-sdc FILE] [--sdc-suffix SUFFIX] [--build DIR] [--work DIR] [--baseline]" >&2
      exit 2
      ;;
  esac
done

# the router's timing engine comes from the make include in tools/
if [ -z "${PNR:-}" ]; then
  echo "own_flat_timing: FAIL (PNR is not set; run it through make own_flat_timing)"
  exit 1
fi

mkdir -p "$work"
status=0
unrun=0
for mode in func shift; do
  for corner in slow fast; do
    log=$work/${stage}_${mode}_${corner}.log
    STAGE=$stage MODE=$mode CORNER=$corner EXTRA_SDC=$extra_sdc SDC_SUFFIX=$sdc_suffix OWN_BUILD=$build $PNR scripts/own_flat_timing.tcl > "$log" 2>&1
    result=$?
    # A baseline is stored for later comparison and judged by nothing, so its lines carry no verdict.
    if [ $baseline -eq 1 ]; then
      grep -E '^(FIGURE|own_flat_timing)' "$log" | \
        sed -E 's/^own_flat_timing ([a-z]+ [a-z]+): (PASS|FAIL) ?/flat timing baseline \1, stored, not a check: /'
    else
      grep -E '^(FIGURE|own_flat_timing)' "$log"
    fi
    if [ $result -ne 0 ] || ! grep -q "^own_flat_timing $mode $corner: PASS" "$log"; then
      if ! grep -q "^own_flat_timing $mode $corner: " "$log"; then
        echo "own_flat_timing $mode $corner: FAIL (no verdict, exit status $result)"
        grep -iE 'error' "$log" | head -5
        unrun=1
      fi
      status=1
    fi
  done
done

if [ $baseline -eq 1 ] && [ $unrun -eq 0 ]; then
  echo "flat timing baseline: stored ($stage netlists of $build, constraints jawfish_ciu_<mode>$sdc_suffix.sdc, logs in $work)"
  exit 0
fi
if [ $status -ne 0 ]; then
  echo "own_flat_timing: FAIL ($stage netlists of $build, constraints jawfish_ciu_<mode>$sdc_suffix.sdc, logs in $work)"
  exit 1
fi
echo "own_flat_timing: PASS ($stage netlists of $build, constraints jawfish_ciu_<mode>$sdc_suffix.sdc, logs in $work)"
exit 0
