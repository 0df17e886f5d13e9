#!/bin/sh
# usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...] [--expect TEXT]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:?BUILD is not set}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

model=$1
name=$2
shift 2

expect=
source="$here/$model.m"
mkdir -p "$build"
work="$build/$name.m"
cp "$source" "$work"

while [ $# -gt 0 ]; do
  case $1 in
    --expect)
      expect=$2
      shift 2
      ;;
    *=*)
      constant=${1%%=*}
      value=${1#*=}
      if [ "$(grep -c "^  $constant: " "$work")" -ne 1 ]; then
        echo "$name: FAIL, constant $constant not found once in $model.m"
        exit 1
      fi
      sed -i "s/^  $constant: .*;/  $constant: $value;/" "$work"
      shift
      ;;
    *)
      echo "$name: FAIL, argument $1 not understood"
      exit 1
      ;;
  esac
done

rumur --threads "$threads" --output "$build/$name.c" "$work" > "$build/$name.rumur.log" 2>&1 || {
  echo "$name: FAIL, rumur could not translate the model (see $build/$name.rumur.log)"
  exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
  echo "$name: FAIL, the verifier did not compile"
  exit 1
}

log="$build/$name.log"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 1
fi

# the summary line reads "N states, M rules fired in T s."
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $log (exit status $status)"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, exit status $status, see $log"
  grep -m 5 -E "failed|not hit|deadlock|error" "$log" || true
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q -- "$expect" "$log"; then
  echo "$name: fails as expected ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the verifier to report \"$expect\", exit status $status, see $log"
exit 1
