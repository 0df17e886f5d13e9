include = "signoff/rhodora_adj.limits.toml"
design = "design.json"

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
