include = "signoff/rhodora_adj.limits.toml"
design = "design.json"

# The constraint audit of the routed top times one search from each port, some 5 s each, and cannot
# finish within any practical time-out (run record R6), so the time-outs are doubled only.
patience = 2

# Corners of the partition's timing views. An early run before all three are written can point
# them at one, as in -D typical_view=ss -D fast_view=ss.
[vars]
slow_view = "ss"
typical_view = "tt"
fast_view = "ff"

[files]
synth = "build/rhodora_adj/1_synth.v"
def = "build/rhodora_adj/final.def"
gds = "build/rhodora_adj/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rhodora_adj_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rhodora_adj_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the channel partition, hardened once and placed four times
[[macro]]
name = "adj_channel"
lef = "build/adj_channel/adj_channel.lef"
gds = "build/adj_channel/final.gds"
lib = { slow = "build/adj_channel/adj_channel_$slow_view.lib", typical = "build/adj_channel/adj_channel_$typical_view.lib", fast = "build/adj_channel/adj_channel_$fast_view.lib" }

# Budgets that the specification leaves open. In functional mode the chain ends are timed to their
# domain's clock with a fifth of its period outside, and in shift mode every functional port takes the
# scan budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["lookup_*", "confirm_*", "result_*", "ch*_rx_data*", "ch*_tx_data*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Supply feeds at the bumps, printed by scripts/bump_sources.tcl from the bump array of the top's layout
# settings, and the SRAM power of the specification
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
  ["M9", 35.73, 20.00], ["M9", 35.73, 24.00], ["M9", 35.73, 28.00], ["M9", 35.73, 32.00], ["M9", 35.73, 36.00],
  ["M9", 100.53, 20.00], ["M9", 100.53, 24.00], ["M9", 100.53, 28.00], ["M9", 100.53, 32.00], ["M9", 100.53, 36.00],
  ["M9", 165.33, 20.00], ["M9", 165.33, 24.00], ["M9", 165.33, 28.00], ["M9", 165.33, 32.00], ["M9", 165.33, 36.00],
  ["M9", 230.13, 20.00], ["M9", 230.13, 24.00], ["M9", 230.13, 28.00], ["M9", 230.13, 32.00], ["M9", 230.13, 36.00],
  ["M9", 294.93, 20.00], ["M9", 294.93, 24.00], ["M9", 294.93, 28.00], ["M9", 294.93, 32.00], ["M9", 294.93, 36.00],
  ["M9", 359.73, 20.00], ["M9", 359.73, 24.00], ["M9", 359.73, 28.00], ["M9", 359.73, 32.00], ["M9", 359.73, 36.00],
  ["M9", 424.53, 20.00], ["M9", 424.53, 24.00], ["M9", 424.53, 28.00], ["M9", 424.53, 32.00], ["M9", 424.53, 36.00],
  ["M9", 489.33, 20.00], ["M9", 489.33, 24.00], ["M9", 489.33, 28.00], ["M9", 489.33, 32.00], ["M9", 489.33, 36.00],
  ["M9", 554.13, 20.00], ["M9", 554.13, 24.00], ["M9", 554.13, 28.00], ["M9", 554.13, 32.00], ["M9", 554.13, 36.00],
  ["M9", 618.93, 20.00], ["M9", 618.93, 24.00], ["M9", 618.93, 28.00], ["M9", 618.93, 32.00], ["M9", 618.93, 36.00],
  ["M9", 683.73, 20.00], ["M9", 683.73, 24.00], ["M9", 683.73, 28.00], ["M9", 683.73, 32.00], ["M9", 683.73, 36.00],
  ["M9", 68.13, 55.00], ["M9", 68.13, 59.00], ["M9", 68.13, 63.00], ["M9", 68.13, 67.00], ["M9", 68.13, 71.00],
  ["M9", 132.93, 55.00], ["M9", 132.93, 59.00], ["M9", 132.93, 63.00], ["M9", 132.93, 67.00], ["M9", 132.93, 71.00],
  ["M9", 197.73, 55.00], ["M9", 197.73, 59.00], ["M9", 197.73, 63.00], ["M9", 197.73, 67.00], ["M9", 197.73, 71.00],
  ["M9", 262.53, 55.00], ["M9", 262.53, 59.00], ["M9", 262.53, 63.00], ["M9", 262.53, 67.00], ["M9", 262.53, 71.00],
  ["M9", 327.33, 55.00], ["M9", 327.33, 59.00], ["M9", 327.33, 63.00], ["M9", 327.33, 67.00], ["M9", 327.33, 71.00],
  ["M9", 392.13, 55.00], ["M9", 392.13, 59.00], ["M9", 392.13, 63.00], ["M9", 392.13, 67.00], ["M9", 392.13, 71.00],
  ["M9", 456.93, 55.00], ["M9", 456.93, 59.00], ["M9", 456.93, 63.00], ["M9", 456.93, 67.00], ["M9", 456.93, 71.00],
  ["M9", 521.73, 55.00], ["M9", 521.73, 59.00], ["M9", 521.73, 63.00], ["M9", 521.73, 67.00], ["M9", 521.73, 71.00],
  ["M9", 586.53, 55.00], ["M9", 586.53, 59.00], ["M9", 586.53, 63.00], ["M9", 586.53, 67.00], ["M9", 586.53, 71.00],
  ["M9", 651.33, 55.00], ["M9", 651.33, 59.00], ["M9", 651.33, 63.00], ["M9", 651.33, 67.00], ["M9", 651.33, 71.00],
  ["M9", 35.73, 90.00], ["M9", 35.73, 94.00], ["M9", 35.73, 98.00], ["M9", 35.73, 102.00], ["M9", 35.73, 106.00],
  ["M9", 100.53, 90.00], ["M9", 100.53, 94.00], ["M9", 100.53, 98.00], ["M9", 100.53, 102.00], ["M9", 100.53, 106.00],
  ["M9", 165.33, 90.00], ["M9", 165.33, 94.00], ["M9", 165.33, 98.00], ["M9", 165.33, 102.00], ["M9", 165.33, 106.00],
  ["M9", 230.13, 90.00], ["M9", 230.13, 94.00], ["M9", 230.13, 98.00], ["M9", 230.13, 102.00], ["M9", 230.13, 106.00],
  ["M9", 294.93, 90.00], ["M9", 294.93, 94.00], ["M9", 294.93, 98.00], ["M9", 294.93, 102.00], ["M9", 294.93, 106.00],
  ["M9", 359.73, 90.00], ["M9", 359.73, 94.00], ["M9", 359.73, 98.00], ["M9", 359.73, 102.00], ["M9", 359.73, 106.00],
  ["M9", 424.53, 90.00], ["M9", 424.53, 94.00], ["M9", 424.53, 98.00], ["M9", 424.53, 102.00], ["M9", 424.53, 106.00],
  ["M9", 489.33, 90.00], ["M9", 489.33, 94.00], ["M9", 489.33, 98.00], ["M9", 489.33, 102.00], ["M9", 489.33, 106.00],
  ["M9", 554.13, 90.00], ["M9", 554.13, 94.00], ["M9", 554.13, 98.00], ["M9", 554.13, 102.00], ["M9", 554.13, 106.00],
  ["M9", 618.93, 90.00], ["M9", 618.93, 94.00], ["M9", 618.93, 98.00], ["M9", 618.93, 102.00], ["M9", 618.93, 106.00],
  ["M9", 683.73, 90.00], ["M9", 683.73, 94.00], ["M9", 683.73, 98.00], ["M9", 683.73, 102.00], ["M9", 683.73, 106.00],
  ["M9", 68.13, 125.00], ["M9", 68.13, 129.00], ["M9", 68.13, 133.00], ["M9", 68.13, 137.00], ["M9", 68.13, 141.00],
  ["M9", 132.93, 125.00], ["M9", 132.93, 129.00], ["M9", 132.93, 133.00], ["M9", 132.93, 137.00], ["M9", 132.93, 141.00],
  ["M9", 197.73, 125.00], ["M9", 197.73, 129.00], ["M9", 197.73, 133.00], ["M9", 197.73, 137.00], ["M9", 197.73, 141.00],
  ["M9", 262.53, 125.00], ["M9", 262.53, 129.00], ["M9", 262.53, 133.00], ["M9", 262.53, 137.00], ["M9", 262.53, 141.00],
  ["M9", 327.33, 125.00], ["M9", 327.33, 129.00], ["M9", 327.33, 133.00], ["M9", 327.33, 137.00], ["M9", 327.33, 141.00],
  ["M9", 392.13, 125.00], ["M9", 392.13, 129.00], ["M9", 392.13, 133.00], ["M9", 392.13, 137.00], ["M9", 392.13, 141.00],
  ["M9", 456.93, 125.00], ["M9", 456.93, 129.00], ["M9", 456.93, 133.00], ["M9", 456.93, 137.00], ["M9", 456.93, 141.00],
  ["M9", 521.73, 125.00], ["M9", 521.73, 129.00], ["M9", 521.73, 133.00], ["M9", 521.73, 137.00], ["M9", 521.73, 141.00],
  ["M9", 586.53, 125.00], ["M9", 586.53, 129.00], ["M9", 586.53, 133.00], ["M9", 586.53, 137.00], ["M9", 586.53, 141.00],
  ["M9", 651.33, 125.00], ["M9", 651.33, 129.00], ["M9", 651.33, 133.00], ["M9", 651.33, 137.00], ["M9", 651.33, 141.00],
  ["M9", 35.73, 160.00], ["M9", 35.73, 164.00], ["M9", 35.73, 168.00], ["M9", 35.73, 172.00], ["M9", 35.73, 176.00],
  ["M9", 100.53, 160.00], ["M9", 100.53, 164.00], ["M9", 100.53, 168.00], ["M9", 100.53, 172.00], ["M9", 100.53, 176.00],
  ["M9", 165.33, 160.00], ["M9", 165.33, 164.00], ["M9", 165.33, 168.00], ["M9", 165.33, 172.00], ["M9", 165.33, 176.00],
  ["M9", 230.13, 160.00], ["M9", 230.13, 164.00], ["M9", 230.13, 168.00], ["M9", 230.13, 172.00], ["M9", 230.13, 176.00],
  ["M9", 294.93, 160.00], ["M9", 294.93, 164.00], ["M9", 294.93, 168.00], ["M9", 294.93, 172.00], ["M9", 294.93, 176.00],
  ["M9", 359.73, 160.00], ["M9", 359.73, 164.00], ["M9", 359.73, 168.00], ["M9", 359.73, 172.00], ["M9", 359.73, 176.00],
  ["M9", 424.53, 160.00], ["M9", 424.53, 164.00], ["M9", 424.53, 168.00], ["M9", 424.53, 172.00], ["M9", 424.53, 176.00],
  ["M9", 489.33, 160.00], ["M9", 489.33, 164.00], ["M9", 489.33, 168.00], ["M9", 489.33, 172.00], ["M9", 489.33, 176.00],
  ["M9", 554.13, 160.00], ["M9", 554.13, 164.00], ["M9", 554.13, 168.00], ["M9", 554.13, 172.00], ["M9", 554.13, 176.00],
  ["M9", 618.93, 160.00], ["M9", 618.93, 164.00], ["M9", 618.93, 168.00], ["M9", 618.93, 172.00], ["M9", 618.93, 176.00],
  ["M9", 683.73, 160.00], ["M9", 683.73, 164.00], ["M9", 683.73, 168.00], ["M9", 683.73, 172.00], ["M9", 683.73, 176.00],
  ["M9", 68.13, 195.00], ["M9", 68.13, 199.00], ["M9", 68.13, 203.00], ["M9", 68.13, 207.00], ["M9", 68.13, 211.00],
  ["M9", 132.93, 195.00], ["M9", 132.93, 199.00], ["M9", 132.93, 203.00], ["M9", 132.93, 207.00], ["M9", 132.93, 211.00],
  ["M9", 197.73, 195.00], ["M9", 197.73, 199.00], ["M9", 197.73, 203.00], ["M9", 197.73, 207.00], ["M9", 197.73, 211.00],
  ["M9", 262.53, 195.00], ["M9", 262.53, 199.00], ["M9", 262.53, 203.00], ["M9", 262.53, 207.00], ["M9", 262.53, 211.00],
  ["M9", 327.33, 195.00], ["M9", 327.33, 199.00], ["M9", 327.33, 203.00], ["M9", 327.33, 207.00], ["M9", 327.33, 211.00],
  ["M9", 392.13, 195.00], ["M9", 392.13, 199.00], ["M9", 392.13, 203.00], ["M9", 392.13, 207.00], ["M9", 392.13, 211.00],
  ["M9", 456.93, 195.00], ["M9", 456.93, 199.00], ["M9", 456.93, 203.00], ["M9", 456.93, 207.00], ["M9", 456.93, 211.00],
  ["M9", 521.73, 195.00], ["M9", 521.73, 199.00], ["M9", 521.73, 203.00], ["M9", 521.73, 207.00], ["M9", 521.73, 211.00],
  ["M9", 586.53, 195.00], ["M9", 586.53, 199.00], ["M9", 586.53, 203.00], ["M9", 586.53, 207.00], ["M9", 586.53, 211.00],
  ["M9", 651.33, 195.00], ["M9", 651.33, 199.00], ["M9", 651.33, 203.00], ["M9", 651.33, 207.00], ["M9", 651.33, 211.00],
  ["M9", 35.73, 230.00], ["M9", 35.73, 234.00], ["M9", 35.73, 238.00], ["M9", 35.73, 242.00], ["M9", 35.73, 246.00],
  ["M9", 100.53, 230.00], ["M9", 100.53, 234.00], ["M9", 100.53, 238.00], ["M9", 100.53, 242.00], ["M9", 100.53, 246.00],
  ["M9", 165.33, 230.00], ["M9", 165.33, 234.00], ["M9", 165.33, 238.00], ["M9", 165.33, 242.00], ["M9", 165.33, 246.00],
  ["M9", 230.13, 230.00], ["M9", 230.13, 234.00], ["M9", 230.13, 238.00], ["M9", 230.13, 242.00], ["M9", 230.13, 246.00],
  ["M9", 294.93, 230.00], ["M9", 294.93, 234.00], ["M9", 294.93, 238.00], ["M9", 294.93, 242.00], ["M9", 294.93, 246.00],
  ["M9", 359.73, 230.00], ["M9", 359.73, 234.00], ["M9", 359.73, 238.00], ["M9", 359.73, 242.00], ["M9", 359.73, 246.00],
  ["M9", 424.53, 230.00], ["M9", 424.53, 234.00], ["M9", 424.53, 238.00], ["M9", 424.53, 242.00], ["M9", 424.53, 246.00],
  ["M9", 489.33, 230.00], ["M9", 489.33, 234.00], ["M9", 489.33, 238.00], ["M9", 489.33, 242.00], ["M9", 489.33, 246.00],
  ["M9", 554.13, 230.00], ["M9", 554.13, 234.00], ["M9", 554.13, 238.00], ["M9", 554.13, 242.00], ["M9", 554.13, 246.00],
  ["M9", 618.93, 230.00], ["M9", 618.93, 234.00], ["M9", 618.93, 238.00], ["M9", 618.93, 242.00], ["M9", 618.93, 246.00],
  ["M9", 683.73, 230.00], ["M9", 683.73, 234.00], ["M9", 683.73, 238.00], ["M9", 683.73, 242.00], ["M9", 683.73, 246.00],
  ["M9", 68.13, 265.00], ["M9", 68.13, 269.00], ["M9", 68.13, 273.00], ["M9", 68.13, 277.00], ["M9", 68.13, 281.00],
  ["M9", 132.93, 265.00], ["M9", 132.93, 269.00], ["M9", 132.93, 273.00], ["M9", 132.93, 277.00], ["M9", 132.93, 281.00],
  ["M9", 197.73, 265.00], ["M9", 197.73, 269.00], ["M9", 197.73, 273.00], ["M9", 197.73, 277.00], ["M9", 197.73, 281.00],
  ["M9", 262.53, 265.00], ["M9", 262.53, 269.00], ["M9", 262.53, 273.00], ["M9", 262.53, 277.00], ["M9", 262.53, 281.00],
  ["M9", 327.33, 265.00], ["M9", 327.33, 269.00], ["M9", 327.33, 273.00], ["M9", 327.33, 277.00], ["M9", 327.33, 281.00],
  ["M9", 392.13, 265.00], ["M9", 392.13, 269.00], ["M9", 392.13, 273.00], ["M9", 392.13, 277.00], ["M9", 392.13, 281.00],
  ["M9", 456.93, 265.00], ["M9", 456.93, 269.00], ["M9", 456.93, 273.00], ["M9", 456.93, 277.00], ["M9", 456.93, 281.00],
  ["M9", 521.73, 265.00], ["M9", 521.73, 269.00], ["M9", 521.73, 273.00], ["M9", 521.73, 277.00], ["M9", 521.73, 281.00],
  ["M9", 586.53, 265.00], ["M9", 586.53, 269.00], ["M9", 586.53, 273.00], ["M9", 586.53, 277.00], ["M9", 586.53, 281.00],
  ["M9", 651.33, 265.00], ["M9", 651.33, 269.00], ["M9", 651.33, 273.00], ["M9", 651.33, 277.00], ["M9", 651.33, 281.00],
  ["M9", 35.73, 300.00], ["M9", 35.73, 304.00], ["M9", 35.73, 308.00], ["M9", 35.73, 312.00], ["M9", 35.73, 316.00],
  ["M9", 100.53, 300.00], ["M9", 100.53, 304.00], ["M9", 100.53, 308.00], ["M9", 100.53, 312.00], ["M9", 100.53, 316.00],
  ["M9", 165.33, 300.00], ["M9", 165.33, 304.00], ["M9", 165.33, 308.00], ["M9", 165.33, 312.00], ["M9", 165.33, 316.00],
  ["M9", 230.13, 300.00], ["M9", 230.13, 304.00], ["M9", 230.13, 308.00], ["M9", 230.13, 312.00], ["M9", 230.13, 316.00],
  ["M9", 294.93, 300.00], ["M9", 294.93, 304.00], ["M9", 294.93, 308.00], ["M9", 294.93, 312.00], ["M9", 294.93, 316.00],
  ["M9", 359.73, 300.00], ["M9", 359.73, 304.00], ["M9", 359.73, 308.00], ["M9", 359.73, 312.00], ["M9", 359.73, 316.00],
  ["M9", 424.53, 300.00], ["M9", 424.53, 304.00], ["M9", 424.53, 308.00], ["M9", 424.53, 312.00], ["M9", 424.53, 316.00],
  ["M9", 489.33, 300.00], ["M9", 489.33, 304.00], ["M9", 489.33, 308.00], ["M9", 489.33, 312.00], ["M9", 489.33, 316.00],
  ["M9", 554.13, 300.00], ["M9", 554.13, 304.00], ["M9", 554.13, 308.00], ["M9", 554.13, 312.00], ["M9", 554.13, 316.00],
  ["M9", 618.93, 300.00], ["M9", 618.93, 304.00], ["M9", 618.93, 308.00], ["M9", 618.93, 312.00], ["M9", 618.93, 316.00],
  ["M9", 683.73, 300.00], ["M9", 683.73, 304.00], ["M9", 683.73, 308.00], ["M9", 683.73, 312.00], ["M9", 683.73, 316.00],
]
sources.VSS = [
  ["M9", 70.83, 20.00], ["M9", 70.83, 24.00], ["M9", 70.83, 28.00], ["M9", 70.83, 32.00], ["M9", 70.83, 36.00],
  ["M9", 135.63, 20.00], ["M9", 135.63, 24.00], ["M9", 135.63, 28.00], ["M9", 135.63, 32.00], ["M9", 135.63, 36.00],
  ["M9", 200.43, 20.00], ["M9", 200.43, 24.00], ["M9", 200.43, 28.00], ["M9", 200.43, 32.00], ["M9", 200.43, 36.00],
  ["M9", 265.23, 20.00], ["M9", 265.23, 24.00], ["M9", 265.23, 28.00], ["M9", 265.23, 32.00], ["M9", 265.23, 36.00],
  ["M9", 330.03, 20.00], ["M9", 330.03, 24.00], ["M9", 330.03, 28.00], ["M9", 330.03, 32.00], ["M9", 330.03, 36.00],
  ["M9", 394.83, 20.00], ["M9", 394.83, 24.00], ["M9", 394.83, 28.00], ["M9", 394.83, 32.00], ["M9", 394.83, 36.00],
  ["M9", 459.63, 20.00], ["M9", 459.63, 24.00], ["M9", 459.63, 28.00], ["M9", 459.63, 32.00], ["M9", 459.63, 36.00],
  ["M9", 524.43, 20.00], ["M9", 524.43, 24.00], ["M9", 524.43, 28.00], ["M9", 524.43, 32.00], ["M9", 524.43, 36.00],
  ["M9", 589.23, 20.00], ["M9", 589.23, 24.00], ["M9", 589.23, 28.00], ["M9", 589.23, 32.00], ["M9", 589.23, 36.00],
  ["M9", 654.03, 20.00], ["M9", 654.03, 24.00], ["M9", 654.03, 28.00], ["M9", 654.03, 32.00], ["M9", 654.03, 36.00],
  ["M9", 38.43, 55.00], ["M9", 38.43, 59.00], ["M9", 38.43, 63.00], ["M9", 38.43, 67.00], ["M9", 38.43, 71.00],
  ["M9", 103.23, 55.00], ["M9", 103.23, 59.00], ["M9", 103.23, 63.00], ["M9", 103.23, 67.00], ["M9", 103.23, 71.00],
  ["M9", 168.03, 55.00], ["M9", 168.03, 59.00], ["M9", 168.03, 63.00], ["M9", 168.03, 67.00], ["M9", 168.03, 71.00],
  ["M9", 232.83, 55.00], ["M9", 232.83, 59.00], ["M9", 232.83, 63.00], ["M9", 232.83, 67.00], ["M9", 232.83, 71.00],
  ["M9", 297.63, 55.00], ["M9", 297.63, 59.00], ["M9", 297.63, 63.00], ["M9", 297.63, 67.00], ["M9", 297.63, 71.00],
  ["M9", 362.43, 55.00], ["M9", 362.43, 59.00], ["M9", 362.43, 63.00], ["M9", 362.43, 67.00], ["M9", 362.43, 71.00],
  ["M9", 427.23, 55.00], ["M9", 427.23, 59.00], ["M9", 427.23, 63.00], ["M9", 427.23, 67.00], ["M9", 427.23, 71.00],
  ["M9", 492.03, 55.00], ["M9", 492.03, 59.00], ["M9", 492.03, 63.00], ["M9", 492.03, 67.00], ["M9", 492.03, 71.00],
  ["M9", 556.83, 55.00], ["M9", 556.83, 59.00], ["M9", 556.83, 63.00], ["M9", 556.83, 67.00], ["M9", 556.83, 71.00],
  ["M9", 621.63, 55.00], ["M9", 621.63, 59.00], ["M9", 621.63, 63.00], ["M9", 621.63, 67.00], ["M9", 621.63, 71.00],
  ["M9", 686.43, 55.00], ["M9", 686.43, 59.00], ["M9", 686.43, 63.00], ["M9", 686.43, 67.00], ["M9", 686.43, 71.00],
  ["M9", 70.83, 90.00], ["M9", 70.83, 94.00], ["M9", 70.83, 98.00], ["M9", 70.83, 102.00], ["M9", 70.83, 106.00],
  ["M9", 135.63, 90.00], ["M9", 135.63, 94.00], ["M9", 135.63, 98.00], ["M9", 135.63, 102.00], ["M9", 135.63, 106.00],
  ["M9", 200.43, 90.00], ["M9", 200.43, 94.00], ["M9", 200.43, 98.00], ["M9", 200.43, 102.00], ["M9", 200.43, 106.00],
  ["M9", 265.23, 90.00], ["M9", 265.23, 94.00], ["M9", 265.23, 98.00], ["M9", 265.23, 102.00], ["M9", 265.23, 106.00],
  ["M9", 330.03, 90.00], ["M9", 330.03, 94.00], ["M9", 330.03, 98.00], ["M9", 330.03, 102.00], ["M9", 330.03, 106.00],
  ["M9", 394.83, 90.00], ["M9", 394.83, 94.00], ["M9", 394.83, 98.00], ["M9", 394.83, 102.00], ["M9", 394.83, 106.00],
  ["M9", 459.63, 90.00], ["M9", 459.63, 94.00], ["M9", 459.63, 98.00], ["M9", 459.63, 102.00], ["M9", 459.63, 106.00],
  ["M9", 524.43, 90.00], ["M9", 524.43, 94.00], ["M9", 524.43, 98.00], ["M9", 524.43, 102.00], ["M9", 524.43, 106.00],
  ["M9", 589.23, 90.00], ["M9", 589.23, 94.00], ["M9", 589.23, 98.00], ["M9", 589.23, 102.00], ["M9", 589.23, 106.00],
  ["M9", 654.03, 90.00], ["M9", 654.03, 94.00], ["M9", 654.03, 98.00], ["M9", 654.03, 102.00], ["M9", 654.03, 106.00],
  ["M9", 38.43, 125.00], ["M9", 38.43, 129.00], ["M9", 38.43, 133.00], ["M9", 38.43, 137.00], ["M9", 38.43, 141.00],
  ["M9", 103.23, 125.00], ["M9", 103.23, 129.00], ["M9", 103.23, 133.00], ["M9", 103.23, 137.00], ["M9", 103.23, 141.00],
  ["M9", 168.03, 125.00], ["M9", 168.03, 129.00], ["M9", 168.03, 133.00], ["M9", 168.03, 137.00], ["M9", 168.03, 141.00],
  ["M9", 232.83, 125.00], ["M9", 232.83, 129.00], ["M9", 232.83, 133.00], ["M9", 232.83, 137.00], ["M9", 232.83, 141.00],
  ["M9", 297.63, 125.00], ["M9", 297.63, 129.00], ["M9", 297.63, 133.00], ["M9", 297.63, 137.00], ["M9", 297.63, 141.00],
  ["M9", 362.43, 125.00], ["M9", 362.43, 129.00], ["M9", 362.43, 133.00], ["M9", 362.43, 137.00], ["M9", 362.43, 141.00],
  ["M9", 427.23, 125.00], ["M9", 427.23, 129.00], ["M9", 427.23, 133.00], ["M9", 427.23, 137.00], ["M9", 427.23, 141.00],
  ["M9", 492.03, 125.00], ["M9", 492.03, 129.00], ["M9", 492.03, 133.00], ["M9", 492.03, 137.00], ["M9", 492.03, 141.00],
  ["M9", 556.83, 125.00], ["M9", 556.83, 129.00], ["M9", 556.83, 133.00], ["M9", 556.83, 137.00], ["M9", 556.83, 141.00],
  ["M9", 621.63, 125.00], ["M9", 621.63, 129.00], ["M9", 621.63, 133.00], ["M9", 621.63, 137.00], ["M9", 621.63, 141.00],
  ["M9", 686.43, 125.00], ["M9", 686.43, 129.00], ["M9", 686.43, 133.00], ["M9", 686.43, 137.00], ["M9", 686.43, 141.00],
  ["M9", 70.83, 160.00], ["M9", 70.83, 164.00], ["M9", 70.83, 168.00], ["M9", 70.83, 172.00], ["M9", 70.83, 176.00],
  ["M9", 135.63, 160.00], ["M9", 135.63, 164.00], ["M9", 135.63, 168.00], ["M9", 135.63, 172.00], ["M9", 135.63, 176.00],
  ["M9", 200.43, 160.00], ["M9", 200.43, 164.00], ["M9", 200.43, 168.00], ["M9", 200.43, 172.00], ["M9", 200.43, 176.00],
  ["M9", 265.23, 160.00], ["M9", 265.23, 164.00], ["M9", 265.23, 168.00], ["M9", 265.23, 172.00], ["M9", 265.23, 176.00],
  ["M9", 330.03, 160.00], ["M9", 330.03, 164.00], ["M9", 330.03, 168.00], ["M9", 330.03, 172.00], ["M9", 330.03, 176.00],
  ["M9", 394.83, 160.00], ["M9", 394.83, 164.00], ["M9", 394.83, 168.00], ["M9", 394.83, 172.00], ["M9", 394.83, 176.00],
  ["M9", 459.63, 160.00], ["M9", 459.63, 164.00], ["M9", 459.63, 168.00], ["M9", 459.63, 172.00], ["M9", 459.63, 176.00],
  ["M9", 524.43, 160.00], ["M9", 524.43, 164.00], ["M9", 524.43, 168.00], ["M9", 524.43, 172.00], ["M9", 524.43, 176.00],
  ["M9", 589.23, 160.00], ["M9", 589.23, 164.00], ["M9", 589.23, 168.00], ["M9", 589.23, 172.00], ["M9", 589.23, 176.00],
  ["M9", 654.03, 160.00], ["M9", 654.03, 164.00], ["M9", 654.03, 168.00], ["M9", 654.03, 172.00], ["M9", 654.03, 176.00],
  ["M9", 38.43, 195.00], ["M9", 38.43, 199.00], ["M9", 38.43, 203.00], ["M9", 38.43, 207.00], ["M9", 38.43, 211.00],
  ["M9", 103.23, 195.00], ["M9", 103.23, 199.00], ["M9", 103.23, 203.00], ["M9", 103.23, 207.00], ["M9", 103.23, 211.00],
  ["M9", 168.03, 195.00], ["M9", 168.03, 199.00], ["M9", 168.03, 203.00], ["M9", 168.03, 207.00], ["M9", 168.03, 211.00],
  ["M9", 232.83, 195.00], ["M9", 232.83, 199.00], ["M9", 232.83, 203.00], ["M9", 232.83, 207.00], ["M9", 232.83, 211.00],
  ["M9", 297.63, 195.00], ["M9", 297.63, 199.00], ["M9", 297.63, 203.00], ["M9", 297.63, 207.00], ["M9", 297.63, 211.00],
  ["M9", 362.43, 195.00], ["M9", 362.43, 199.00], ["M9", 362.43, 203.00], ["M9", 362.43, 207.00], ["M9", 362.43, 211.00],
  ["M9", 427.23, 195.00], ["M9", 427.23, 199.00], ["M9", 427.23, 203.00], ["M9", 427.23, 207.00], ["M9", 427.23, 211.00],
  ["M9", 492.03, 195.00], ["M9", 492.03, 199.00], ["M9", 492.03, 203.00], ["M9", 492.03, 207.00], ["M9", 492.03, 211.00],
  ["M9", 556.83, 195.00], ["M9", 556.83, 199.00], ["M9", 556.83, 203.00], ["M9", 556.83, 207.00], ["M9", 556.83, 211.00],
  ["M9", 621.63, 195.00], ["M9", 621.63, 199.00], ["M9", 621.63, 203.00], ["M9", 621.63, 207.00], ["M9", 621.63, 211.00],
  ["M9", 686.43, 195.00], ["M9", 686.43, 199.00], ["M9", 686.43, 203.00], ["M9", 686.43, 207.00], ["M9", 686.43, 211.00],
  ["M9", 70.83, 230.00], ["M9", 70.83, 234.00], ["M9", 70.83, 238.00], ["M9", 70.83, 242.00], ["M9", 70.83, 246.00],
  ["M9", 135.63, 230.00], ["M9", 135.63, 234.00], ["M9", 135.63, 238.00], ["M9", 135.63, 242.00], ["M9", 135.63, 246.00],
  ["M9", 200.43, 230.00], ["M9", 200.43, 234.00], ["M9", 200.43, 238.00], ["M9", 200.43, 242.00], ["M9", 200.43, 246.00],
  ["M9", 265.23, 230.00], ["M9", 265.23, 234.00], ["M9", 265.23, 238.00], ["M9", 265.23, 242.00], ["M9", 265.23, 246.00],
  ["M9", 330.03, 230.00], ["M9", 330.03, 234.00], ["M9", 330.03, 238.00], ["M9", 330.03, 242.00], ["M9", 330.03, 246.00],
  ["M9", 394.83, 230.00], ["M9", 394.83, 234.00], ["M9", 394.83, 238.00], ["M9", 394.83, 242.00], ["M9", 394.83, 246.00],
  ["M9", 459.63, 230.00], ["M9", 459.63, 234.00], ["M9", 459.63, 238.00], ["M9", 459.63, 242.00], ["M9", 459.63, 246.00],
  ["M9", 524.43, 230.00], ["M9", 524.43, 234.00], ["M9", 524.43, 238.00], ["M9", 524.43, 242.00], ["M9", 524.43, 246.00],
  ["M9", 589.23, 230.00], ["M9", 589.23, 234.00], ["M9", 589.23, 238.00], ["M9", 589.23, 242.00], ["M9", 589.23, 246.00],
  ["M9", 654.03, 230.00], ["M9", 654.03, 234.00], ["M9", 654.03, 238.00], ["M9", 654.03, 242.00], ["M9", 654.03, 246.00],
  ["M9", 38.43, 265.00], ["M9", 38.43, 269.00], ["M9", 38.43, 273.00], ["M9", 38.43, 277.00], ["M9", 38.43, 281.00],
  ["M9", 103.23, 265.00], ["M9", 103.23, 269.00], ["M9", 103.23, 273.00], ["M9", 103.23, 277.00], ["M9", 103.23, 281.00],
  ["M9", 168.03, 265.00], ["M9", 168.03, 269.00], ["M9", 168.03, 273.00], ["M9", 168.03, 277.00], ["M9", 168.03, 281.00],
  ["M9", 232.83, 265.00], ["M9", 232.83, 269.00], ["M9", 232.83, 273.00], ["M9", 232.83, 277.00], ["M9", 232.83, 281.00],
  ["M9", 297.63, 265.00], ["M9", 297.63, 269.00], ["M9", 297.63, 273.00], ["M9", 297.63, 277.00], ["M9", 297.63, 281.00],
  ["M9", 362.43, 265.00], ["M9", 362.43, 269.00], ["M9", 362.43, 273.00], ["M9", 362.43, 277.00], ["M9", 362.43, 281.00],
  ["M9", 427.23, 265.00], ["M9", 427.23, 269.00], ["M9", 427.23, 273.00], ["M9", 427.23, 277.00], ["M9", 427.23, 281.00],
  ["M9", 492.03, 265.00], ["M9", 492.03, 269.00], ["M9", 492.03, 273.00], ["M9", 492.03, 277.00], ["M9", 492.03, 281.00],
  ["M9", 556.83, 265.00], ["M9", 556.83, 269.00], ["M9", 556.83, 273.00], ["M9", 556.83, 277.00], ["M9", 556.83, 281.00],
  ["M9", 621.63, 265.00], ["M9", 621.63, 269.00], ["M9", 621.63, 273.00], ["M9", 621.63, 277.00], ["M9", 621.63, 281.00],
  ["M9", 686.43, 265.00], ["M9", 686.43, 269.00], ["M9", 686.43, 273.00], ["M9", 686.43, 277.00], ["M9", 686.43, 281.00],
  ["M9", 70.83, 300.00], ["M9", 70.83, 304.00], ["M9", 70.83, 308.00], ["M9", 70.83, 312.00], ["M9", 70.83, 316.00],
  ["M9", 135.63, 300.00], ["M9", 135.63, 304.00], ["M9", 135.63, 308.00], ["M9", 135.63, 312.00], ["M9", 135.63, 316.00],
  ["M9", 200.43, 300.00], ["M9", 200.43, 304.00], ["M9", 200.43, 308.00], ["M9", 200.43, 312.00], ["M9", 200.43, 316.00],
  ["M9", 265.23, 300.00], ["M9", 265.23, 304.00], ["M9", 265.23, 308.00], ["M9", 265.23, 312.00], ["M9", 265.23, 316.00],
  ["M9", 330.03, 300.00], ["M9", 330.03, 304.00], ["M9", 330.03, 308.00], ["M9", 330.03, 312.00], ["M9", 330.03, 316.00],
  ["M9", 394.83, 300.00], ["M9", 394.83, 304.00], ["M9", 394.83, 308.00], ["M9", 394.83, 312.00], ["M9", 394.83, 316.00],
  ["M9", 459.63, 300.00], ["M9", 459.63, 304.00], ["M9", 459.63, 308.00], ["M9", 459.63, 312.00], ["M9", 459.63, 316.00],
  ["M9", 524.43, 300.00], ["M9", 524.43, 304.00], ["M9", 524.43, 308.00], ["M9", 524.43, 312.00], ["M9", 524.43, 316.00],
  ["M9", 589.23, 300.00], ["M9", 589.23, 304.00], ["M9", 589.23, 308.00], ["M9", 589.23, 312.00], ["M9", 589.23, 316.00],
  ["M9", 654.03, 300.00], ["M9", 654.03, 304.00], ["M9", 654.03, 308.00], ["M9", 654.03, 312.00], ["M9", 654.03, 316.00],
]

# crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch*_rx_rst_n*", "ch*_tx_rst_n"]
to = ["u_channel*"]
reason = "resets passed straight to the partitions, whose own sign-off checks their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through the top's own reset synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties the top's own chain outputs low"
