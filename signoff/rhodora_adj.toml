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
  ["M9", 33.08, 20.00], ["M9", 33.08, 24.00], ["M9", 33.08, 28.00], ["M9", 33.08, 32.00], ["M9", 33.08, 36.00],
  ["M9", 97.88, 20.00], ["M9", 97.88, 24.00], ["M9", 97.88, 28.00], ["M9", 97.88, 32.00], ["M9", 97.88, 36.00],
  ["M9", 162.68, 20.00], ["M9", 162.68, 24.00], ["M9", 162.68, 28.00], ["M9", 162.68, 32.00], ["M9", 162.68, 36.00],
  ["M9", 227.48, 20.00], ["M9", 227.48, 24.00], ["M9", 227.48, 28.00], ["M9", 227.48, 32.00], ["M9", 227.48, 36.00],
  ["M9", 292.28, 20.00], ["M9", 292.28, 24.00], ["M9", 292.28, 28.00], ["M9", 292.28, 32.00], ["M9", 292.28, 36.00],
  ["M9", 357.08, 20.00], ["M9", 357.08, 24.00], ["M9", 357.08, 28.00], ["M9", 357.08, 32.00], ["M9", 357.08, 36.00],
  ["M9", 421.88, 20.00], ["M9", 421.88, 24.00], ["M9", 421.88, 28.00], ["M9", 421.88, 32.00], ["M9", 421.88, 36.00],
  ["M9", 486.68, 20.00], ["M9", 486.68, 24.00], ["M9", 486.68, 28.00], ["M9", 486.68, 32.00], ["M9", 486.68, 36.00],
  ["M9", 551.48, 20.00], ["M9", 551.48, 24.00], ["M9", 551.48, 28.00], ["M9", 551.48, 32.00], ["M9", 551.48, 36.00],
  ["M9", 616.28, 20.00], ["M9", 616.28, 24.00], ["M9", 616.28, 28.00], ["M9", 616.28, 32.00], ["M9", 616.28, 36.00],
  ["M9", 681.08, 20.00], ["M9", 681.08, 24.00], ["M9", 681.08, 28.00], ["M9", 681.08, 32.00], ["M9", 681.08, 36.00],
  ["M9", 65.48, 55.00], ["M9", 65.48, 59.00], ["M9", 65.48, 63.00], ["M9", 65.48, 67.00], ["M9", 65.48, 71.00],
  ["M9", 130.28, 55.00], ["M9", 130.28, 59.00], ["M9", 130.28, 63.00], ["M9", 130.28, 67.00], ["M9", 130.28, 71.00],
  ["M9", 195.08, 55.00], ["M9", 195.08, 59.00], ["M9", 195.08, 63.00], ["M9", 195.08, 67.00], ["M9", 195.08, 71.00],
  ["M9", 259.88, 55.00], ["M9", 259.88, 59.00], ["M9", 259.88, 63.00], ["M9", 259.88, 67.00], ["M9", 259.88, 71.00],
  ["M9", 324.68, 55.00], ["M9", 324.68, 59.00], ["M9", 324.68, 63.00], ["M9", 324.68, 67.00], ["M9", 324.68, 71.00],
  ["M9", 389.48, 55.00], ["M9", 389.48, 59.00], ["M9", 389.48, 63.00], ["M9", 389.48, 67.00], ["M9", 389.48, 71.00],
  ["M9", 454.28, 55.00], ["M9", 454.28, 59.00], ["M9", 454.28, 63.00], ["M9", 454.28, 67.00], ["M9", 454.28, 71.00],
  ["M9", 519.08, 55.00], ["M9", 519.08, 59.00], ["M9", 519.08, 63.00], ["M9", 519.08, 67.00], ["M9", 519.08, 71.00],
  ["M9", 583.88, 55.00], ["M9", 583.88, 59.00], ["M9", 583.88, 63.00], ["M9", 583.88, 67.00], ["M9", 583.88, 71.00],
  ["M9", 648.68, 55.00], ["M9", 648.68, 59.00], ["M9", 648.68, 63.00], ["M9", 648.68, 67.00], ["M9", 648.68, 71.00],
  ["M9", 33.08, 90.00], ["M9", 33.08, 94.00], ["M9", 33.08, 98.00], ["M9", 33.08, 102.00], ["M9", 33.08, 106.00],
  ["M9", 97.88, 90.00], ["M9", 97.88, 94.00], ["M9", 97.88, 98.00], ["M9", 97.88, 102.00], ["M9", 97.88, 106.00],
  ["M9", 162.68, 90.00], ["M9", 162.68, 94.00], ["M9", 162.68, 98.00], ["M9", 162.68, 102.00], ["M9", 162.68, 106.00],
  ["M9", 227.48, 90.00], ["M9", 227.48, 94.00], ["M9", 227.48, 98.00], ["M9", 227.48, 102.00], ["M9", 227.48, 106.00],
  ["M9", 292.28, 90.00], ["M9", 292.28, 94.00], ["M9", 292.28, 98.00], ["M9", 292.28, 102.00], ["M9", 292.28, 106.00],
  ["M9", 357.08, 90.00], ["M9", 357.08, 94.00], ["M9", 357.08, 98.00], ["M9", 357.08, 102.00], ["M9", 357.08, 106.00],
  ["M9", 421.88, 90.00], ["M9", 421.88, 94.00], ["M9", 421.88, 98.00], ["M9", 421.88, 102.00], ["M9", 421.88, 106.00],
  ["M9", 486.68, 90.00], ["M9", 486.68, 94.00], ["M9", 486.68, 98.00], ["M9", 486.68, 102.00], ["M9", 486.68, 106.00],
  ["M9", 551.48, 90.00], ["M9", 551.48, 94.00], ["M9", 551.48, 98.00], ["M9", 551.48, 102.00], ["M9", 551.48, 106.00],
  ["M9", 616.28, 90.00], ["M9", 616.28, 94.00], ["M9", 616.28, 98.00], ["M9", 616.28, 102.00], ["M9", 616.28, 106.00],
  ["M9", 681.08, 90.00], ["M9", 681.08, 94.00], ["M9", 681.08, 98.00], ["M9", 681.08, 102.00], ["M9", 681.08, 106.00],
  ["M9", 65.48, 125.00], ["M9", 65.48, 129.00], ["M9", 65.48, 133.00], ["M9", 65.48, 137.00], ["M9", 65.48, 141.00],
  ["M9", 130.28, 125.00], ["M9", 130.28, 129.00], ["M9", 130.28, 133.00], ["M9", 130.28, 137.00], ["M9", 130.28, 141.00],
  ["M9", 195.08, 125.00], ["M9", 195.08, 129.00], ["M9", 195.08, 133.00], ["M9", 195.08, 137.00], ["M9", 195.08, 141.00],
  ["M9", 259.88, 125.00], ["M9", 259.88, 129.00], ["M9", 259.88, 133.00], ["M9", 259.88, 137.00], ["M9", 259.88, 141.00],
  ["M9", 324.68, 125.00], ["M9", 324.68, 129.00], ["M9", 324.68, 133.00], ["M9", 324.68, 137.00], ["M9", 324.68, 141.00],
  ["M9", 389.48, 125.00], ["M9", 389.48, 129.00], ["M9", 389.48, 133.00], ["M9", 389.48, 137.00], ["M9", 389.48, 141.00],
  ["M9", 454.28, 125.00], ["M9", 454.28, 129.00], ["M9", 454.28, 133.00], ["M9", 454.28, 137.00], ["M9", 454.28, 141.00],
  ["M9", 519.08, 125.00], ["M9", 519.08, 129.00], ["M9", 519.08, 133.00], ["M9", 519.08, 137.00], ["M9", 519.08, 141.00],
  ["M9", 583.88, 125.00], ["M9", 583.88, 129.00], ["M9", 583.88, 133.00], ["M9", 583.88, 137.00], ["M9", 583.88, 141.00],
  ["M9", 648.68, 125.00], ["M9", 648.68, 129.00], ["M9", 648.68, 133.00], ["M9", 648.68, 137.00], ["M9", 648.68, 141.00],
  ["M9", 33.08, 160.00], ["M9", 33.08, 164.00], ["M9", 33.08, 168.00], ["M9", 33.08, 172.00], ["M9", 33.08, 176.00],
  ["M9", 97.88, 160.00], ["M9", 97.88, 164.00], ["M9", 97.88, 168.00], ["M9", 97.88, 172.00], ["M9", 97.88, 176.00],
  ["M9", 162.68, 160.00], ["M9", 162.68, 164.00], ["M9", 162.68, 168.00], ["M9", 162.68, 172.00], ["M9", 162.68, 176.00],
  ["M9", 227.48, 160.00], ["M9", 227.48, 164.00], ["M9", 227.48, 168.00], ["M9", 227.48, 172.00], ["M9", 227.48, 176.00],
  ["M9", 292.28, 160.00], ["M9", 292.28, 164.00], ["M9", 292.28, 168.00], ["M9", 292.28, 172.00], ["M9", 292.28, 176.00],
  ["M9", 357.08, 160.00], ["M9", 357.08, 164.00], ["M9", 357.08, 168.00], ["M9", 357.08, 172.00], ["M9", 357.08, 176.00],
  ["M9", 421.88, 160.00], ["M9", 421.88, 164.00], ["M9", 421.88, 168.00], ["M9", 421.88, 172.00], ["M9", 421.88, 176.00],
  ["M9", 486.68, 160.00], ["M9", 486.68, 164.00], ["M9", 486.68, 168.00], ["M9", 486.68, 172.00], ["M9", 486.68, 176.00],
  ["M9", 551.48, 160.00], ["M9", 551.48, 164.00], ["M9", 551.48, 168.00], ["M9", 551.48, 172.00], ["M9", 551.48, 176.00],
  ["M9", 616.28, 160.00], ["M9", 616.28, 164.00], ["M9", 616.28, 168.00], ["M9", 616.28, 172.00], ["M9", 616.28, 176.00],
  ["M9", 681.08, 160.00], ["M9", 681.08, 164.00], ["M9", 681.08, 168.00], ["M9", 681.08, 172.00], ["M9", 681.08, 176.00],
  ["M9", 65.48, 195.00], ["M9", 65.48, 199.00], ["M9", 65.48, 203.00], ["M9", 65.48, 207.00], ["M9", 65.48, 211.00],
  ["M9", 130.28, 195.00], ["M9", 130.28, 199.00], ["M9", 130.28, 203.00], ["M9", 130.28, 207.00], ["M9", 130.28, 211.00],
  ["M9", 195.08, 195.00], ["M9", 195.08, 199.00], ["M9", 195.08, 203.00], ["M9", 195.08, 207.00], ["M9", 195.08, 211.00],
  ["M9", 259.88, 195.00], ["M9", 259.88, 199.00], ["M9", 259.88, 203.00], ["M9", 259.88, 207.00], ["M9", 259.88, 211.00],
  ["M9", 324.68, 195.00], ["M9", 324.68, 199.00], ["M9", 324.68, 203.00], ["M9", 324.68, 207.00], ["M9", 324.68, 211.00],
  ["M9", 389.48, 195.00], ["M9", 389.48, 199.00], ["M9", 389.48, 203.00], ["M9", 389.48, 207.00], ["M9", 389.48, 211.00],
  ["M9", 454.28, 195.00], ["M9", 454.28, 199.00], ["M9", 454.28, 203.00], ["M9", 454.28, 207.00], ["M9", 454.28, 211.00],
  ["M9", 519.08, 195.00], ["M9", 519.08, 199.00], ["M9", 519.08, 203.00], ["M9", 519.08, 207.00], ["M9", 519.08, 211.00],
  ["M9", 583.88, 195.00], ["M9", 583.88, 199.00], ["M9", 583.88, 203.00], ["M9", 583.88, 207.00], ["M9", 583.88, 211.00],
  ["M9", 648.68, 195.00], ["M9", 648.68, 199.00], ["M9", 648.68, 203.00], ["M9", 648.68, 207.00], ["M9", 648.68, 211.00],
  ["M9", 33.08, 230.00], ["M9", 33.08, 234.00], ["M9", 33.08, 238.00], ["M9", 33.08, 242.00], ["M9", 33.08, 246.00],
  ["M9", 97.88, 230.00], ["M9", 97.88, 234.00], ["M9", 97.88, 238.00], ["M9", 97.88, 242.00], ["M9", 97.88, 246.00],
  ["M9", 162.68, 230.00], ["M9", 162.68, 234.00], ["M9", 162.68, 238.00], ["M9", 162.68, 242.00], ["M9", 162.68, 246.00],
  ["M9", 227.48, 230.00], ["M9", 227.48, 234.00], ["M9", 227.48, 238.00], ["M9", 227.48, 242.00], ["M9", 227.48, 246.00],
  ["M9", 292.28, 230.00], ["M9", 292.28, 234.00], ["M9", 292.28, 238.00], ["M9", 292.28, 242.00], ["M9", 292.28, 246.00],
  ["M9", 357.08, 230.00], ["M9", 357.08, 234.00], ["M9", 357.08, 238.00], ["M9", 357.08, 242.00], ["M9", 357.08, 246.00],
  ["M9", 421.88, 230.00], ["M9", 421.88, 234.00], ["M9", 421.88, 238.00], ["M9", 421.88, 242.00], ["M9", 421.88, 246.00],
  ["M9", 486.68, 230.00], ["M9", 486.68, 234.00], ["M9", 486.68, 238.00], ["M9", 486.68, 242.00], ["M9", 486.68, 246.00],
  ["M9", 551.48, 230.00], ["M9", 551.48, 234.00], ["M9", 551.48, 238.00], ["M9", 551.48, 242.00], ["M9", 551.48, 246.00],
  ["M9", 616.28, 230.00], ["M9", 616.28, 234.00], ["M9", 616.28, 238.00], ["M9", 616.28, 242.00], ["M9", 616.28, 246.00],
  ["M9", 681.08, 230.00], ["M9", 681.08, 234.00], ["M9", 681.08, 238.00], ["M9", 681.08, 242.00], ["M9", 681.08, 246.00],
  ["M9", 65.48, 265.00], ["M9", 65.48, 269.00], ["M9", 65.48, 273.00], ["M9", 65.48, 277.00], ["M9", 65.48, 281.00],
  ["M9", 130.28, 265.00], ["M9", 130.28, 269.00], ["M9", 130.28, 273.00], ["M9", 130.28, 277.00], ["M9", 130.28, 281.00],
  ["M9", 195.08, 265.00], ["M9", 195.08, 269.00], ["M9", 195.08, 273.00], ["M9", 195.08, 277.00], ["M9", 195.08, 281.00],
  ["M9", 259.88, 265.00], ["M9", 259.88, 269.00], ["M9", 259.88, 273.00], ["M9", 259.88, 277.00], ["M9", 259.88, 281.00],
  ["M9", 324.68, 265.00], ["M9", 324.68, 269.00], ["M9", 324.68, 273.00], ["M9", 324.68, 277.00], ["M9", 324.68, 281.00],
  ["M9", 389.48, 265.00], ["M9", 389.48, 269.00], ["M9", 389.48, 273.00], ["M9", 389.48, 277.00], ["M9", 389.48, 281.00],
  ["M9", 454.28, 265.00], ["M9", 454.28, 269.00], ["M9", 454.28, 273.00], ["M9", 454.28, 277.00], ["M9", 454.28, 281.00],
  ["M9", 519.08, 265.00], ["M9", 519.08, 269.00], ["M9", 519.08, 273.00], ["M9", 519.08, 277.00], ["M9", 519.08, 281.00],
  ["M9", 583.88, 265.00], ["M9", 583.88, 269.00], ["M9", 583.88, 273.00], ["M9", 583.88, 277.00], ["M9", 583.88, 281.00],
  ["M9", 648.68, 265.00], ["M9", 648.68, 269.00], ["M9", 648.68, 273.00], ["M9", 648.68, 277.00], ["M9", 648.68, 281.00],
  ["M9", 33.08, 300.00], ["M9", 33.08, 304.00], ["M9", 33.08, 308.00], ["M9", 33.08, 312.00], ["M9", 33.08, 316.00],
  ["M9", 97.88, 300.00], ["M9", 97.88, 304.00], ["M9", 97.88, 308.00], ["M9", 97.88, 312.00], ["M9", 97.88, 316.00],
  ["M9", 162.68, 300.00], ["M9", 162.68, 304.00], ["M9", 162.68, 308.00], ["M9", 162.68, 312.00], ["M9", 162.68, 316.00],
  ["M9", 227.48, 300.00], ["M9", 227.48, 304.00], ["M9", 227.48, 308.00], ["M9", 227.48, 312.00], ["M9", 227.48, 316.00],
  ["M9", 292.28, 300.00], ["M9", 292.28, 304.00], ["M9", 292.28, 308.00], ["M9", 292.28, 312.00], ["M9", 292.28, 316.00],
  ["M9", 357.08, 300.00], ["M9", 357.08, 304.00], ["M9", 357.08, 308.00], ["M9", 357.08, 312.00], ["M9", 357.08, 316.00],
  ["M9", 421.88, 300.00], ["M9", 421.88, 304.00], ["M9", 421.88, 308.00], ["M9", 421.88, 312.00], ["M9", 421.88, 316.00],
  ["M9", 486.68, 300.00], ["M9", 486.68, 304.00], ["M9", 486.68, 308.00], ["M9", 486.68, 312.00], ["M9", 486.68, 316.00],
  ["M9", 551.48, 300.00], ["M9", 551.48, 304.00], ["M9", 551.48, 308.00], ["M9", 551.48, 312.00], ["M9", 551.48, 316.00],
  ["M9", 616.28, 300.00], ["M9", 616.28, 304.00], ["M9", 616.28, 308.00], ["M9", 616.28, 312.00], ["M9", 616.28, 316.00],
  ["M9", 681.08, 300.00], ["M9", 681.08, 304.00], ["M9", 681.08, 308.00], ["M9", 681.08, 312.00], ["M9", 681.08, 316.00],
]
sources.VSS = [
  ["M9", 68.18, 20.00], ["M9", 68.18, 24.00], ["M9", 68.18, 28.00], ["M9", 68.18, 32.00], ["M9", 68.18, 36.00],
  ["M9", 132.98, 20.00], ["M9", 132.98, 24.00], ["M9", 132.98, 28.00], ["M9", 132.98, 32.00], ["M9", 132.98, 36.00],
  ["M9", 197.78, 20.00], ["M9", 197.78, 24.00], ["M9", 197.78, 28.00], ["M9", 197.78, 32.00], ["M9", 197.78, 36.00],
  ["M9", 262.58, 20.00], ["M9", 262.58, 24.00], ["M9", 262.58, 28.00], ["M9", 262.58, 32.00], ["M9", 262.58, 36.00],
  ["M9", 327.38, 20.00], ["M9", 327.38, 24.00], ["M9", 327.38, 28.00], ["M9", 327.38, 32.00], ["M9", 327.38, 36.00],
  ["M9", 392.18, 20.00], ["M9", 392.18, 24.00], ["M9", 392.18, 28.00], ["M9", 392.18, 32.00], ["M9", 392.18, 36.00],
  ["M9", 456.98, 20.00], ["M9", 456.98, 24.00], ["M9", 456.98, 28.00], ["M9", 456.98, 32.00], ["M9", 456.98, 36.00],
  ["M9", 521.78, 20.00], ["M9", 521.78, 24.00], ["M9", 521.78, 28.00], ["M9", 521.78, 32.00], ["M9", 521.78, 36.00],
  ["M9", 586.58, 20.00], ["M9", 586.58, 24.00], ["M9", 586.58, 28.00], ["M9", 586.58, 32.00], ["M9", 586.58, 36.00],
  ["M9", 651.38, 20.00], ["M9", 651.38, 24.00], ["M9", 651.38, 28.00], ["M9", 651.38, 32.00], ["M9", 651.38, 36.00],
  ["M9", 35.78, 55.00], ["M9", 35.78, 59.00], ["M9", 35.78, 63.00], ["M9", 35.78, 67.00], ["M9", 35.78, 71.00],
  ["M9", 100.58, 55.00], ["M9", 100.58, 59.00], ["M9", 100.58, 63.00], ["M9", 100.58, 67.00], ["M9", 100.58, 71.00],
  ["M9", 165.38, 55.00], ["M9", 165.38, 59.00], ["M9", 165.38, 63.00], ["M9", 165.38, 67.00], ["M9", 165.38, 71.00],
  ["M9", 230.18, 55.00], ["M9", 230.18, 59.00], ["M9", 230.18, 63.00], ["M9", 230.18, 67.00], ["M9", 230.18, 71.00],
  ["M9", 294.98, 55.00], ["M9", 294.98, 59.00], ["M9", 294.98, 63.00], ["M9", 294.98, 67.00], ["M9", 294.98, 71.00],
  ["M9", 359.78, 55.00], ["M9", 359.78, 59.00], ["M9", 359.78, 63.00], ["M9", 359.78, 67.00], ["M9", 359.78, 71.00],
  ["M9", 424.58, 55.00], ["M9", 424.58, 59.00], ["M9", 424.58, 63.00], ["M9", 424.58, 67.00], ["M9", 424.58, 71.00],
  ["M9", 489.38, 55.00], ["M9", 489.38, 59.00], ["M9", 489.38, 63.00], ["M9", 489.38, 67.00], ["M9", 489.38, 71.00],
  ["M9", 554.18, 55.00], ["M9", 554.18, 59.00], ["M9", 554.18, 63.00], ["M9", 554.18, 67.00], ["M9", 554.18, 71.00],
  ["M9", 618.98, 55.00], ["M9", 618.98, 59.00], ["M9", 618.98, 63.00], ["M9", 618.98, 67.00], ["M9", 618.98, 71.00],
  ["M9", 683.78, 55.00], ["M9", 683.78, 59.00], ["M9", 683.78, 63.00], ["M9", 683.78, 67.00], ["M9", 683.78, 71.00],
  ["M9", 68.18, 90.00], ["M9", 68.18, 94.00], ["M9", 68.18, 98.00], ["M9", 68.18, 102.00], ["M9", 68.18, 106.00],
  ["M9", 132.98, 90.00], ["M9", 132.98, 94.00], ["M9", 132.98, 98.00], ["M9", 132.98, 102.00], ["M9", 132.98, 106.00],
  ["M9", 197.78, 90.00], ["M9", 197.78, 94.00], ["M9", 197.78, 98.00], ["M9", 197.78, 102.00], ["M9", 197.78, 106.00],
  ["M9", 262.58, 90.00], ["M9", 262.58, 94.00], ["M9", 262.58, 98.00], ["M9", 262.58, 102.00], ["M9", 262.58, 106.00],
  ["M9", 327.38, 90.00], ["M9", 327.38, 94.00], ["M9", 327.38, 98.00], ["M9", 327.38, 102.00], ["M9", 327.38, 106.00],
  ["M9", 392.18, 90.00], ["M9", 392.18, 94.00], ["M9", 392.18, 98.00], ["M9", 392.18, 102.00], ["M9", 392.18, 106.00],
  ["M9", 456.98, 90.00], ["M9", 456.98, 94.00], ["M9", 456.98, 98.00], ["M9", 456.98, 102.00], ["M9", 456.98, 106.00],
  ["M9", 521.78, 90.00], ["M9", 521.78, 94.00], ["M9", 521.78, 98.00], ["M9", 521.78, 102.00], ["M9", 521.78, 106.00],
  ["M9", 586.58, 90.00], ["M9", 586.58, 94.00], ["M9", 586.58, 98.00], ["M9", 586.58, 102.00], ["M9", 586.58, 106.00],
  ["M9", 651.38, 90.00], ["M9", 651.38, 94.00], ["M9", 651.38, 98.00], ["M9", 651.38, 102.00], ["M9", 651.38, 106.00],
  ["M9", 35.78, 125.00], ["M9", 35.78, 129.00], ["M9", 35.78, 133.00], ["M9", 35.78, 137.00], ["M9", 35.78, 141.00],
  ["M9", 100.58, 125.00], ["M9", 100.58, 129.00], ["M9", 100.58, 133.00], ["M9", 100.58, 137.00], ["M9", 100.58, 141.00],
  ["M9", 165.38, 125.00], ["M9", 165.38, 129.00], ["M9", 165.38, 133.00], ["M9", 165.38, 137.00], ["M9", 165.38, 141.00],
  ["M9", 230.18, 125.00], ["M9", 230.18, 129.00], ["M9", 230.18, 133.00], ["M9", 230.18, 137.00], ["M9", 230.18, 141.00],
  ["M9", 294.98, 125.00], ["M9", 294.98, 129.00], ["M9", 294.98, 133.00], ["M9", 294.98, 137.00], ["M9", 294.98, 141.00],
  ["M9", 359.78, 125.00], ["M9", 359.78, 129.00], ["M9", 359.78, 133.00], ["M9", 359.78, 137.00], ["M9", 359.78, 141.00],
  ["M9", 424.58, 125.00], ["M9", 424.58, 129.00], ["M9", 424.58, 133.00], ["M9", 424.58, 137.00], ["M9", 424.58, 141.00],
  ["M9", 489.38, 125.00], ["M9", 489.38, 129.00], ["M9", 489.38, 133.00], ["M9", 489.38, 137.00], ["M9", 489.38, 141.00],
  ["M9", 554.18, 125.00], ["M9", 554.18, 129.00], ["M9", 554.18, 133.00], ["M9", 554.18, 137.00], ["M9", 554.18, 141.00],
  ["M9", 618.98, 125.00], ["M9", 618.98, 129.00], ["M9", 618.98, 133.00], ["M9", 618.98, 137.00], ["M9", 618.98, 141.00],
  ["M9", 683.78, 125.00], ["M9", 683.78, 129.00], ["M9", 683.78, 133.00], ["M9", 683.78, 137.00], ["M9", 683.78, 141.00],
  ["M9", 68.18, 160.00], ["M9", 68.18, 164.00], ["M9", 68.18, 168.00], ["M9", 68.18, 172.00], ["M9", 68.18, 176.00],
  ["M9", 132.98, 160.00], ["M9", 132.98, 164.00], ["M9", 132.98, 168.00], ["M9", 132.98, 172.00], ["M9", 132.98, 176.00],
  ["M9", 197.78, 160.00], ["M9", 197.78, 164.00], ["M9", 197.78, 168.00], ["M9", 197.78, 172.00], ["M9", 197.78, 176.00],
  ["M9", 262.58, 160.00], ["M9", 262.58, 164.00], ["M9", 262.58, 168.00], ["M9", 262.58, 172.00], ["M9", 262.58, 176.00],
  ["M9", 327.38, 160.00], ["M9", 327.38, 164.00], ["M9", 327.38, 168.00], ["M9", 327.38, 172.00], ["M9", 327.38, 176.00],
  ["M9", 392.18, 160.00], ["M9", 392.18, 164.00], ["M9", 392.18, 168.00], ["M9", 392.18, 172.00], ["M9", 392.18, 176.00],
  ["M9", 456.98, 160.00], ["M9", 456.98, 164.00], ["M9", 456.98, 168.00], ["M9", 456.98, 172.00], ["M9", 456.98, 176.00],
  ["M9", 521.78, 160.00], ["M9", 521.78, 164.00], ["M9", 521.78, 168.00], ["M9", 521.78, 172.00], ["M9", 521.78, 176.00],
  ["M9", 586.58, 160.00], ["M9", 586.58, 164.00], ["M9", 586.58, 168.00], ["M9", 586.58, 172.00], ["M9", 586.58, 176.00],
  ["M9", 651.38, 160.00], ["M9", 651.38, 164.00], ["M9", 651.38, 168.00], ["M9", 651.38, 172.00], ["M9", 651.38, 176.00],
  ["M9", 35.78, 195.00], ["M9", 35.78, 199.00], ["M9", 35.78, 203.00], ["M9", 35.78, 207.00], ["M9", 35.78, 211.00],
  ["M9", 100.58, 195.00], ["M9", 100.58, 199.00], ["M9", 100.58, 203.00], ["M9", 100.58, 207.00], ["M9", 100.58, 211.00],
  ["M9", 165.38, 195.00], ["M9", 165.38, 199.00], ["M9", 165.38, 203.00], ["M9", 165.38, 207.00], ["M9", 165.38, 211.00],
  ["M9", 230.18, 195.00], ["M9", 230.18, 199.00], ["M9", 230.18, 203.00], ["M9", 230.18, 207.00], ["M9", 230.18, 211.00],
  ["M9", 294.98, 195.00], ["M9", 294.98, 199.00], ["M9", 294.98, 203.00], ["M9", 294.98, 207.00], ["M9", 294.98, 211.00],
  ["M9", 359.78, 195.00], ["M9", 359.78, 199.00], ["M9", 359.78, 203.00], ["M9", 359.78, 207.00], ["M9", 359.78, 211.00],
  ["M9", 424.58, 195.00], ["M9", 424.58, 199.00], ["M9", 424.58, 203.00], ["M9", 424.58, 207.00], ["M9", 424.58, 211.00],
  ["M9", 489.38, 195.00], ["M9", 489.38, 199.00], ["M9", 489.38, 203.00], ["M9", 489.38, 207.00], ["M9", 489.38, 211.00],
  ["M9", 554.18, 195.00], ["M9", 554.18, 199.00], ["M9", 554.18, 203.00], ["M9", 554.18, 207.00], ["M9", 554.18, 211.00],
  ["M9", 618.98, 195.00], ["M9", 618.98, 199.00], ["M9", 618.98, 203.00], ["M9", 618.98, 207.00], ["M9", 618.98, 211.00],
  ["M9", 683.78, 195.00], ["M9", 683.78, 199.00], ["M9", 683.78, 203.00], ["M9", 683.78, 207.00], ["M9", 683.78, 211.00],
  ["M9", 68.18, 230.00], ["M9", 68.18, 234.00], ["M9", 68.18, 238.00], ["M9", 68.18, 242.00], ["M9", 68.18, 246.00],
  ["M9", 132.98, 230.00], ["M9", 132.98, 234.00], ["M9", 132.98, 238.00], ["M9", 132.98, 242.00], ["M9", 132.98, 246.00],
  ["M9", 197.78, 230.00], ["M9", 197.78, 234.00], ["M9", 197.78, 238.00], ["M9", 197.78, 242.00], ["M9", 197.78, 246.00],
  ["M9", 262.58, 230.00], ["M9", 262.58, 234.00], ["M9", 262.58, 238.00], ["M9", 262.58, 242.00], ["M9", 262.58, 246.00],
  ["M9", 327.38, 230.00], ["M9", 327.38, 234.00], ["M9", 327.38, 238.00], ["M9", 327.38, 242.00], ["M9", 327.38, 246.00],
  ["M9", 392.18, 230.00], ["M9", 392.18, 234.00], ["M9", 392.18, 238.00], ["M9", 392.18, 242.00], ["M9", 392.18, 246.00],
  ["M9", 456.98, 230.00], ["M9", 456.98, 234.00], ["M9", 456.98, 238.00], ["M9", 456.98, 242.00], ["M9", 456.98, 246.00],
  ["M9", 521.78, 230.00], ["M9", 521.78, 234.00], ["M9", 521.78, 238.00], ["M9", 521.78, 242.00], ["M9", 521.78, 246.00],
  ["M9", 586.58, 230.00], ["M9", 586.58, 234.00], ["M9", 586.58, 238.00], ["M9", 586.58, 242.00], ["M9", 586.58, 246.00],
  ["M9", 651.38, 230.00], ["M9", 651.38, 234.00], ["M9", 651.38, 238.00], ["M9", 651.38, 242.00], ["M9", 651.38, 246.00],
  ["M9", 35.78, 265.00], ["M9", 35.78, 269.00], ["M9", 35.78, 273.00], ["M9", 35.78, 277.00], ["M9", 35.78, 281.00],
  ["M9", 100.58, 265.00], ["M9", 100.58, 269.00], ["M9", 100.58, 273.00], ["M9", 100.58, 277.00], ["M9", 100.58, 281.00],
  ["M9", 165.38, 265.00], ["M9", 165.38, 269.00], ["M9", 165.38, 273.00], ["M9", 165.38, 277.00], ["M9", 165.38, 281.00],
  ["M9", 230.18, 265.00], ["M9", 230.18, 269.00], ["M9", 230.18, 273.00], ["M9", 230.18, 277.00], ["M9", 230.18, 281.00],
  ["M9", 294.98, 265.00], ["M9", 294.98, 269.00], ["M9", 294.98, 273.00], ["M9", 294.98, 277.00], ["M9", 294.98, 281.00],
  ["M9", 359.78, 265.00], ["M9", 359.78, 269.00], ["M9", 359.78, 273.00], ["M9", 359.78, 277.00], ["M9", 359.78, 281.00],
  ["M9", 424.58, 265.00], ["M9", 424.58, 269.00], ["M9", 424.58, 273.00], ["M9", 424.58, 277.00], ["M9", 424.58, 281.00],
  ["M9", 489.38, 265.00], ["M9", 489.38, 269.00], ["M9", 489.38, 273.00], ["M9", 489.38, 277.00], ["M9", 489.38, 281.00],
  ["M9", 554.18, 265.00], ["M9", 554.18, 269.00], ["M9", 554.18, 273.00], ["M9", 554.18, 277.00], ["M9", 554.18, 281.00],
  ["M9", 618.98, 265.00], ["M9", 618.98, 269.00], ["M9", 618.98, 273.00], ["M9", 618.98, 277.00], ["M9", 618.98, 281.00],
  ["M9", 683.78, 265.00], ["M9", 683.78, 269.00], ["M9", 683.78, 273.00], ["M9", 683.78, 277.00], ["M9", 683.78, 281.00],
  ["M9", 68.18, 300.00], ["M9", 68.18, 304.00], ["M9", 68.18, 308.00], ["M9", 68.18, 312.00], ["M9", 68.18, 316.00],
  ["M9", 132.98, 300.00], ["M9", 132.98, 304.00], ["M9", 132.98, 308.00], ["M9", 132.98, 312.00], ["M9", 132.98, 316.00],
  ["M9", 197.78, 300.00], ["M9", 197.78, 304.00], ["M9", 197.78, 308.00], ["M9", 197.78, 312.00], ["M9", 197.78, 316.00],
  ["M9", 262.58, 300.00], ["M9", 262.58, 304.00], ["M9", 262.58, 308.00], ["M9", 262.58, 312.00], ["M9", 262.58, 316.00],
  ["M9", 327.38, 300.00], ["M9", 327.38, 304.00], ["M9", 327.38, 308.00], ["M9", 327.38, 312.00], ["M9", 327.38, 316.00],
  ["M9", 392.18, 300.00], ["M9", 392.18, 304.00], ["M9", 392.18, 308.00], ["M9", 392.18, 312.00], ["M9", 392.18, 316.00],
  ["M9", 456.98, 300.00], ["M9", 456.98, 304.00], ["M9", 456.98, 308.00], ["M9", 456.98, 312.00], ["M9", 456.98, 316.00],
  ["M9", 521.78, 300.00], ["M9", 521.78, 304.00], ["M9", 521.78, 308.00], ["M9", 521.78, 312.00], ["M9", 521.78, 316.00],
  ["M9", 586.58, 300.00], ["M9", 586.58, 304.00], ["M9", 586.58, 308.00], ["M9", 586.58, 312.00], ["M9", 586.58, 316.00],
  ["M9", 651.38, 300.00], ["M9", 651.38, 304.00], ["M9", 651.38, 308.00], ["M9", 651.38, 312.00], ["M9", 651.38, 316.00],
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
