include = "signoff/rhodora_adj.limits.toml"
design = "design.json"

# The constraint audit of the routed top did not finish within the default time-out (run R5).
patience = 3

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
  ["M9", 16.88, 10.50], ["M9", 16.88, 14.50], ["M9", 16.88, 18.50], ["M9", 16.88, 22.50], ["M9", 16.88, 26.50],
  ["M9", 60.08, 10.50], ["M9", 60.08, 14.50], ["M9", 60.08, 18.50], ["M9", 60.08, 22.50], ["M9", 60.08, 26.50],
  ["M9", 103.28, 10.50], ["M9", 103.28, 14.50], ["M9", 103.28, 18.50], ["M9", 103.28, 22.50], ["M9", 103.28, 26.50],
  ["M9", 146.48, 10.50], ["M9", 146.48, 14.50], ["M9", 146.48, 18.50], ["M9", 146.48, 22.50], ["M9", 146.48, 26.50],
  ["M9", 189.68, 10.50], ["M9", 189.68, 14.50], ["M9", 189.68, 18.50], ["M9", 189.68, 22.50], ["M9", 189.68, 26.50],
  ["M9", 232.88, 10.50], ["M9", 232.88, 14.50], ["M9", 232.88, 18.50], ["M9", 232.88, 22.50], ["M9", 232.88, 26.50],
  ["M9", 276.08, 10.50], ["M9", 276.08, 14.50], ["M9", 276.08, 18.50], ["M9", 276.08, 22.50], ["M9", 276.08, 26.50],
  ["M9", 319.28, 10.50], ["M9", 319.28, 14.50], ["M9", 319.28, 18.50], ["M9", 319.28, 22.50], ["M9", 319.28, 26.50],
  ["M9", 362.48, 10.50], ["M9", 362.48, 14.50], ["M9", 362.48, 18.50], ["M9", 362.48, 22.50], ["M9", 362.48, 26.50],
  ["M9", 405.68, 10.50], ["M9", 405.68, 14.50], ["M9", 405.68, 18.50], ["M9", 405.68, 22.50], ["M9", 405.68, 26.50],
  ["M9", 448.88, 10.50], ["M9", 448.88, 14.50], ["M9", 448.88, 18.50], ["M9", 448.88, 22.50], ["M9", 448.88, 26.50],
  ["M9", 492.08, 10.50], ["M9", 492.08, 14.50], ["M9", 492.08, 18.50], ["M9", 492.08, 22.50], ["M9", 492.08, 26.50],
  ["M9", 535.28, 10.50], ["M9", 535.28, 14.50], ["M9", 535.28, 18.50], ["M9", 535.28, 22.50], ["M9", 535.28, 26.50],
  ["M9", 578.48, 10.50], ["M9", 578.48, 14.50], ["M9", 578.48, 18.50], ["M9", 578.48, 22.50], ["M9", 578.48, 26.50],
  ["M9", 621.68, 10.50], ["M9", 621.68, 14.50], ["M9", 621.68, 18.50], ["M9", 621.68, 22.50], ["M9", 621.68, 26.50],
  ["M9", 664.88, 10.50], ["M9", 664.88, 14.50], ["M9", 664.88, 18.50], ["M9", 664.88, 22.50], ["M9", 664.88, 26.50],
  ["M9", 16.88, 90.50], ["M9", 16.88, 94.50], ["M9", 16.88, 98.50], ["M9", 16.88, 102.50], ["M9", 16.88, 106.50],
  ["M9", 60.08, 90.50], ["M9", 60.08, 94.50], ["M9", 60.08, 98.50], ["M9", 60.08, 102.50], ["M9", 60.08, 106.50],
  ["M9", 103.28, 90.50], ["M9", 103.28, 94.50], ["M9", 103.28, 98.50], ["M9", 103.28, 102.50], ["M9", 103.28, 106.50],
  ["M9", 146.48, 90.50], ["M9", 146.48, 94.50], ["M9", 146.48, 98.50], ["M9", 146.48, 102.50], ["M9", 146.48, 106.50],
  ["M9", 189.68, 90.50], ["M9", 189.68, 94.50], ["M9", 189.68, 98.50], ["M9", 189.68, 102.50], ["M9", 189.68, 106.50],
  ["M9", 232.88, 90.50], ["M9", 232.88, 94.50], ["M9", 232.88, 98.50], ["M9", 232.88, 102.50], ["M9", 232.88, 106.50],
  ["M9", 276.08, 90.50], ["M9", 276.08, 94.50], ["M9", 276.08, 98.50], ["M9", 276.08, 102.50], ["M9", 276.08, 106.50],
  ["M9", 319.28, 90.50], ["M9", 319.28, 94.50], ["M9", 319.28, 98.50], ["M9", 319.28, 102.50], ["M9", 319.28, 106.50],
  ["M9", 362.48, 90.50], ["M9", 362.48, 94.50], ["M9", 362.48, 98.50], ["M9", 362.48, 102.50], ["M9", 362.48, 106.50],
  ["M9", 405.68, 90.50], ["M9", 405.68, 94.50], ["M9", 405.68, 98.50], ["M9", 405.68, 102.50], ["M9", 405.68, 106.50],
  ["M9", 448.88, 90.50], ["M9", 448.88, 94.50], ["M9", 448.88, 98.50], ["M9", 448.88, 102.50], ["M9", 448.88, 106.50],
  ["M9", 492.08, 90.50], ["M9", 492.08, 94.50], ["M9", 492.08, 98.50], ["M9", 492.08, 102.50], ["M9", 492.08, 106.50],
  ["M9", 535.28, 90.50], ["M9", 535.28, 94.50], ["M9", 535.28, 98.50], ["M9", 535.28, 102.50], ["M9", 535.28, 106.50],
  ["M9", 578.48, 90.50], ["M9", 578.48, 94.50], ["M9", 578.48, 98.50], ["M9", 578.48, 102.50], ["M9", 578.48, 106.50],
  ["M9", 621.68, 90.50], ["M9", 621.68, 94.50], ["M9", 621.68, 98.50], ["M9", 621.68, 102.50], ["M9", 621.68, 106.50],
  ["M9", 664.88, 90.50], ["M9", 664.88, 94.50], ["M9", 664.88, 98.50], ["M9", 664.88, 102.50], ["M9", 664.88, 106.50],
  ["M9", 16.88, 170.50], ["M9", 16.88, 174.50], ["M9", 16.88, 178.50], ["M9", 16.88, 182.50], ["M9", 16.88, 186.50],
  ["M9", 60.08, 170.50], ["M9", 60.08, 174.50], ["M9", 60.08, 178.50], ["M9", 60.08, 182.50], ["M9", 60.08, 186.50],
  ["M9", 103.28, 170.50], ["M9", 103.28, 174.50], ["M9", 103.28, 178.50], ["M9", 103.28, 182.50], ["M9", 103.28, 186.50],
  ["M9", 146.48, 170.50], ["M9", 146.48, 174.50], ["M9", 146.48, 178.50], ["M9", 146.48, 182.50], ["M9", 146.48, 186.50],
  ["M9", 189.68, 170.50], ["M9", 189.68, 174.50], ["M9", 189.68, 178.50], ["M9", 189.68, 182.50], ["M9", 189.68, 186.50],
  ["M9", 232.88, 170.50], ["M9", 232.88, 174.50], ["M9", 232.88, 178.50], ["M9", 232.88, 182.50], ["M9", 232.88, 186.50],
  ["M9", 276.08, 170.50], ["M9", 276.08, 174.50], ["M9", 276.08, 178.50], ["M9", 276.08, 182.50], ["M9", 276.08, 186.50],
  ["M9", 319.28, 170.50], ["M9", 319.28, 174.50], ["M9", 319.28, 178.50], ["M9", 319.28, 182.50], ["M9", 319.28, 186.50],
  ["M9", 362.48, 170.50], ["M9", 362.48, 174.50], ["M9", 362.48, 178.50], ["M9", 362.48, 182.50], ["M9", 362.48, 186.50],
  ["M9", 405.68, 170.50], ["M9", 405.68, 174.50], ["M9", 405.68, 178.50], ["M9", 405.68, 182.50], ["M9", 405.68, 186.50],
  ["M9", 448.88, 170.50], ["M9", 448.88, 174.50], ["M9", 448.88, 178.50], ["M9", 448.88, 182.50], ["M9", 448.88, 186.50],
  ["M9", 492.08, 170.50], ["M9", 492.08, 174.50], ["M9", 492.08, 178.50], ["M9", 492.08, 182.50], ["M9", 492.08, 186.50],
  ["M9", 535.28, 170.50], ["M9", 535.28, 174.50], ["M9", 535.28, 178.50], ["M9", 535.28, 182.50], ["M9", 535.28, 186.50],
  ["M9", 578.48, 170.50], ["M9", 578.48, 174.50], ["M9", 578.48, 178.50], ["M9", 578.48, 182.50], ["M9", 578.48, 186.50],
  ["M9", 621.68, 170.50], ["M9", 621.68, 174.50], ["M9", 621.68, 178.50], ["M9", 621.68, 182.50], ["M9", 621.68, 186.50],
  ["M9", 664.88, 170.50], ["M9", 664.88, 174.50], ["M9", 664.88, 178.50], ["M9", 664.88, 182.50], ["M9", 664.88, 186.50],
  ["M9", 16.88, 250.50], ["M9", 16.88, 254.50], ["M9", 16.88, 258.50], ["M9", 16.88, 262.50], ["M9", 16.88, 266.50],
  ["M9", 60.08, 250.50], ["M9", 60.08, 254.50], ["M9", 60.08, 258.50], ["M9", 60.08, 262.50], ["M9", 60.08, 266.50],
  ["M9", 103.28, 250.50], ["M9", 103.28, 254.50], ["M9", 103.28, 258.50], ["M9", 103.28, 262.50], ["M9", 103.28, 266.50],
  ["M9", 146.48, 250.50], ["M9", 146.48, 254.50], ["M9", 146.48, 258.50], ["M9", 146.48, 262.50], ["M9", 146.48, 266.50],
  ["M9", 189.68, 250.50], ["M9", 189.68, 254.50], ["M9", 189.68, 258.50], ["M9", 189.68, 262.50], ["M9", 189.68, 266.50],
  ["M9", 232.88, 250.50], ["M9", 232.88, 254.50], ["M9", 232.88, 258.50], ["M9", 232.88, 262.50], ["M9", 232.88, 266.50],
  ["M9", 276.08, 250.50], ["M9", 276.08, 254.50], ["M9", 276.08, 258.50], ["M9", 276.08, 262.50], ["M9", 276.08, 266.50],
  ["M9", 319.28, 250.50], ["M9", 319.28, 254.50], ["M9", 319.28, 258.50], ["M9", 319.28, 262.50], ["M9", 319.28, 266.50],
  ["M9", 362.48, 250.50], ["M9", 362.48, 254.50], ["M9", 362.48, 258.50], ["M9", 362.48, 262.50], ["M9", 362.48, 266.50],
  ["M9", 405.68, 250.50], ["M9", 405.68, 254.50], ["M9", 405.68, 258.50], ["M9", 405.68, 262.50], ["M9", 405.68, 266.50],
  ["M9", 448.88, 250.50], ["M9", 448.88, 254.50], ["M9", 448.88, 258.50], ["M9", 448.88, 262.50], ["M9", 448.88, 266.50],
  ["M9", 492.08, 250.50], ["M9", 492.08, 254.50], ["M9", 492.08, 258.50], ["M9", 492.08, 262.50], ["M9", 492.08, 266.50],
  ["M9", 535.28, 250.50], ["M9", 535.28, 254.50], ["M9", 535.28, 258.50], ["M9", 535.28, 262.50], ["M9", 535.28, 266.50],
  ["M9", 578.48, 250.50], ["M9", 578.48, 254.50], ["M9", 578.48, 258.50], ["M9", 578.48, 262.50], ["M9", 578.48, 266.50],
  ["M9", 621.68, 250.50], ["M9", 621.68, 254.50], ["M9", 621.68, 258.50], ["M9", 621.68, 262.50], ["M9", 621.68, 266.50],
  ["M9", 664.88, 250.50], ["M9", 664.88, 254.50], ["M9", 664.88, 258.50], ["M9", 664.88, 262.50], ["M9", 664.88, 266.50],
]
sources.VSS = [
  ["M9", 27.68, 50.50], ["M9", 27.68, 54.50], ["M9", 27.68, 58.50], ["M9", 27.68, 62.50], ["M9", 27.68, 66.50],
  ["M9", 70.88, 50.50], ["M9", 70.88, 54.50], ["M9", 70.88, 58.50], ["M9", 70.88, 62.50], ["M9", 70.88, 66.50],
  ["M9", 114.08, 50.50], ["M9", 114.08, 54.50], ["M9", 114.08, 58.50], ["M9", 114.08, 62.50], ["M9", 114.08, 66.50],
  ["M9", 157.28, 50.50], ["M9", 157.28, 54.50], ["M9", 157.28, 58.50], ["M9", 157.28, 62.50], ["M9", 157.28, 66.50],
  ["M9", 200.48, 50.50], ["M9", 200.48, 54.50], ["M9", 200.48, 58.50], ["M9", 200.48, 62.50], ["M9", 200.48, 66.50],
  ["M9", 243.68, 50.50], ["M9", 243.68, 54.50], ["M9", 243.68, 58.50], ["M9", 243.68, 62.50], ["M9", 243.68, 66.50],
  ["M9", 286.88, 50.50], ["M9", 286.88, 54.50], ["M9", 286.88, 58.50], ["M9", 286.88, 62.50], ["M9", 286.88, 66.50],
  ["M9", 330.08, 50.50], ["M9", 330.08, 54.50], ["M9", 330.08, 58.50], ["M9", 330.08, 62.50], ["M9", 330.08, 66.50],
  ["M9", 373.28, 50.50], ["M9", 373.28, 54.50], ["M9", 373.28, 58.50], ["M9", 373.28, 62.50], ["M9", 373.28, 66.50],
  ["M9", 416.48, 50.50], ["M9", 416.48, 54.50], ["M9", 416.48, 58.50], ["M9", 416.48, 62.50], ["M9", 416.48, 66.50],
  ["M9", 459.68, 50.50], ["M9", 459.68, 54.50], ["M9", 459.68, 58.50], ["M9", 459.68, 62.50], ["M9", 459.68, 66.50],
  ["M9", 502.88, 50.50], ["M9", 502.88, 54.50], ["M9", 502.88, 58.50], ["M9", 502.88, 62.50], ["M9", 502.88, 66.50],
  ["M9", 546.08, 50.50], ["M9", 546.08, 54.50], ["M9", 546.08, 58.50], ["M9", 546.08, 62.50], ["M9", 546.08, 66.50],
  ["M9", 589.28, 50.50], ["M9", 589.28, 54.50], ["M9", 589.28, 58.50], ["M9", 589.28, 62.50], ["M9", 589.28, 66.50],
  ["M9", 632.48, 50.50], ["M9", 632.48, 54.50], ["M9", 632.48, 58.50], ["M9", 632.48, 62.50], ["M9", 632.48, 66.50],
  ["M9", 675.68, 50.50], ["M9", 675.68, 54.50], ["M9", 675.68, 58.50], ["M9", 675.68, 62.50], ["M9", 675.68, 66.50],
  ["M9", 27.68, 130.50], ["M9", 27.68, 134.50], ["M9", 27.68, 138.50], ["M9", 27.68, 142.50], ["M9", 27.68, 146.50],
  ["M9", 70.88, 130.50], ["M9", 70.88, 134.50], ["M9", 70.88, 138.50], ["M9", 70.88, 142.50], ["M9", 70.88, 146.50],
  ["M9", 114.08, 130.50], ["M9", 114.08, 134.50], ["M9", 114.08, 138.50], ["M9", 114.08, 142.50], ["M9", 114.08, 146.50],
  ["M9", 157.28, 130.50], ["M9", 157.28, 134.50], ["M9", 157.28, 138.50], ["M9", 157.28, 142.50], ["M9", 157.28, 146.50],
  ["M9", 200.48, 130.50], ["M9", 200.48, 134.50], ["M9", 200.48, 138.50], ["M9", 200.48, 142.50], ["M9", 200.48, 146.50],
  ["M9", 243.68, 130.50], ["M9", 243.68, 134.50], ["M9", 243.68, 138.50], ["M9", 243.68, 142.50], ["M9", 243.68, 146.50],
  ["M9", 286.88, 130.50], ["M9", 286.88, 134.50], ["M9", 286.88, 138.50], ["M9", 286.88, 142.50], ["M9", 286.88, 146.50],
  ["M9", 330.08, 130.50], ["M9", 330.08, 134.50], ["M9", 330.08, 138.50], ["M9", 330.08, 142.50], ["M9", 330.08, 146.50],
  ["M9", 373.28, 130.50], ["M9", 373.28, 134.50], ["M9", 373.28, 138.50], ["M9", 373.28, 142.50], ["M9", 373.28, 146.50],
  ["M9", 416.48, 130.50], ["M9", 416.48, 134.50], ["M9", 416.48, 138.50], ["M9", 416.48, 142.50], ["M9", 416.48, 146.50],
  ["M9", 459.68, 130.50], ["M9", 459.68, 134.50], ["M9", 459.68, 138.50], ["M9", 459.68, 142.50], ["M9", 459.68, 146.50],
  ["M9", 502.88, 130.50], ["M9", 502.88, 134.50], ["M9", 502.88, 138.50], ["M9", 502.88, 142.50], ["M9", 502.88, 146.50],
  ["M9", 546.08, 130.50], ["M9", 546.08, 134.50], ["M9", 546.08, 138.50], ["M9", 546.08, 142.50], ["M9", 546.08, 146.50],
  ["M9", 589.28, 130.50], ["M9", 589.28, 134.50], ["M9", 589.28, 138.50], ["M9", 589.28, 142.50], ["M9", 589.28, 146.50],
  ["M9", 632.48, 130.50], ["M9", 632.48, 134.50], ["M9", 632.48, 138.50], ["M9", 632.48, 142.50], ["M9", 632.48, 146.50],
  ["M9", 675.68, 130.50], ["M9", 675.68, 134.50], ["M9", 675.68, 138.50], ["M9", 675.68, 142.50], ["M9", 675.68, 146.50],
  ["M9", 27.68, 210.50], ["M9", 27.68, 214.50], ["M9", 27.68, 218.50], ["M9", 27.68, 222.50], ["M9", 27.68, 226.50],
  ["M9", 70.88, 210.50], ["M9", 70.88, 214.50], ["M9", 70.88, 218.50], ["M9", 70.88, 222.50], ["M9", 70.88, 226.50],
  ["M9", 114.08, 210.50], ["M9", 114.08, 214.50], ["M9", 114.08, 218.50], ["M9", 114.08, 222.50], ["M9", 114.08, 226.50],
  ["M9", 157.28, 210.50], ["M9", 157.28, 214.50], ["M9", 157.28, 218.50], ["M9", 157.28, 222.50], ["M9", 157.28, 226.50],
  ["M9", 200.48, 210.50], ["M9", 200.48, 214.50], ["M9", 200.48, 218.50], ["M9", 200.48, 222.50], ["M9", 200.48, 226.50],
  ["M9", 243.68, 210.50], ["M9", 243.68, 214.50], ["M9", 243.68, 218.50], ["M9", 243.68, 222.50], ["M9", 243.68, 226.50],
  ["M9", 286.88, 210.50], ["M9", 286.88, 214.50], ["M9", 286.88, 218.50], ["M9", 286.88, 222.50], ["M9", 286.88, 226.50],
  ["M9", 330.08, 210.50], ["M9", 330.08, 214.50], ["M9", 330.08, 218.50], ["M9", 330.08, 222.50], ["M9", 330.08, 226.50],
  ["M9", 373.28, 210.50], ["M9", 373.28, 214.50], ["M9", 373.28, 218.50], ["M9", 373.28, 222.50], ["M9", 373.28, 226.50],
  ["M9", 416.48, 210.50], ["M9", 416.48, 214.50], ["M9", 416.48, 218.50], ["M9", 416.48, 222.50], ["M9", 416.48, 226.50],
  ["M9", 459.68, 210.50], ["M9", 459.68, 214.50], ["M9", 459.68, 218.50], ["M9", 459.68, 222.50], ["M9", 459.68, 226.50],
  ["M9", 502.88, 210.50], ["M9", 502.88, 214.50], ["M9", 502.88, 218.50], ["M9", 502.88, 222.50], ["M9", 502.88, 226.50],
  ["M9", 546.08, 210.50], ["M9", 546.08, 214.50], ["M9", 546.08, 218.50], ["M9", 546.08, 222.50], ["M9", 546.08, 226.50],
  ["M9", 589.28, 210.50], ["M9", 589.28, 214.50], ["M9", 589.28, 218.50], ["M9", 589.28, 222.50], ["M9", 589.28, 226.50],
  ["M9", 632.48, 210.50], ["M9", 632.48, 214.50], ["M9", 632.48, 218.50], ["M9", 632.48, 222.50], ["M9", 632.48, 226.50],
  ["M9", 675.68, 210.50], ["M9", 675.68, 214.50], ["M9", 675.68, 218.50], ["M9", 675.68, 222.50], ["M9", 675.68, 226.50],
  ["M9", 27.68, 290.50], ["M9", 27.68, 294.50], ["M9", 27.68, 298.50], ["M9", 27.68, 302.50], ["M9", 27.68, 306.50],
  ["M9", 70.88, 290.50], ["M9", 70.88, 294.50], ["M9", 70.88, 298.50], ["M9", 70.88, 302.50], ["M9", 70.88, 306.50],
  ["M9", 114.08, 290.50], ["M9", 114.08, 294.50], ["M9", 114.08, 298.50], ["M9", 114.08, 302.50], ["M9", 114.08, 306.50],
  ["M9", 157.28, 290.50], ["M9", 157.28, 294.50], ["M9", 157.28, 298.50], ["M9", 157.28, 302.50], ["M9", 157.28, 306.50],
  ["M9", 200.48, 290.50], ["M9", 200.48, 294.50], ["M9", 200.48, 298.50], ["M9", 200.48, 302.50], ["M9", 200.48, 306.50],
  ["M9", 243.68, 290.50], ["M9", 243.68, 294.50], ["M9", 243.68, 298.50], ["M9", 243.68, 302.50], ["M9", 243.68, 306.50],
  ["M9", 286.88, 290.50], ["M9", 286.88, 294.50], ["M9", 286.88, 298.50], ["M9", 286.88, 302.50], ["M9", 286.88, 306.50],
  ["M9", 330.08, 290.50], ["M9", 330.08, 294.50], ["M9", 330.08, 298.50], ["M9", 330.08, 302.50], ["M9", 330.08, 306.50],
  ["M9", 373.28, 290.50], ["M9", 373.28, 294.50], ["M9", 373.28, 298.50], ["M9", 373.28, 302.50], ["M9", 373.28, 306.50],
  ["M9", 416.48, 290.50], ["M9", 416.48, 294.50], ["M9", 416.48, 298.50], ["M9", 416.48, 302.50], ["M9", 416.48, 306.50],
  ["M9", 459.68, 290.50], ["M9", 459.68, 294.50], ["M9", 459.68, 298.50], ["M9", 459.68, 302.50], ["M9", 459.68, 306.50],
  ["M9", 502.88, 290.50], ["M9", 502.88, 294.50], ["M9", 502.88, 298.50], ["M9", 502.88, 302.50], ["M9", 502.88, 306.50],
  ["M9", 546.08, 290.50], ["M9", 546.08, 294.50], ["M9", 546.08, 298.50], ["M9", 546.08, 302.50], ["M9", 546.08, 306.50],
  ["M9", 589.28, 290.50], ["M9", 589.28, 294.50], ["M9", 589.28, 298.50], ["M9", 589.28, 302.50], ["M9", 589.28, 306.50],
  ["M9", 632.48, 290.50], ["M9", 632.48, 294.50], ["M9", 632.48, 298.50], ["M9", 632.48, 302.50], ["M9", 632.48, 306.50],
  ["M9", 675.68, 290.50], ["M9", 675.68, 294.50], ["M9", 675.68, 298.50], ["M9", 675.68, 302.50], ["M9", 675.68, 306.50],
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
