#!/bin/sh
# Builds the testbench of the partition with 40 entries and runs its place test at seed 1 and its rate
# test at seeds 1 to 3 against the two interval bounds, then once each on a bad input that the test must
# reject. Fails when the build or any run fails, or when a run ends without a verdict. Run from the
# project root.
set -e
build=${1:?build folder}
interval_bound=${2:?bound of the response interval}
turn_bound=${3:?bound of the response interval over whole turns}

# Verilator can keep an old model when a source changes within the same second, so every build starts afresh.
rm -rf "$build/model"
mkdir -p "$build/model"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$build/model" --prefix Vbench --top-module adj_channel_tb -o bench \
  -Itb -Irtl/common -Irtl/channel -f tb/adj_channel_tb.f > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

run() {
  log=$build/$1.log
  shift
  timeout 900 "$build/model/bench" +interval_bound="$interval_bound" +turn_bound="$turn_bound" "$@" > "$log" 2>&1 || true
}

failed=0
for run in places:1 rate:1 rate:2 rate:3; do
  test=${run%:*}
  seed=${run#*:}
  run "${test}_seed$seed" +test="$test" +seed="$seed"
  if grep -q '^BENCH PASS' "$log"; then
    echo "pass  $test seed $seed"
  else
    echo "FAIL  $test seed $seed"
    failed=$((failed + 1))
  fi
  grep '^places:\|^rate:\|^hold:\|^turn:\|^BENCH FAIL' "$log" | sed 's/^/      /' || true
done

# a bench that returns a place for every join record, and a far end that answers two cycles later
run places_returned +test=places +seed=1 +return_places
if grep -q '^BENCH FAIL .* keys taken, against 48 places' "$log"; then
  echo "pass  places rejects returned places"
else
  echo "FAIL  places took returned places without a failure"
  failed=$((failed + 1))
fi
run rate_slow +test=rate +seed=1 +far_delay_ps=1418
if grep -q '^BENCH FAIL response interval over whole turns .* above the bound' "$log"; then
  echo "pass  rate rejects a far end two cycles slower"
else
  echo "FAIL  rate passed a far end two cycles slower"
  failed=$((failed + 1))
fi
grep '^places:\|^rate:\|^BENCH FAIL' "$build/places_returned.log" "$build/rate_slow.log" | sed "s#^$build/##; s/^/      /" || true
[ $failed -eq 0 ]
