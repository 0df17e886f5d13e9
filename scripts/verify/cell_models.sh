#!/bin/bash
# Writes one Verilog file of the ASAP7 cell models for netlist simulation, outside the tree.
set -euo pipefail

output=$1
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  sources+=("$model_dir/asap7sc7p5t_$group.v")
done

# The platform models the RVT cells only, so the LVT and SLVT cells are copies under their own names.
# Each model file repeats the same primitives, and only the first definition of each is kept.
# Flop and latch outputs get 10 ps of delay. Without timing every clock buffer, mux and clock gate is a
# zero-delay step, and a flop behind a deeper clock path would otherwise take the new value of its
# neighbour in the same edge. Clock gates keep zero delay for the same reason.
mkdir -p "$(dirname "$output")"
for flavour in R L SL; do
  for source in "${sources[@]}"; do
    awk -v flavour="$flavour" '{ print flavour "\t" FILENAME "\t" $0 }' "$source"
  done
done | awk -F '\t' '
  {
    line = $0
    sub(/^[^\t]*\t[^\t]*\t/, "", line)
  }
  line ~ /^primitive/ {
    name = line
    sub(/^primitive[ \t]+/, "", name)
    sub(/[ \t(].*$/, "", name)
    skip = (name in seen)
    seen[name] = 1
  }
  {
    if (line ~ /^module/ && $1 != "R") {
      sub(/_ASAP7_75t_R[ \t]*\(/, "_ASAP7_75t_" $1 " (", line)
    }
    if ($2 ~ /_SEQ_/ && line ~ /^[ \t]*buf \(QN?, int_fwire_IQN?\);/) {
      sub(/buf \(/, "buf #(0.01) (", line)
      delayed++
    }
    if (!skip) {
      print line
    }
  }
  line ~ /^endprimitive/ { skip = 0 }
  END { print "// delayed outputs " delayed }
' > "$output.new"

# every RVT cell has its two copies, and every flop and latch its delay
rvt=$(grep -c '^module .*_ASAP7_75t_R ' "$output.new")
copies=$(grep -c '^module .*_ASAP7_75t_S\?L ' "$output.new")
storage=$(grep -c '^module \(DFF\|SDF\|DHL\|DLL\)' "$output.new")
delayed=$(sed -n 's|^// delayed outputs \([0-9]*\)$|\1|p' "$output.new")
if [ "$rvt" -eq 0 ] || [ "$copies" -ne $((2 * rvt)) ] || [ "$storage" -eq 0 ] || [ "${delayed:-0}" -ne "$storage" ]; then
  echo "cell models: $rvt RVT cells, $copies copies, $storage flops and latches, ${delayed:-0} delayed outputs in $output.new" >&2
  exit 1
fi
mv "$output.new" "$output"
echo "cell models: $rvt cells in three flavours, $storage flops and latches with output delay, in $output"
