#!/usr/bin/env bash
# usage: tests/bench/phase_limit.sh SIGNOFF_OUT WORK LIMIT
set -u
models=$1/bench/models.sv
work=$2
limit=$3

command -v verilator >/dev/null 2>&1 || { echo "phase-limit: verilator is not installed"; exit 2; }
[ -s "$models" ] || { echo "phase-limit: $models is missing (run the bench check into SIGNOFF_OUT first)"; exit 2; }
rm -rf "$work/obj" "$work/run.log"
mkdir -p "$work"

read -r period files < <(python3 -c 'import json; d = json.load(open("design.json"))
print(d["clocks"][0]["period_ns"], " ".join(d["files"] + d["bench"]["files"]))') \
  || { echo "phase-limit: cannot read design.json"; exit 2; }

# one short run, so the model is compiled without optimization, which builds in a third of the time
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --top-module tfi_tb -o bench \
    -Itb -Irtl "$models" $files -j 4 -CFLAGS -O0 -MAKEFLAGS OPT_FAST=-O0 > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"; exit 2
fi

# the workload run with PHASE_CYCLES held to LIMIT
timeout 120 "$work/obj/bench" +verilator+seed+1 +test=workload +phase_limit=$limit +period_ns=$period \
  > "$work/run.log" 2>&1
last=$(grep -v '^- ' "$work/run.log" | grep -E '^BENCH (PASS|FAIL)' | tail -1)
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/run.log"; then
  echo "phase-limit $limit: pass"; exit 0
elif grep -q '^BENCH FAIL [0-9]* failures in workload' "$work/run.log"; then
  echo "phase-limit $limit: FAIL"; grep -m 3 'BENCH FAIL at' "$work/run.log"; exit 1
fi
echo "phase-limit $limit: the run did not finish"; tail -5 "$work/run.log"; exit 2
