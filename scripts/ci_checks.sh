#!/bin/bash
# runs every CI check in order, keeps going after a failure, and ends with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

verdict_ok() {
  local log=$1
  grep -q '^SIGNOFF PARTIAL\|^SIGNOFF PASS\|^SIGNOFF OPEN' "$log"
}

signoff_step() {
  local name=$1
  shift
  signoff run "$@" --out "$LOGS/$name" > "$LOGS/$name.out" 2>&1
  local status=$?
  cat "$LOGS/$name.out"
  [ $status -eq 0 ] && verdict_ok "$LOGS/$name.out"
}

# function checks on the RTL
step function_top signoff_step function_top signoff/rhodora_adj.toml --only "$FUNCTION_CHECKS"
step function_channel signoff_step function_channel signoff/adj_channel.toml --only lock,design,bench
step bench_catches make bench_catches
step bench_channel40 make bench_channel40

# layout at full size through detailed routing, fill and GDS at both levels, and the gate on each
step flow make route views
step gate make gate
step gate_catches make gate_negative
step floorplan_check make floorplan_check
step floorplan_check_catches make floorplan_check_negative

# scan shift through every chain and the reset simulation, on the last netlists
step scan_records make scan_records
step scan_shift make scan_shift
step scan_shift_catches make scan_shift_catches
step reset_sim make reset_sim
step reset_sim_catches make reset_sim_catches

# the project's own target scripts and flat timing
step targets make targets
step targets_catches make targets_negative

# equivalence of the last netlist of the flow with the RTL
step equivalence_channel make equivalence LEVEL=adj_channel
step equivalence_top make equivalence LEVEL=rhodora_adj

# constraints and taps on the placed layouts
step early_channel signoff_step early_channel signoff/adj_channel.toml --early "$BUILD/adj_channel/placed.def"
step early_top signoff_step early_top signoff/rhodora_adj.toml --early "$BUILD/rhodora_adj/placed.def"

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
