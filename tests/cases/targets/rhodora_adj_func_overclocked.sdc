# the func constraints with 400 ps of setup uncertainty on the core clock, which no core path meets
source constraints/rhodora_adj_func.sdc
set_clock_uncertainty -setup 400 [get_clocks core_clk]
