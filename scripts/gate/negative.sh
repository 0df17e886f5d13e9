#!/bin/bash
# GATE is the gate's command, OUT the folder for the planted copies and logs, BUILD_DIR the routed level
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/gate
PYTHON=${PYTHON:-python3}
mkdir -p "$OUT"
caught=0
missed=0

# $1 case, $2 inputs of the gate; the rest are the starts of lines that its output must hold
run_case() {
  local name=$1 inputs=$2
  shift 2
  mkdir -p "$OUT/$name"
  env GATE_INPUTS="$inputs" GATE_WORK_DIR="$OUT/$name" $GATE > "$OUT/$name.log" 2>&1
  local status=$?
  local lost=()
  [ $status -eq 1 ] || lost+=("exit status 1, not $status")
  for start in "$@"; do
    awk -v start="$start" 'index($0, start) == 1 { found = 1 } END { exit !found }' "$OUT/$name.log" || lost+=("$start")
  done
  if [ ${#lost[@]} -eq 0 ]; then
    caught=$((caught + 1))
    echo "pass  $name"
  else
    missed=$((missed + 1))
    echo "FAIL  $name, missing from $OUT/$name.log:"
    printf '      %s\n' "${lost[@]}"
  fi
}

not_planted() {
  echo "FAIL  $1: the fault could not be planted"
  missed=$((missed + 1))
}

# layout faults
if net=$($PYTHON scripts/gate/plant_faults.py unrouted "$BUILD_DIR/final.def" "$OUT/unrouted.def"); then
  run_case unrouted_net "def=$OUT/unrouted.def pending=/dev/null" \
    "FAIL  unrouted nets of two or more pins: 1," "      $net" "FAIL  opens by metal: 1"
else
  not_planted unrouted_net
fi

if cell=$($PYTHON scripts/gate/plant_faults.py supply "$BUILD_DIR/final.def" "$OUT/supply.def"); then
  run_case supply_pin "def=$OUT/supply.def pending=/dev/null" \
    "FAIL  supply pins off their supply net: 1 of" "      $cell/VDD"
else
  not_planted supply_pin
fi

if $PYTHON scripts/gate/plant_faults.py macro "$BUILD_DIR/final.def" "$OUT/macro.def" "$MACRO_LEF" > /dev/null; then
  run_case macros "def=$OUT/macro.def pending=/dev/null" \
    "FAIL  macros not fixed: 1" "      gate_loose_macro" \
    "FAIL  macros outside the core: 1" \
    "FAIL  overlapping macros: 1" "      gate_fixed_macro and gate_loose_macro"
else
  not_planted macros
fi

# a check that has no means to run fails
GATE_OPEN_CHECK= run_case no_open_check "pending=/dev/null" \
  "FAIL  opens could not run: no check of opens is set"

# constraint faults: a port that does not exist, and an output left without its delay
sdc=constraints/${LEVEL}_func.sdc
cat "$sdc" $cases/missing_port.sdc > "$OUT/missing_port.sdc"
run_case missing_port "func_sdc=$OUT/missing_port.sdc pending=/dev/null" \
  "FAIL  functional constraints: 1 objects not found" "      port req_spare"

# cfg_done's row of the port budget table is its only output delay
sed '/^ *cfg_done  *out /d' "$sdc" > "$OUT/unconstrained.sdc"
if ! cmp -s "$sdc" "$OUT/unconstrained.sdc"; then
  run_case unconstrained_output "func_sdc=$OUT/unconstrained.sdc pending=/dev/null" \
    "FAIL  unconstrained endpoints, functional mode:" "      cfg_done"
else
  not_planted unconstrained_output
fi

# Report faults run without a layout, which the gate then reports as missing.
run_case router_violations "def=$OUT/none.def route_detail=$cases/route_detail.txt route_drc=$cases/route_drc.rpt pending=/dev/null" \
  "FAIL  reading the layout could not run" \
  "FAIL  router violations: 0 left by the detailed route, 2 in route_drc.rpt" "      Short 1" "      Metal Spacing 1"

run_case slack "def=$OUT/none.def final_ss=$cases/final_ss.txt final_ff=$OUT/none.txt pending=/dev/null" \
  "FAIL  SS setup slack: worst -12.5 ps, total -80.4 ps, 9 failing endpoints" \
  "FAIL  final_ss: 1 unparsed lines in the slack table" \
  "FAIL  ff slack could not run: no final_ff file"

# a pending row turns the planted slack miss into an open item, which is still printed
run_case pending_slack "def=$OUT/none.def final_ss=$cases/final_ss.txt pending=$cases/pending" \
  "open  SS setup slack: worst -12.5 ps"
if grep -q '^FAIL  SS setup slack' "$OUT/pending_slack.log"; then
  echo "FAIL  pending_slack: the listed slack miss still fails"
  missed=$((missed + 1))
fi

# the planted layouts are as large as the routed one
rm -f "$OUT"/*.def

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
