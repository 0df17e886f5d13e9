# times in ps, capacitance in fF

# core clock
set core_period 709
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane and transmit clocks
# the 879 MHz period is cut to 1137.5 ps to cover +200 ppm
set lane_period 1137.5
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
set_clock_uncertainty -setup 25 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk* tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# test_mode is held low, so every clock mux passes its functional clock and scan_clk reaches no register
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low, so the scan flops take their functional input and the clock gates their enable
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional operation, and every clock mux blocks it here
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports tx_data*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
    set arrival($clock) [at_mean_arrival $clock]
}

# receive lanes
# Data is valid from 400 ps after a lane clock edge at the pin to 50 ps after the next one. The input
# register captures on the falling edge, which fits any lane insertion up to about 600 ps.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 400 [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 50 [get_ports rx_data$lane*]
}

# transmit lanes
set_output_delay -clock tx_clk -max 400 [get_ports tx_data*]
set_output_delay -clock tx_clk -min 0 [get_ports tx_data*]

# core-side ports
# The boundary with the top is registered. Each port's external delay is its budget for the top's side of
# the path, counted from the partition's mean core_clk arrival: port, direction, budget (ps). Each budget
# is the top's side measured across the hierarchy on the routed layouts of trial R9a at SS (the
# partition_budgets target, worst bit of the four instances, with the whole wire between the levels
# counted as the top's) plus 25 ps for the top's later builds, rounded up to 5 ps. cfg_rdata keeps only
# 5 ps over its measured 535.4 ps: with 25 ps its registers, clocked some 25 ps after the partition's
# reference, missed by 18.5 ps (trial R9b). The target fails when a measured side exceeds its budget. A fixed 60% of the cycle (426 ps) on every port gave the inputs
# 80 to 280 ps more than the top uses and the outputs req_ready, cfg_done and cfg_rdata up to 110 ps less.
set core_side_budgets {
    req_valid       in  350
    req_key[*]      in  375
    req_slot[*]     in  350
    free_valid      in  190
    free_node[*]    in  215
    free_place      in  175
    cfg_valid       in  330
    cfg_write       in  340
    cfg_addr[*]     in  350
    cfg_wdata[*]    in  370
    req_ready       out 545
    join_hit        out 450
    join_valid      out 320
    join_node[*]    out 355
    join_first[*]   out 350
    join_length[*]  out 335
    join_next[*]    out 370
    join_next_valid out 335
    fill_valid      out 340
    fill_failed     out 390
    fill_first[*]   out 350
    fill_length[*]  out 390
    fill_head[*]    out 355
    fill_head_valid out 330
    fill_data[*]    out 425
    cfg_done        out 485
    cfg_rdata[*]    out 540
}

# The loop's variables carry a prefix of their own, because the flow reads this file inside its own
# scripts, whose variables it would otherwise overwrite.
foreach {budget_port budget_direction budget_ps} $core_side_budgets {
    set budget_ports [get_ports $budget_port]
    if {$budget_direction eq "in"} {
        set_input_delay {*}$arrival(core_clk) -max $budget_ps $budget_ports
        set_input_delay {*}$arrival(core_clk) -min 0 $budget_ports
    } else {
        set_output_delay {*}$arrival(core_clk) -max $budget_ps $budget_ports
        set_output_delay {*}$arrival(core_clk) -min 0 $budget_ports
    }
}

