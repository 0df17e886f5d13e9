# Memory-channel partition: limits from the specification.
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.1375
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.1375
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.05, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.4]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Outline fixed at RTL freeze: 168.4 x 168.4 um, the routed partition's cell area at the
# specification's 68% utilization.
[[goal]]
figure = "die_area_um2"
min = 28200
max = 28400
