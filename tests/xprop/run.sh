#!/usr/bin/env bash
set -u
netlist=$1
work=$2
label=$3
shift 3
bench=$(dirname "$0")/tfi_reset_tb.v

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null 2>&1 || { echo "xprop: $tool is not installed"; exit 2; }
done
for file in "$netlist" "$bench" ${TESTS_MODELS:-}; do
  [ -s "$file" ] || { echo "xprop: $file is missing"; exit 2; }
done
[ -n "${TESTS_MODELS:-}" ] || { echo "xprop: TESTS_MODELS is not set"; exit 2; }
mkdir -p "$work"

if ! iverilog -g2012 -DFUNCTIONAL -o "$work/$label.vvp" -s tfi_reset_tb \
    $TESTS_MODELS "$netlist" "$bench" > "$work/$label.compile.log" 2>&1; then
  tail -20 "$work/$label.compile.log"
  exit 2
fi

vvp -n "$work/$label.vvp" "$@" > "$work/$label.log" 2>&1
status=$?
echo "$label ($netlist${*:+ $*}):"
grep -v '\$finish called' "$work/$label.log"
# status 1 means the simulation finished and failed, 2 that the check could not run
if [ "$status" -eq 0 ] && grep -q '^XPROP PASS' "$work/$label.log"; then
  exit 0
fi
if grep -q 'XPROP FAIL: unknown in' "$work/$label.log"; then
  exit 1
fi
exit 2
