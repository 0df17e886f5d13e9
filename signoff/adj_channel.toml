include = "signoff/adj_channel.limits.toml"
patience = 2
design = "designs/adj_channel.json"

[files]
synth = "build/adj_channel/1_synth.v"
def = "build/adj_channel/final.def"
gds = "build/adj_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adj_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adj_channel_shift.sdc"]

# the top's memories, simulated when the top's bench runs this partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets of the partition. The core-side ports face the top across a registered boundary, and
# 60% of the core cycle is outside the partition, as the functional SDC derives.
# Core-side port budgets of the partition, as core_side_budgets in constraints/adj_channel_func.sdc sets
# them from the top's measured side of each boundary path (specification, Partition port budgets). A
# pattern that covers two groups of the table (join_next* the bus and join_next_valid, fill_head* the bus
# and fill_head_valid) takes the smaller budget.
[[timing.port]]
name = ["req_valid", "req_slot*", "cfg_addr*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["req_key*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["free_valid"]
modes = ["func"]
input_ns = [0.0, 0.19]

[[timing.port]]
name = ["free_node*"]
modes = ["func"]
input_ns = [0.0, 0.215]

[[timing.port]]
name = ["free_place"]
modes = ["func"]
input_ns = [0.0, 0.175]

[[timing.port]]
name = ["cfg_valid"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["cfg_write"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["join_hit"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["join_valid"]
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["join_node*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["fill_head*"]
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["join_first*", "fill_first*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["join_length*", "join_next*"]
modes = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["fill_valid"]
modes = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["fill_failed", "fill_length*"]
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["fill_data*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["cfg_done"]
modes = ["func"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.54]


[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "rx_data*", "tx_data*", "req_*", "join_*", "fill_*", "free_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus is 32 bits wide at every level, and no register of the partition is wider than 24 bits"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain it clears"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx_lane.write_gray", "u_rx_deskew.read_gray", "g_tx_lane*.u_tx_lane_fifo.write_gray_q", "g_tx_lane*.u_tx_lane_fifo.read_gray_q"]
reason = "Gray pointers of the elastic buffers and transmit FIFOs, of which one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx_lane.u_block_lock.locked", "g_lane*.u_rx_lane.u_block_lock.lock_lost_toggle"]
reason = "lane lock state and the lock-lost toggle, single bits that the core only counts and reports"

[[crossing]]
scheme = "synchroniser"
from = ["tx_started_q"]
reason = "transmit-started flag, a single bit that rises once after a transmit reset, read by the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_regs.g_lane*.u_lane_control.request_q", "u_channel_regs.g_lane*.u_lane_control.acknowledge_q"]
reason = "request and acknowledge toggles of the lane register handshake"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_rx_lane.buffer_words", "g_tx_lane*.u_tx_lane_fifo.storage_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_channel_regs.g_lane*.u_lane_control.held_data_q"]
reason = "lane register write data, held still in core from the request toggle until the acknowledge returns; reads are answered from the core's copy, so the lane register reaches nothing in core"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties scan_out low"
