#!/bin/bash
set -uo pipefail

# four-state from x
options=(sim --top "${SIM_TOP:?}" --seed 1 --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --timescale 1ns/10ps)

# zero-delay netlist: the cell models' specify blocks are off
if [ "${SIM_GATES:-0}" = 1 ]; then
  options+=(-nospecify -notimingchecks)
fi
for define in ${SIM_DEFINES:-}; do
  options+=("+define+$define")
done
for argument in ${SIM_ARGS:-}; do
  options+=("+$argument")
done

mkdir -p "$(dirname "${SIM_LOG:?}")"
start=$(date +%s)
run=(timeout "${SIM_TIMEOUT:-600}" "${POPPY:-poppy}" "${options[@]}" ${SIM_FILES:?})
if [ -x /usr/bin/time ]; then
  run=(/usr/bin/time -f 'peak %M kB' -o "$SIM_LOG.time" "${run[@]}")
fi
"${run[@]}" > "$SIM_LOG" 2>&1
status=$?
peak=$(sed -n 's/^peak \([0-9]*\) kB$/\1/p' "$SIM_LOG.time" 2>/dev/null)
rm -f "$SIM_LOG.time"
if [ $status -eq 124 ]; then
  echo "simulation: stopped after ${SIM_TIMEOUT:-600} s" >> "$SIM_LOG"
fi
echo "simulation: exit $status, run time $(( $(date +%s) - start )) s, peak $(( ${peak:-0} / 1024 )) MB" >> "$SIM_LOG"
exit $status
