#!/bin/bash
# runs every CI check in order, keeps going after a failure, and ends with the counts
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants}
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

# layout at full size, as far as each level goes
step flow make place abstracts
step floorplan_check make floorplan_check
step floorplan_check_catches make floorplan_check_negative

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
