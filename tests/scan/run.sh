#!/usr/bin/env bash
set -u
netlist=$1
report=$2
work=$3
bench=$(dirname "$0")/tfi_scan_tb.v
name=$(basename "$netlist" .v)

for tool in iverilog vvp awk; do
  command -v "$tool" >/dev/null 2>&1 || { echo "scan: $tool is not installed"; exit 2; }
done
for file in "$netlist" "$report" "$bench" ${TESTS_MODELS:-}; do
  [ -s "$file" ] || { echo "scan: $file is missing"; exit 2; }
done
[ -n "${TESTS_MODELS:-}" ] || { echo "scan: TESTS_MODELS is not set"; exit 2; }
mkdir -p "$work"

lengths=$(awk '$1 == "chain" { printf " +length%d=%d", $2, $4 }' "$report")
[ -n "$lengths" ] || { echo "scan: no chains in $report"; exit 2; }

if ! iverilog -g2012 -DFUNCTIONAL -o "$work/$name.vvp" -s tfi_scan_tb \
    $TESTS_MODELS "$netlist" "$bench" > "$work/$name.compile.log" 2>&1; then
  tail -20 "$work/$name.compile.log"
  exit 2
fi

vvp -n "$work/$name.vvp" $lengths > "$work/$name.log" 2>&1
status=$?
grep -v '\$finish called' "$work/$name.log"
# status 1 means the simulation finished and failed, 2 that the check could not run
if [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$work/$name.log"; then
  exit 0
fi
if grep -q 'SCAN FAIL: [0-9]* of [0-9]* chains' "$work/$name.log"; then
  exit 1
fi
exit 2
