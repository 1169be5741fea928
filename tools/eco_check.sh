#!/bin/bash
# Proves a patched netlist equal to the netlist of the changed RTL, register by register, and leaves the report
# in REPORT. Exit 0 on a proof, 1 on a difference (the report names it), 2 on anything else.
set -uo pipefail
if [ $# -ne 7 ]; then
  echo "usage: THREADS=... $0 TOP CLOCKS CHANGED_NETLIST PATCHED_NETLIST LIBRARY_LIST BOXES REPORT" >&2
  echo "  CLOCKS: the level's clock ports, separated by spaces" >&2
  exit 2
fi

top=$1
read -r -a clocks <<< "$2"
changed=$(realpath "$3")
patched=$(realpath "$4")
mapfile -t libraries < "$5"
boxes=$(realpath "$6")
report=$(realpath -m "$7")
work=$(realpath "$(dirname "$4")")/eco_check
if [ ${#clocks[@]} -eq 0 ]; then
  echo "eco_check: no clock given" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# registers named as in the RTL alone, and no scan outputs, as for the changed points
for side in changed patched; do
  python3 - "${!side}" "in/$side.v" <<'SCRIPT' || exit 2
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\\\S+?)\$_[A-Z0-9_]+_(\s)", r"\1\2", text)
start = text.index("module ")
end = text.index(");", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:end].split(",")]
header = text[start:text.index("(", start)] + "(" + ",\n    ".join(port for port in ports if port != "scan_out") + ");"
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end + 2:], count=1, flags=re.M)
open(sys.argv[2], "w").write(text[:start] + header + body)
SCRIPT
done
cp "$boxes" in/boxes.v

libs=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/changed.v', 'in/boxes.v']
  - ['in/patched.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
registers: paired
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h 'Verdict' eqcheck.log | tail -1
cp report.json "$report" 2> /dev/null
case $status in
  0) exit 0 ;;
  1) exit 1 ;;
  *) echo "eco_check: the checker ended with exit $status; see $work/run.log" >&2; exit 2 ;;
esac
