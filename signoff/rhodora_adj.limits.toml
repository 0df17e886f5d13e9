# Adjacency prefetch resolver top: limits from the specification.
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ch*_rx_clk*"
modes = ["func"]
period_ns = 1.1375
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ch*_tx_clk"
modes = ["func"]
period_ns = 1.1375
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "confirm_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ch*_rx_data*"
modes = ["func"]
input_ns = [0.05, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ch*_tx_data*"
modes = ["func"]
output_ns = [0.0, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_response_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_result_interval_cycles"
max = 1.0

# Outline fixed at RTL freeze: 719.3 x 336.0 um (2.14:1), the top's placed area at the
# specification's 62% utilization, with the four partitions at their fixed outline.
[[goal]]
figure = "die_area_um2"
min = 240800
max = 242000
