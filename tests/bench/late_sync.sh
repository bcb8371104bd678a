#!/usr/bin/env bash
# usage: tests/bench/late_sync.sh SIGNOFF_OUT WORK [SED_SCRIPT]
set -u
models=$1/bench/models.sv
work=$2
change=${3:-}
seeds=${SYNC_SEEDS:-1 2 3}

command -v verilator >/dev/null 2>&1 || { echo "late-sync: verilator is not installed"; exit 2; }
[ -s "$models" ] || { echo "late-sync: $models is missing (run the bench check into SIGNOFF_OUT first)"; exit 2; }
[ -z "$change" ] || [ -s "$change" ] || { echo "late-sync: $change is missing"; exit 2; }
rm -rf "$work/obj" "$work/rtl" "$work"/run.*.log
mkdir -p "$work/rtl"

# the design with the late-resolving synchronizer model, and a changed copy of the RTL if asked
read -r period files < <(python3 -c 'import json; d = json.load(open("design.json"))
print(d["clocks"][0]["period_ns"], " ".join(d["files"] + d["bench"]["files"]))') \
  || { echo "late-sync: cannot read design.json"; exit 2; }
sources=""
changed=0
for file in $files; do
  if [ "$file" = rtl/tfi_sync.sv ]; then
    file=tests/bench/tfi_sync_late.sv
  elif [ -n "$change" ] && [ "${file#rtl/}" != "$file" ]; then
    sed -f "$change" "$file" > "$work/$file"
    cmp -s "$file" "$work/$file" || changed=1
    file=$work/$file
  fi
  sources="$sources $file"
done
if [ -n "$change" ] && [ $changed -eq 0 ]; then
  echo "late-sync: $change changes no RTL file"; exit 2
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --top-module tfi_tb -o bench \
    -Itb -Irtl "$models" $sources -j 4 > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"; exit 2
fi

# every bench run, each synchronizer seed
failed=0
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for plusargs in "${runs[@]}"; do
  for seed in $seeds; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$work/run.$name.sync$seed.log
    timeout 120 "$work/obj/bench" +verilator+seed+1 $plusargs +sync_random_delay=$seed +period_ns=$period > "$log" 2>&1
    if grep -v '^- ' "$log" | tail -1 | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL' "$log"; then
      echo "late-sync $name seed $seed: pass"
    else
      echo "late-sync $name seed $seed: FAIL"
      grep -m 3 'BENCH FAIL' "$log"
      failed=1
    fi
  done
done
exit $failed
