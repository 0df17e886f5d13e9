#!/bin/sh
# Runs the errors test with responses that belong to no fetch, which the timeout race check must
# report. Passes only when the run fails on that check. Run from the project root.
set -e
build=${1:-/tmp/rhodora_adj_fault_run}
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$build" --prefix Vbench --top-module rhodora_adj_tb -o bench \
  -Itb -Irtl/common -Irtl/channel -Irtl/top -f tb/bench.f > "$build/build.log" 2>&1
"$build/bench" +test=errors +seed=1 +period_ns=0.709 +check_fault > "$build/run.log" 2>&1 || true
if grep -q "BENCH FAIL channel .* failed fetches against" "$build/run.log"; then
  echo "fault run: the timeout race check failed as it must"
else
  echo "fault run: the timeout race check did not fail"
  tail -5 "$build/run.log"
  exit 1
fi
