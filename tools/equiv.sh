#!/bin/bash
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: BUILD_DIR=... EQUIV_RTL=... EQUIV_CLOCKS=... [EQUIV_BLACKBOXES=...] THREADS=... $0 TOP NETLIST synth|placed" >&2
  exit 2
fi

top=$1
netlist=$(realpath "$2")
kind=$3
root=$(pwd)

# the checker refuses paths through links and inputs in its own folder
work=$(realpath "$BUILD_DIR")/equiv_$kind
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL
mapfile -t libraries < "$BUILD_DIR/reports/1_synth_libs.txt"
lib_args=()
for lib in "${libraries[@]}"; do
  lib_args+=(--lib "$lib")
done
options=()
if [ "$kind" = placed ]; then
  options+=(--remove-port scan_out)
fi
for module in ${EQUIV_BLACKBOXES:-}; do
  options+=(--blackbox "$module")
done
rtl=()
for file in $EQUIV_RTL; do
  rtl+=("$root/$file")
done
cd "$work"
gatesyn ref --top "$top" "${lib_args[@]}" "${options[@]}" -o in/ref.v --findings in/findings.txt "${rtl[@]}"

# netlist, with the scan outputs turned into plain wires after layout
if [ "$kind" = placed ]; then
  python3 - "$netlist" in/net.v <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:end].split(",")]
header = text[start:text.index("(", start)] + "(" + ",\n    ".join(port for port in ports if port != "scan_out") + ");"
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end + 2:], count=1, flags=re.M)
open(sys.argv[2], "w").write(text[:start] + header + body)
SCRIPT
  if grep -qE '^\s*output.*\bscan_out\b' in/net.v; then
    echo "equiv: scan_out is still an output of the netlist copy" >&2
    exit 1
  fi
else
  cp "$netlist" in/net.v
fi
cp -r "$(realpath "$root/$BUILD_DIR")/synth_stages" in/stages

# job
libs=$(printf "'%s', " "${libraries[@]}")
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clocks%, }|" -e "s|@THREADS@|$THREADS|" \
  "$root/tools/eqcheck/$kind.yaml" > job.yaml
# Several clocks need the control rule off, so crossings and glitches are left to the sign-off's own checks.
if [ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ]; then
  echo "control_rule: off" >> job.yaml
fi

# only exit 0 is a proof
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|error' run.log | tail -5 || true
if [ $status -ne 0 ]; then
  echo "equiv: $top $kind netlist not proved (exit $status), see $work/run.log" >&2
fi
exit $status