# scan ports
# The chains do not shift in this mode, but each end flop runs on its own domain's clock. Chains 0 to 10
# are on core_clk, 11 to 14 on the lane clocks and 15 on tx_clk. Both ends of a chain are timed to its clock
# with a fifth of its period outside, so that no chain end is left unconstrained.
set chain_clocks [concat [lrepeat 11 core_clk] {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set outside [expr {ceil(0.2 * ($clock eq "core_clk" ? $core_period : $lane_period))}]
    set_input_delay {*}$arrival($clock) -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival($clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival($clock) -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
# Each reset is asserted asynchronously and released through reset synchronizers, so its path to them is
# only bounded, at the 500 ps crossing limit.
set_max_delay 500 -ignore_clock_latency -from $resets
# The first synchronizer flop may see a release at any time and the second one resolves it, so no removal
# or hold check applies on this path.
set_false_path -hold -from $resets

# receive lanes into core
# The elastic buffers' write pointers are Gray coded, so each bit is bounded from its launch flop to the first
# synchronizer flop, and the pointer is never seen more than one step wrong.
set_max_delay 500 -ignore_clock_latency -from [get_pins g_lane*.u_rx_lane.write_gray*/CLK] -to [get_clocks core_clk]
# the two synchronizer flops in core absorb any sampling time, so the Gray write pointers need no hold check
set_false_path -hold -from [get_pins g_lane*.u_rx_lane.write_gray*/CLK] -to [get_clocks core_clk]
# Buffer words are read only once the write pointer that covers them has passed both synchronizer flops,
# so the read mux is bounded like the pointer that guards it.
set_max_delay 500 -ignore_clock_latency -from [get_pins g_lane*.u_rx_lane.buffer_words*/CLK] -to [get_clocks core_clk]
# buffer words are stable whenever core reads them, so they need no hold check
set_false_path -hold -from [get_pins g_lane*.u_rx_lane.buffer_words*/CLK] -to [get_clocks core_clk]
set lane_status [get_pins {g_lane*.u_rx_lane.u_block_lock.locked*/CLK g_lane*.u_rx_lane.u_block_lock.lock_lost_toggle*/CLK}]
# lock state and the lock-lost toggle are single bits into two- and three-flop synchronizers in core
set_max_delay 500 -ignore_clock_latency -from $lane_status -to [get_clocks core_clk]
# the synchronizers absorb any sampling time of the lock state and lock-lost toggle, so no hold check applies
set_false_path -hold -from $lane_status -to [get_clocks core_clk]

# core into receive lanes
# The read pointers are Gray coded, so each bit is bounded from its launch flop to the first synchronizer flop
# in its lane.
set_max_delay 500 -ignore_clock_latency -from [get_pins u_rx_deskew.read_gray*/CLK] -to [get_clocks rx_clk*]
# the two synchronizer flops in each lane absorb any sampling time, so the read pointers need no hold check
set_false_path -hold -from [get_pins u_rx_deskew.read_gray*/CLK] -to [get_clocks rx_clk*]

# lane register handshakes
set lane_registers u_channel_regs.g_lane*.u_lane_control
# the request toggle is a single bit into a two-flop synchronizer in its lane
set_max_delay 500 -ignore_clock_latency -from [get_pins $lane_registers.request_q*/CLK] -to [get_clocks rx_clk*]
# the lane's synchronizer absorbs any sampling time of the request toggle, so no hold check applies
set_false_path -hold -from [get_pins $lane_registers.request_q*/CLK] -to [get_clocks rx_clk*]
set held [get_pins $lane_registers.held_data_q*/CLK]
# The held write data stays still from the request toggle until the acknowledge returns, and the lane
# register loads it only once the request has passed both synchronizer flops in the lane.
set_max_delay 500 -ignore_clock_latency -from $held -to [get_clocks rx_clk*]
# the held write data is stable whenever the lane loads it, so it needs no hold check
set_false_path -hold -from $held -to [get_clocks rx_clk*]
set lane_side [get_pins $lane_registers.acknowledge_q*/CLK]
# The acknowledge toggle is a single bit into a two-flop synchronizer in core. Reads are answered from the
# core's copy, so the lane register itself reaches nothing in core.
set_max_delay 500 -ignore_clock_latency -from $lane_side -to [get_clocks core_clk]
# the acknowledge synchronizer absorbs any sampling time, so no hold check applies
set_false_path -hold -from $lane_side -to [get_clocks core_clk]

# core into transmit
set fifo_write_side [get_pins {g_tx_lane*.u_tx_lane_fifo.write_gray_q*/CLK g_tx_lane*.u_tx_lane_fifo.storage_q*/CLK}]
# The transmit FIFOs' write pointers are Gray coded and bounded from launch flop to first synchronizer flop.
# Their words are read only behind the synchronized pointer, so the read mux is bounded alike.
set_max_delay 500 -ignore_clock_latency -from $fifo_write_side -to [get_clocks tx_clk]
# the write pointer synchronizers absorb any sampling time, and the words are stable when read
set_false_path -hold -from $fifo_write_side -to [get_clocks tx_clk]

# transmit into core
# the transmit FIFOs' read pointers are Gray coded and bounded from launch flop to first synchronizer flop
set_max_delay 500 -ignore_clock_latency -from [get_pins g_tx_lane*.u_tx_lane_fifo.read_gray_q*/CLK] -to [get_clocks core_clk]
# the read pointer synchronizers in core absorb any sampling time, so no hold check applies
set_false_path -hold -from [get_pins g_tx_lane*.u_tx_lane_fifo.read_gray_q*/CLK] -to [get_clocks core_clk]
# the started flag is a single bit into a two-flop synchronizer in core, and it changes once after each reset
set_max_delay 500 -ignore_clock_latency -from [get_pins tx_started_q*/CLK] -to [get_clocks core_clk]
set_false_path -hold -from [get_pins tx_started_q*/CLK] -to [get_clocks core_clk]
