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
  ["M9", 33.08, 13.50], ["M9", 33.08, 17.50], ["M9", 33.08, 21.50], ["M9", 33.08, 25.50], ["M9", 33.08, 29.50],
  ["M9", 97.88, 13.50], ["M9", 97.88, 17.50], ["M9", 97.88, 21.50], ["M9", 97.88, 25.50], ["M9", 97.88, 29.50],
  ["M9", 162.68, 13.50], ["M9", 162.68, 17.50], ["M9", 162.68, 21.50], ["M9", 162.68, 25.50], ["M9", 162.68, 29.50],
  ["M9", 227.48, 13.50], ["M9", 227.48, 17.50], ["M9", 227.48, 21.50], ["M9", 227.48, 25.50], ["M9", 227.48, 29.50],
  ["M9", 292.28, 13.50], ["M9", 292.28, 17.50], ["M9", 292.28, 21.50], ["M9", 292.28, 25.50], ["M9", 292.28, 29.50],
  ["M9", 357.08, 13.50], ["M9", 357.08, 17.50], ["M9", 357.08, 21.50], ["M9", 357.08, 25.50], ["M9", 357.08, 29.50],
  ["M9", 421.88, 13.50], ["M9", 421.88, 17.50], ["M9", 421.88, 21.50], ["M9", 421.88, 25.50], ["M9", 421.88, 29.50],
  ["M9", 486.68, 13.50], ["M9", 486.68, 17.50], ["M9", 486.68, 21.50], ["M9", 486.68, 25.50], ["M9", 486.68, 29.50],
  ["M9", 551.48, 13.50], ["M9", 551.48, 17.50], ["M9", 551.48, 21.50], ["M9", 551.48, 25.50], ["M9", 551.48, 29.50],
  ["M9", 616.28, 13.50], ["M9", 616.28, 17.50], ["M9", 616.28, 21.50], ["M9", 616.28, 25.50], ["M9", 616.28, 29.50],
  ["M9", 681.08, 13.50], ["M9", 681.08, 17.50], ["M9", 681.08, 21.50], ["M9", 681.08, 25.50], ["M9", 681.08, 29.50],
  ["M9", 65.48, 48.50], ["M9", 65.48, 52.50], ["M9", 65.48, 56.50], ["M9", 65.48, 60.50], ["M9", 65.48, 64.50],
  ["M9", 130.28, 48.50], ["M9", 130.28, 52.50], ["M9", 130.28, 56.50], ["M9", 130.28, 60.50], ["M9", 130.28, 64.50],
  ["M9", 195.08, 48.50], ["M9", 195.08, 52.50], ["M9", 195.08, 56.50], ["M9", 195.08, 60.50], ["M9", 195.08, 64.50],
  ["M9", 259.88, 48.50], ["M9", 259.88, 52.50], ["M9", 259.88, 56.50], ["M9", 259.88, 60.50], ["M9", 259.88, 64.50],
  ["M9", 324.68, 48.50], ["M9", 324.68, 52.50], ["M9", 324.68, 56.50], ["M9", 324.68, 60.50], ["M9", 324.68, 64.50],
  ["M9", 389.48, 48.50], ["M9", 389.48, 52.50], ["M9", 389.48, 56.50], ["M9", 389.48, 60.50], ["M9", 389.48, 64.50],
  ["M9", 454.28, 48.50], ["M9", 454.28, 52.50], ["M9", 454.28, 56.50], ["M9", 454.28, 60.50], ["M9", 454.28, 64.50],
  ["M9", 519.08, 48.50], ["M9", 519.08, 52.50], ["M9", 519.08, 56.50], ["M9", 519.08, 60.50], ["M9", 519.08, 64.50],
  ["M9", 583.88, 48.50], ["M9", 583.88, 52.50], ["M9", 583.88, 56.50], ["M9", 583.88, 60.50], ["M9", 583.88, 64.50],
  ["M9", 648.68, 48.50], ["M9", 648.68, 52.50], ["M9", 648.68, 56.50], ["M9", 648.68, 60.50], ["M9", 648.68, 64.50],
  ["M9", 33.08, 83.50], ["M9", 33.08, 87.50], ["M9", 33.08, 91.50], ["M9", 33.08, 95.50], ["M9", 33.08, 99.50],
  ["M9", 97.88, 83.50], ["M9", 97.88, 87.50], ["M9", 97.88, 91.50], ["M9", 97.88, 95.50], ["M9", 97.88, 99.50],
  ["M9", 162.68, 83.50], ["M9", 162.68, 87.50], ["M9", 162.68, 91.50], ["M9", 162.68, 95.50], ["M9", 162.68, 99.50],
  ["M9", 227.48, 83.50], ["M9", 227.48, 87.50], ["M9", 227.48, 91.50], ["M9", 227.48, 95.50], ["M9", 227.48, 99.50],
  ["M9", 292.28, 83.50], ["M9", 292.28, 87.50], ["M9", 292.28, 91.50], ["M9", 292.28, 95.50], ["M9", 292.28, 99.50],
  ["M9", 357.08, 83.50], ["M9", 357.08, 87.50], ["M9", 357.08, 91.50], ["M9", 357.08, 95.50], ["M9", 357.08, 99.50],
  ["M9", 421.88, 83.50], ["M9", 421.88, 87.50], ["M9", 421.88, 91.50], ["M9", 421.88, 95.50], ["M9", 421.88, 99.50],
  ["M9", 486.68, 83.50], ["M9", 486.68, 87.50], ["M9", 486.68, 91.50], ["M9", 486.68, 95.50], ["M9", 486.68, 99.50],
  ["M9", 551.48, 83.50], ["M9", 551.48, 87.50], ["M9", 551.48, 91.50], ["M9", 551.48, 95.50], ["M9", 551.48, 99.50],
  ["M9", 616.28, 83.50], ["M9", 616.28, 87.50], ["M9", 616.28, 91.50], ["M9", 616.28, 95.50], ["M9", 616.28, 99.50],
  ["M9", 681.08, 83.50], ["M9", 681.08, 87.50], ["M9", 681.08, 91.50], ["M9", 681.08, 95.50], ["M9", 681.08, 99.50],
  ["M9", 65.48, 118.50], ["M9", 65.48, 122.50], ["M9", 65.48, 126.50], ["M9", 65.48, 130.50], ["M9", 65.48, 134.50],
  ["M9", 130.28, 118.50], ["M9", 130.28, 122.50], ["M9", 130.28, 126.50], ["M9", 130.28, 130.50], ["M9", 130.28, 134.50],
  ["M9", 195.08, 118.50], ["M9", 195.08, 122.50], ["M9", 195.08, 126.50], ["M9", 195.08, 130.50], ["M9", 195.08, 134.50],
  ["M9", 259.88, 118.50], ["M9", 259.88, 122.50], ["M9", 259.88, 126.50], ["M9", 259.88, 130.50], ["M9", 259.88, 134.50],
  ["M9", 324.68, 118.50], ["M9", 324.68, 122.50], ["M9", 324.68, 126.50], ["M9", 324.68, 130.50], ["M9", 324.68, 134.50],
  ["M9", 389.48, 118.50], ["M9", 389.48, 122.50], ["M9", 389.48, 126.50], ["M9", 389.48, 130.50], ["M9", 389.48, 134.50],
  ["M9", 454.28, 118.50], ["M9", 454.28, 122.50], ["M9", 454.28, 126.50], ["M9", 454.28, 130.50], ["M9", 454.28, 134.50],
  ["M9", 519.08, 118.50], ["M9", 519.08, 122.50], ["M9", 519.08, 126.50], ["M9", 519.08, 130.50], ["M9", 519.08, 134.50],
  ["M9", 583.88, 118.50], ["M9", 583.88, 122.50], ["M9", 583.88, 126.50], ["M9", 583.88, 130.50], ["M9", 583.88, 134.50],
  ["M9", 648.68, 118.50], ["M9", 648.68, 122.50], ["M9", 648.68, 126.50], ["M9", 648.68, 130.50], ["M9", 648.68, 134.50],
  ["M9", 33.08, 153.50], ["M9", 33.08, 157.50], ["M9", 33.08, 161.50], ["M9", 33.08, 165.50], ["M9", 33.08, 169.50],
  ["M9", 97.88, 153.50], ["M9", 97.88, 157.50], ["M9", 97.88, 161.50], ["M9", 97.88, 165.50], ["M9", 97.88, 169.50],
  ["M9", 162.68, 153.50], ["M9", 162.68, 157.50], ["M9", 162.68, 161.50], ["M9", 162.68, 165.50], ["M9", 162.68, 169.50],
  ["M9", 227.48, 153.50], ["M9", 227.48, 157.50], ["M9", 227.48, 161.50], ["M9", 227.48, 165.50], ["M9", 227.48, 169.50],
  ["M9", 292.28, 153.50], ["M9", 292.28, 157.50], ["M9", 292.28, 161.50], ["M9", 292.28, 165.50], ["M9", 292.28, 169.50],
  ["M9", 357.08, 153.50], ["M9", 357.08, 157.50], ["M9", 357.08, 161.50], ["M9", 357.08, 165.50], ["M9", 357.08, 169.50],
  ["M9", 421.88, 153.50], ["M9", 421.88, 157.50], ["M9", 421.88, 161.50], ["M9", 421.88, 165.50], ["M9", 421.88, 169.50],
  ["M9", 486.68, 153.50], ["M9", 486.68, 157.50], ["M9", 486.68, 161.50], ["M9", 486.68, 165.50], ["M9", 486.68, 169.50],
  ["M9", 551.48, 153.50], ["M9", 551.48, 157.50], ["M9", 551.48, 161.50], ["M9", 551.48, 165.50], ["M9", 551.48, 169.50],
  ["M9", 616.28, 153.50], ["M9", 616.28, 157.50], ["M9", 616.28, 161.50], ["M9", 616.28, 165.50], ["M9", 616.28, 169.50],
  ["M9", 681.08, 153.50], ["M9", 681.08, 157.50], ["M9", 681.08, 161.50], ["M9", 681.08, 165.50], ["M9", 681.08, 169.50],
  ["M9", 65.48, 188.50], ["M9", 65.48, 192.50], ["M9", 65.48, 196.50], ["M9", 65.48, 200.50], ["M9", 65.48, 204.50],
  ["M9", 130.28, 188.50], ["M9", 130.28, 192.50], ["M9", 130.28, 196.50], ["M9", 130.28, 200.50], ["M9", 130.28, 204.50],
  ["M9", 195.08, 188.50], ["M9", 195.08, 192.50], ["M9", 195.08, 196.50], ["M9", 195.08, 200.50], ["M9", 195.08, 204.50],
  ["M9", 259.88, 188.50], ["M9", 259.88, 192.50], ["M9", 259.88, 196.50], ["M9", 259.88, 200.50], ["M9", 259.88, 204.50],
  ["M9", 324.68, 188.50], ["M9", 324.68, 192.50], ["M9", 324.68, 196.50], ["M9", 324.68, 200.50], ["M9", 324.68, 204.50],
  ["M9", 389.48, 188.50], ["M9", 389.48, 192.50], ["M9", 389.48, 196.50], ["M9", 389.48, 200.50], ["M9", 389.48, 204.50],
  ["M9", 454.28, 188.50], ["M9", 454.28, 192.50], ["M9", 454.28, 196.50], ["M9", 454.28, 200.50], ["M9", 454.28, 204.50],
  ["M9", 519.08, 188.50], ["M9", 519.08, 192.50], ["M9", 519.08, 196.50], ["M9", 519.08, 200.50], ["M9", 519.08, 204.50],
  ["M9", 583.88, 188.50], ["M9", 583.88, 192.50], ["M9", 583.88, 196.50], ["M9", 583.88, 200.50], ["M9", 583.88, 204.50],
  ["M9", 648.68, 188.50], ["M9", 648.68, 192.50], ["M9", 648.68, 196.50], ["M9", 648.68, 200.50], ["M9", 648.68, 204.50],
  ["M9", 33.08, 223.50], ["M9", 33.08, 227.50], ["M9", 33.08, 231.50], ["M9", 33.08, 235.50], ["M9", 33.08, 239.50],
  ["M9", 97.88, 223.50], ["M9", 97.88, 227.50], ["M9", 97.88, 231.50], ["M9", 97.88, 235.50], ["M9", 97.88, 239.50],
  ["M9", 162.68, 223.50], ["M9", 162.68, 227.50], ["M9", 162.68, 231.50], ["M9", 162.68, 235.50], ["M9", 162.68, 239.50],
  ["M9", 227.48, 223.50], ["M9", 227.48, 227.50], ["M9", 227.48, 231.50], ["M9", 227.48, 235.50], ["M9", 227.48, 239.50],
  ["M9", 292.28, 223.50], ["M9", 292.28, 227.50], ["M9", 292.28, 231.50], ["M9", 292.28, 235.50], ["M9", 292.28, 239.50],
  ["M9", 357.08, 223.50], ["M9", 357.08, 227.50], ["M9", 357.08, 231.50], ["M9", 357.08, 235.50], ["M9", 357.08, 239.50],
  ["M9", 421.88, 223.50], ["M9", 421.88, 227.50], ["M9", 421.88, 231.50], ["M9", 421.88, 235.50], ["M9", 421.88, 239.50],
  ["M9", 486.68, 223.50], ["M9", 486.68, 227.50], ["M9", 486.68, 231.50], ["M9", 486.68, 235.50], ["M9", 486.68, 239.50],
  ["M9", 551.48, 223.50], ["M9", 551.48, 227.50], ["M9", 551.48, 231.50], ["M9", 551.48, 235.50], ["M9", 551.48, 239.50],
  ["M9", 616.28, 223.50], ["M9", 616.28, 227.50], ["M9", 616.28, 231.50], ["M9", 616.28, 235.50], ["M9", 616.28, 239.50],
  ["M9", 681.08, 223.50], ["M9", 681.08, 227.50], ["M9", 681.08, 231.50], ["M9", 681.08, 235.50], ["M9", 681.08, 239.50],
  ["M9", 65.48, 258.50], ["M9", 65.48, 262.50], ["M9", 65.48, 266.50], ["M9", 65.48, 270.50], ["M9", 65.48, 274.50],
  ["M9", 130.28, 258.50], ["M9", 130.28, 262.50], ["M9", 130.28, 266.50], ["M9", 130.28, 270.50], ["M9", 130.28, 274.50],
  ["M9", 195.08, 258.50], ["M9", 195.08, 262.50], ["M9", 195.08, 266.50], ["M9", 195.08, 270.50], ["M9", 195.08, 274.50],
  ["M9", 259.88, 258.50], ["M9", 259.88, 262.50], ["M9", 259.88, 266.50], ["M9", 259.88, 270.50], ["M9", 259.88, 274.50],
  ["M9", 324.68, 258.50], ["M9", 324.68, 262.50], ["M9", 324.68, 266.50], ["M9", 324.68, 270.50], ["M9", 324.68, 274.50],
  ["M9", 389.48, 258.50], ["M9", 389.48, 262.50], ["M9", 389.48, 266.50], ["M9", 389.48, 270.50], ["M9", 389.48, 274.50],
  ["M9", 454.28, 258.50], ["M9", 454.28, 262.50], ["M9", 454.28, 266.50], ["M9", 454.28, 270.50], ["M9", 454.28, 274.50],
  ["M9", 519.08, 258.50], ["M9", 519.08, 262.50], ["M9", 519.08, 266.50], ["M9", 519.08, 270.50], ["M9", 519.08, 274.50],
  ["M9", 583.88, 258.50], ["M9", 583.88, 262.50], ["M9", 583.88, 266.50], ["M9", 583.88, 270.50], ["M9", 583.88, 274.50],
  ["M9", 648.68, 258.50], ["M9", 648.68, 262.50], ["M9", 648.68, 266.50], ["M9", 648.68, 270.50], ["M9", 648.68, 274.50],
  ["M9", 33.08, 293.50], ["M9", 33.08, 297.50], ["M9", 33.08, 301.50], ["M9", 33.08, 305.50], ["M9", 33.08, 309.50],
  ["M9", 97.88, 293.50], ["M9", 97.88, 297.50], ["M9", 97.88, 301.50], ["M9", 97.88, 305.50], ["M9", 97.88, 309.50],
  ["M9", 162.68, 293.50], ["M9", 162.68, 297.50], ["M9", 162.68, 301.50], ["M9", 162.68, 305.50], ["M9", 162.68, 309.50],
  ["M9", 227.48, 293.50], ["M9", 227.48, 297.50], ["M9", 227.48, 301.50], ["M9", 227.48, 305.50], ["M9", 227.48, 309.50],
  ["M9", 292.28, 293.50], ["M9", 292.28, 297.50], ["M9", 292.28, 301.50], ["M9", 292.28, 305.50], ["M9", 292.28, 309.50],
  ["M9", 357.08, 293.50], ["M9", 357.08, 297.50], ["M9", 357.08, 301.50], ["M9", 357.08, 305.50], ["M9", 357.08, 309.50],
  ["M9", 421.88, 293.50], ["M9", 421.88, 297.50], ["M9", 421.88, 301.50], ["M9", 421.88, 305.50], ["M9", 421.88, 309.50],
  ["M9", 486.68, 293.50], ["M9", 486.68, 297.50], ["M9", 486.68, 301.50], ["M9", 486.68, 305.50], ["M9", 486.68, 309.50],
  ["M9", 551.48, 293.50], ["M9", 551.48, 297.50], ["M9", 551.48, 301.50], ["M9", 551.48, 305.50], ["M9", 551.48, 309.50],
  ["M9", 616.28, 293.50], ["M9", 616.28, 297.50], ["M9", 616.28, 301.50], ["M9", 616.28, 305.50], ["M9", 616.28, 309.50],
  ["M9", 681.08, 293.50], ["M9", 681.08, 297.50], ["M9", 681.08, 301.50], ["M9", 681.08, 305.50], ["M9", 681.08, 309.50],
]
sources.VSS = [
  ["M9", 70.88, 13.50], ["M9", 70.88, 17.50], ["M9", 70.88, 21.50], ["M9", 70.88, 25.50], ["M9", 70.88, 29.50],
  ["M9", 135.68, 13.50], ["M9", 135.68, 17.50], ["M9", 135.68, 21.50], ["M9", 135.68, 25.50], ["M9", 135.68, 29.50],
  ["M9", 200.48, 13.50], ["M9", 200.48, 17.50], ["M9", 200.48, 21.50], ["M9", 200.48, 25.50], ["M9", 200.48, 29.50],
  ["M9", 265.28, 13.50], ["M9", 265.28, 17.50], ["M9", 265.28, 21.50], ["M9", 265.28, 25.50], ["M9", 265.28, 29.50],
  ["M9", 330.08, 13.50], ["M9", 330.08, 17.50], ["M9", 330.08, 21.50], ["M9", 330.08, 25.50], ["M9", 330.08, 29.50],
  ["M9", 394.88, 13.50], ["M9", 394.88, 17.50], ["M9", 394.88, 21.50], ["M9", 394.88, 25.50], ["M9", 394.88, 29.50],
  ["M9", 459.68, 13.50], ["M9", 459.68, 17.50], ["M9", 459.68, 21.50], ["M9", 459.68, 25.50], ["M9", 459.68, 29.50],
  ["M9", 524.48, 13.50], ["M9", 524.48, 17.50], ["M9", 524.48, 21.50], ["M9", 524.48, 25.50], ["M9", 524.48, 29.50],
  ["M9", 589.28, 13.50], ["M9", 589.28, 17.50], ["M9", 589.28, 21.50], ["M9", 589.28, 25.50], ["M9", 589.28, 29.50],
  ["M9", 654.08, 13.50], ["M9", 654.08, 17.50], ["M9", 654.08, 21.50], ["M9", 654.08, 25.50], ["M9", 654.08, 29.50],
  ["M9", 38.48, 48.50], ["M9", 38.48, 52.50], ["M9", 38.48, 56.50], ["M9", 38.48, 60.50], ["M9", 38.48, 64.50],
  ["M9", 103.28, 48.50], ["M9", 103.28, 52.50], ["M9", 103.28, 56.50], ["M9", 103.28, 60.50], ["M9", 103.28, 64.50],
  ["M9", 168.08, 48.50], ["M9", 168.08, 52.50], ["M9", 168.08, 56.50], ["M9", 168.08, 60.50], ["M9", 168.08, 64.50],
  ["M9", 232.88, 48.50], ["M9", 232.88, 52.50], ["M9", 232.88, 56.50], ["M9", 232.88, 60.50], ["M9", 232.88, 64.50],
  ["M9", 297.68, 48.50], ["M9", 297.68, 52.50], ["M9", 297.68, 56.50], ["M9", 297.68, 60.50], ["M9", 297.68, 64.50],
  ["M9", 362.48, 48.50], ["M9", 362.48, 52.50], ["M9", 362.48, 56.50], ["M9", 362.48, 60.50], ["M9", 362.48, 64.50],
  ["M9", 427.28, 48.50], ["M9", 427.28, 52.50], ["M9", 427.28, 56.50], ["M9", 427.28, 60.50], ["M9", 427.28, 64.50],
  ["M9", 492.08, 48.50], ["M9", 492.08, 52.50], ["M9", 492.08, 56.50], ["M9", 492.08, 60.50], ["M9", 492.08, 64.50],
  ["M9", 556.88, 48.50], ["M9", 556.88, 52.50], ["M9", 556.88, 56.50], ["M9", 556.88, 60.50], ["M9", 556.88, 64.50],
  ["M9", 621.68, 48.50], ["M9", 621.68, 52.50], ["M9", 621.68, 56.50], ["M9", 621.68, 60.50], ["M9", 621.68, 64.50],
  ["M9", 686.48, 48.50], ["M9", 686.48, 52.50], ["M9", 686.48, 56.50], ["M9", 686.48, 60.50], ["M9", 686.48, 64.50],
  ["M9", 70.88, 83.50], ["M9", 70.88, 87.50], ["M9", 70.88, 91.50], ["M9", 70.88, 95.50], ["M9", 70.88, 99.50],
  ["M9", 135.68, 83.50], ["M9", 135.68, 87.50], ["M9", 135.68, 91.50], ["M9", 135.68, 95.50], ["M9", 135.68, 99.50],
  ["M9", 200.48, 83.50], ["M9", 200.48, 87.50], ["M9", 200.48, 91.50], ["M9", 200.48, 95.50], ["M9", 200.48, 99.50],
  ["M9", 265.28, 83.50], ["M9", 265.28, 87.50], ["M9", 265.28, 91.50], ["M9", 265.28, 95.50], ["M9", 265.28, 99.50],
  ["M9", 330.08, 83.50], ["M9", 330.08, 87.50], ["M9", 330.08, 91.50], ["M9", 330.08, 95.50], ["M9", 330.08, 99.50],
  ["M9", 394.88, 83.50], ["M9", 394.88, 87.50], ["M9", 394.88, 91.50], ["M9", 394.88, 95.50], ["M9", 394.88, 99.50],
  ["M9", 459.68, 83.50], ["M9", 459.68, 87.50], ["M9", 459.68, 91.50], ["M9", 459.68, 95.50], ["M9", 459.68, 99.50],
  ["M9", 524.48, 83.50], ["M9", 524.48, 87.50], ["M9", 524.48, 91.50], ["M9", 524.48, 95.50], ["M9", 524.48, 99.50],
  ["M9", 589.28, 83.50], ["M9", 589.28, 87.50], ["M9", 589.28, 91.50], ["M9", 589.28, 95.50], ["M9", 589.28, 99.50],
  ["M9", 654.08, 83.50], ["M9", 654.08, 87.50], ["M9", 654.08, 91.50], ["M9", 654.08, 95.50], ["M9", 654.08, 99.50],
  ["M9", 38.48, 118.50], ["M9", 38.48, 122.50], ["M9", 38.48, 126.50], ["M9", 38.48, 130.50], ["M9", 38.48, 134.50],
  ["M9", 103.28, 118.50], ["M9", 103.28, 122.50], ["M9", 103.28, 126.50], ["M9", 103.28, 130.50], ["M9", 103.28, 134.50],
  ["M9", 168.08, 118.50], ["M9", 168.08, 122.50], ["M9", 168.08, 126.50], ["M9", 168.08, 130.50], ["M9", 168.08, 134.50],
  ["M9", 232.88, 118.50], ["M9", 232.88, 122.50], ["M9", 232.88, 126.50], ["M9", 232.88, 130.50], ["M9", 232.88, 134.50],
  ["M9", 297.68, 118.50], ["M9", 297.68, 122.50], ["M9", 297.68, 126.50], ["M9", 297.68, 130.50], ["M9", 297.68, 134.50],
  ["M9", 362.48, 118.50], ["M9", 362.48, 122.50], ["M9", 362.48, 126.50], ["M9", 362.48, 130.50], ["M9", 362.48, 134.50],
  ["M9", 427.28, 118.50], ["M9", 427.28, 122.50], ["M9", 427.28, 126.50], ["M9", 427.28, 130.50], ["M9", 427.28, 134.50],
  ["M9", 492.08, 118.50], ["M9", 492.08, 122.50], ["M9", 492.08, 126.50], ["M9", 492.08, 130.50], ["M9", 492.08, 134.50],
  ["M9", 556.88, 118.50], ["M9", 556.88, 122.50], ["M9", 556.88, 126.50], ["M9", 556.88, 130.50], ["M9", 556.88, 134.50],
  ["M9", 621.68, 118.50], ["M9", 621.68, 122.50], ["M9", 621.68, 126.50], ["M9", 621.68, 130.50], ["M9", 621.68, 134.50],
  ["M9", 686.48, 118.50], ["M9", 686.48, 122.50], ["M9", 686.48, 126.50], ["M9", 686.48, 130.50], ["M9", 686.48, 134.50],
  ["M9", 70.88, 153.50], ["M9", 70.88, 157.50], ["M9", 70.88, 161.50], ["M9", 70.88, 165.50], ["M9", 70.88, 169.50],
  ["M9", 135.68, 153.50], ["M9", 135.68, 157.50], ["M9", 135.68, 161.50], ["M9", 135.68, 165.50], ["M9", 135.68, 169.50],
  ["M9", 200.48, 153.50], ["M9", 200.48, 157.50], ["M9", 200.48, 161.50], ["M9", 200.48, 165.50], ["M9", 200.48, 169.50],
  ["M9", 265.28, 153.50], ["M9", 265.28, 157.50], ["M9", 265.28, 161.50], ["M9", 265.28, 165.50], ["M9", 265.28, 169.50],
  ["M9", 330.08, 153.50], ["M9", 330.08, 157.50], ["M9", 330.08, 161.50], ["M9", 330.08, 165.50], ["M9", 330.08, 169.50],
  ["M9", 394.88, 153.50], ["M9", 394.88, 157.50], ["M9", 394.88, 161.50], ["M9", 394.88, 165.50], ["M9", 394.88, 169.50],
  ["M9", 459.68, 153.50], ["M9", 459.68, 157.50], ["M9", 459.68, 161.50], ["M9", 459.68, 165.50], ["M9", 459.68, 169.50],
  ["M9", 524.48, 153.50], ["M9", 524.48, 157.50], ["M9", 524.48, 161.50], ["M9", 524.48, 165.50], ["M9", 524.48, 169.50],
  ["M9", 589.28, 153.50], ["M9", 589.28, 157.50], ["M9", 589.28, 161.50], ["M9", 589.28, 165.50], ["M9", 589.28, 169.50],
  ["M9", 654.08, 153.50], ["M9", 654.08, 157.50], ["M9", 654.08, 161.50], ["M9", 654.08, 165.50], ["M9", 654.08, 169.50],
  ["M9", 38.48, 188.50], ["M9", 38.48, 192.50], ["M9", 38.48, 196.50], ["M9", 38.48, 200.50], ["M9", 38.48, 204.50],
  ["M9", 103.28, 188.50], ["M9", 103.28, 192.50], ["M9", 103.28, 196.50], ["M9", 103.28, 200.50], ["M9", 103.28, 204.50],
  ["M9", 168.08, 188.50], ["M9", 168.08, 192.50], ["M9", 168.08, 196.50], ["M9", 168.08, 200.50], ["M9", 168.08, 204.50],
  ["M9", 232.88, 188.50], ["M9", 232.88, 192.50], ["M9", 232.88, 196.50], ["M9", 232.88, 200.50], ["M9", 232.88, 204.50],
  ["M9", 297.68, 188.50], ["M9", 297.68, 192.50], ["M9", 297.68, 196.50], ["M9", 297.68, 200.50], ["M9", 297.68, 204.50],
  ["M9", 362.48, 188.50], ["M9", 362.48, 192.50], ["M9", 362.48, 196.50], ["M9", 362.48, 200.50], ["M9", 362.48, 204.50],
  ["M9", 427.28, 188.50], ["M9", 427.28, 192.50], ["M9", 427.28, 196.50], ["M9", 427.28, 200.50], ["M9", 427.28, 204.50],
  ["M9", 492.08, 188.50], ["M9", 492.08, 192.50], ["M9", 492.08, 196.50], ["M9", 492.08, 200.50], ["M9", 492.08, 204.50],
  ["M9", 556.88, 188.50], ["M9", 556.88, 192.50], ["M9", 556.88, 196.50], ["M9", 556.88, 200.50], ["M9", 556.88, 204.50],
  ["M9", 621.68, 188.50], ["M9", 621.68, 192.50], ["M9", 621.68, 196.50], ["M9", 621.68, 200.50], ["M9", 621.68, 204.50],
  ["M9", 686.48, 188.50], ["M9", 686.48, 192.50], ["M9", 686.48, 196.50], ["M9", 686.48, 200.50], ["M9", 686.48, 204.50],
  ["M9", 70.88, 223.50], ["M9", 70.88, 227.50], ["M9", 70.88, 231.50], ["M9", 70.88, 235.50], ["M9", 70.88, 239.50],
  ["M9", 135.68, 223.50], ["M9", 135.68, 227.50], ["M9", 135.68, 231.50], ["M9", 135.68, 235.50], ["M9", 135.68, 239.50],
  ["M9", 200.48, 223.50], ["M9", 200.48, 227.50], ["M9", 200.48, 231.50], ["M9", 200.48, 235.50], ["M9", 200.48, 239.50],
  ["M9", 265.28, 223.50], ["M9", 265.28, 227.50], ["M9", 265.28, 231.50], ["M9", 265.28, 235.50], ["M9", 265.28, 239.50],
  ["M9", 330.08, 223.50], ["M9", 330.08, 227.50], ["M9", 330.08, 231.50], ["M9", 330.08, 235.50], ["M9", 330.08, 239.50],
  ["M9", 394.88, 223.50], ["M9", 394.88, 227.50], ["M9", 394.88, 231.50], ["M9", 394.88, 235.50], ["M9", 394.88, 239.50],
  ["M9", 459.68, 223.50], ["M9", 459.68, 227.50], ["M9", 459.68, 231.50], ["M9", 459.68, 235.50], ["M9", 459.68, 239.50],
  ["M9", 524.48, 223.50], ["M9", 524.48, 227.50], ["M9", 524.48, 231.50], ["M9", 524.48, 235.50], ["M9", 524.48, 239.50],
  ["M9", 589.28, 223.50], ["M9", 589.28, 227.50], ["M9", 589.28, 231.50], ["M9", 589.28, 235.50], ["M9", 589.28, 239.50],
  ["M9", 654.08, 223.50], ["M9", 654.08, 227.50], ["M9", 654.08, 231.50], ["M9", 654.08, 235.50], ["M9", 654.08, 239.50],
  ["M9", 38.48, 258.50], ["M9", 38.48, 262.50], ["M9", 38.48, 266.50], ["M9", 38.48, 270.50], ["M9", 38.48, 274.50],
  ["M9", 103.28, 258.50], ["M9", 103.28, 262.50], ["M9", 103.28, 266.50], ["M9", 103.28, 270.50], ["M9", 103.28, 274.50],
  ["M9", 168.08, 258.50], ["M9", 168.08, 262.50], ["M9", 168.08, 266.50], ["M9", 168.08, 270.50], ["M9", 168.08, 274.50],
  ["M9", 232.88, 258.50], ["M9", 232.88, 262.50], ["M9", 232.88, 266.50], ["M9", 232.88, 270.50], ["M9", 232.88, 274.50],
  ["M9", 297.68, 258.50], ["M9", 297.68, 262.50], ["M9", 297.68, 266.50], ["M9", 297.68, 270.50], ["M9", 297.68, 274.50],
  ["M9", 362.48, 258.50], ["M9", 362.48, 262.50], ["M9", 362.48, 266.50], ["M9", 362.48, 270.50], ["M9", 362.48, 274.50],
  ["M9", 427.28, 258.50], ["M9", 427.28, 262.50], ["M9", 427.28, 266.50], ["M9", 427.28, 270.50], ["M9", 427.28, 274.50],
  ["M9", 492.08, 258.50], ["M9", 492.08, 262.50], ["M9", 492.08, 266.50], ["M9", 492.08, 270.50], ["M9", 492.08, 274.50],
  ["M9", 556.88, 258.50], ["M9", 556.88, 262.50], ["M9", 556.88, 266.50], ["M9", 556.88, 270.50], ["M9", 556.88, 274.50],
  ["M9", 621.68, 258.50], ["M9", 621.68, 262.50], ["M9", 621.68, 266.50], ["M9", 621.68, 270.50], ["M9", 621.68, 274.50],
  ["M9", 686.48, 258.50], ["M9", 686.48, 262.50], ["M9", 686.48, 266.50], ["M9", 686.48, 270.50], ["M9", 686.48, 274.50],
  ["M9", 70.88, 293.50], ["M9", 70.88, 297.50], ["M9", 70.88, 301.50], ["M9", 70.88, 305.50], ["M9", 70.88, 309.50],
  ["M9", 135.68, 293.50], ["M9", 135.68, 297.50], ["M9", 135.68, 301.50], ["M9", 135.68, 305.50], ["M9", 135.68, 309.50],
  ["M9", 200.48, 293.50], ["M9", 200.48, 297.50], ["M9", 200.48, 301.50], ["M9", 200.48, 305.50], ["M9", 200.48, 309.50],
  ["M9", 265.28, 293.50], ["M9", 265.28, 297.50], ["M9", 265.28, 301.50], ["M9", 265.28, 305.50], ["M9", 265.28, 309.50],
  ["M9", 330.08, 293.50], ["M9", 330.08, 297.50], ["M9", 330.08, 301.50], ["M9", 330.08, 305.50], ["M9", 330.08, 309.50],
  ["M9", 394.88, 293.50], ["M9", 394.88, 297.50], ["M9", 394.88, 301.50], ["M9", 394.88, 305.50], ["M9", 394.88, 309.50],
  ["M9", 459.68, 293.50], ["M9", 459.68, 297.50], ["M9", 459.68, 301.50], ["M9", 459.68, 305.50], ["M9", 459.68, 309.50],
  ["M9", 524.48, 293.50], ["M9", 524.48, 297.50], ["M9", 524.48, 301.50], ["M9", 524.48, 305.50], ["M9", 524.48, 309.50],
  ["M9", 589.28, 293.50], ["M9", 589.28, 297.50], ["M9", 589.28, 301.50], ["M9", 589.28, 305.50], ["M9", 589.28, 309.50],
  ["M9", 654.08, 293.50], ["M9", 654.08, 297.50], ["M9", 654.08, 301.50], ["M9", 654.08, 305.50], ["M9", 654.08, 309.50],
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
