#!/bin/bash
set -euo pipefail

budget=${BUDGET_S:-1800}
mutate=${MUTATE:-0}
mkdir -p "$WORK_DIR" "$(dirname "$REPORT")"
rm -f "$REPORT"

# eqcheck refuses paths through links and inputs beside its working folder
work=$(cd "$WORK_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libraries=$(tclsh <<'EOF'
source flow/asap7.tcl
puts [join [concat [corner_libs SS] [macro_libs]] "\n"]
EOF
)
# hardened partitions are cells of their timing view, compared at their pins
for lib in ${BLOCK_LIBS:-}; do
  libraries="$libraries $(readlink -f "$lib")"
done

# reference from the RTL, without the scan outputs that the RTL ties low
lib_options=()
for lib in $libraries; do
  lib_options+=(--lib "$lib")
done
"${GATESYN:-gatesyn}" ref --top "$LEVEL" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# the netlist without its scan outputs, which become plain wires
awk -v ports=scan_out '
function keep_ports(header,    first, last, count, names, i, name, kept) {
  first = index(header, "(")
  last = index(header, ");")
  count = split(substr(header, first + 1, last - first - 1), names, ",")
  kept = ""
  for (i = 1; i <= count; i++) {
    name = names[i]
    gsub(/[ \t\n]/, "", name)
    if (!(name in dropped)) {
      kept = kept (kept == "" ? "" : ",\n    ") name
    }
  }
  return substr(header, 1, first) kept substr(header, last)
}

BEGIN {
  count = split(ports, list, " ")
  for (i = 1; i <= count; i++) {
    dropped[list[i]] = 1
  }
}

state == 0 && /^[ \t]*module[ \t]/ {
  state = 1
  header = ""
}

state == 1 {
  header = header $0 "\n"
  if (index($0, ");")) {
    printf "%s", keep_ports(header)
    state = 2
  }
  next
}

state == 2 && /^[ \t]*output[ \t]/ {
  name = $0
  sub(/[ \t]*;.*$/, "", name)
  sub(/^.*[] \t]/, "", name)
  if (name in dropped) {
    sub(/output/, "wire")
    removed++
  }
}

state == 2 && /^[ \t]*endmodule/ {
  state = 3
}

{ print }

END {
  if (removed != count) {
    print "removed " removed + 0 " of " count " ports" > "/dev/stderr"
    exit 1
  }
}' "$NETLIST" > "$work/in/net.v"

# a bad input that the check has to catch: the first inverter of the copy becomes a buffer
if [ "$mutate" = 1 ]; then
  awk '!done && /^ *INVx[0-9]+_ASAP7_75t_[A-Z]+ / { print "changed: " $2 > "/dev/stderr"; sub(/INVx[0-9]+/, "BUFx2"); done = 1 }
    { print }
    END { if (!done) { print "no inverter to change" > "/dev/stderr"; exit 1 } }' "$work/in/net.v" > "$work/in/net_changed.v"
  mv "$work/in/net_changed.v" "$work/in/net.v"
fi

# the stages of synthesis guide the proof
cp -al "$STAGES" "$work/in/stages" 2> /dev/null || cp -a "$STAGES" "$work/in/stages"

# every clock port, by name
clocks=$(sed -n 's/^ *input \([A-Za-z0-9_]*clk[0-9]*\);$/\1/p' "$work/in/ref.v" | paste -sd, - | sed 's/,/, /g')
if [ -z "$clocks" ]; then
  echo "no clock ports in the reference" >&2
  exit 1
fi
liberty=$(for lib in $libraries; do printf "'%s', " "$lib"; done)

# Where the reference holds x, synthesis has picked a value for it, so an x of the reference may stand
# for any value.
open_values=$(awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/ { print $1 " " $2 }' "$work/in/findings.txt" | sort -u | paste -sd, - | sed 's/,/, /g')
golden_x=free
if [ -n "$open_values" ]; then
  golden_x=dont_care
fi

# Several clocks need control_rule off, so glitches on clocks and resets are not looked for. The scan
# enable and test mode are held at 0, so the proof covers functional mode alone.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

start=$SECONDS
set +e
(cd "$work" && "${EQCHECK:-eqcheck}" --config job.yaml)
status=$?
set -e
seconds=$((SECONDS - start))
verdict=$(grep -o 'Verdict: [A-Z-]*' "$work/eqcheck.log" | tail -1 || true)

# only exit 0 proves equality; 1 is a difference, and any other code is no answer
if [ "$mutate" = 1 ]; then
  expected=1
else
  expected=0
fi
{
  echo "$LEVEL: $NETLIST against the RTL$([ "$mutate" = 1 ] && echo ", one inverter changed into a buffer")"
  echo "eqcheck exit $status, ${verdict:-no verdict}, $seconds s, threads $THREADS"
  echo "clocks: $clocks"
  echo "held: scan_en 0, test_mode 0; scan outputs left out; partition views: ${BLOCK_LIBS:-none}"
  echo "golden_x: $golden_x${open_values:+ (reference findings: $open_values)}"
} > "$work/summary.txt"
cat "$work/summary.txt"
if [ "$status" -ne "$expected" ]; then
  echo "expected exit $expected" >&2
  exit 1
fi
cp "$work/summary.txt" "$REPORT"
