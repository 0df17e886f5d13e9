# times in ps, capacitance in fF

# core clock
set core_period 709
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane and transmit clocks
# the 879 MHz period is cut to 1137.5 ps to cover +200 ppm
set lane_period 1137.5
foreach channel {0 1 2 3} {
    foreach lane {0 1 2 3} {
        create_clock -name ch${channel}_rx_clk$lane -period $lane_period [get_ports ch${channel}_rx_clk$lane]
    }
    create_clock -name ch${channel}_tx_clk -period $lane_period [get_ports ch${channel}_tx_clk]
}
set_clock_uncertainty -setup 25 [get_clocks {ch*_rx_clk* ch*_tx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {ch*_rx_clk* ch*_tx_clk}]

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
set_load 5 [get_ports ch*_tx_data*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so their delays take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The top's mean clock arrival leaves out the partitions' registers, whose mean lies later, so timing of
# the whole block gives the input budgets less room than this view does. The layout's repair stages add
# that offset to the input budgets (repair_input_offset), and every report and sign-off reads them as
# they stand here.
set input_offset [expr {[info exists ::repair_input_offset] ? $::repair_input_offset : 0}]

# lookup
set lookup_inputs [get_ports {lookup_valid lookup_cfg lookup_data*}]
set_input_delay {*}$core -max [expr {285 + $input_offset}] $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max 320 [get_ports lookup_ready]
set_output_delay {*}$core -min 0 [get_ports lookup_ready]

# confirm
set_input_delay {*}$core -max [expr {355 + $input_offset}] [get_ports confirm_*]
set_input_delay {*}$core -min 0 [get_ports confirm_*]

# result
set result_outputs [get_ports {result_valid result_data* result_seq*}]
set_output_delay {*}$core -max 320 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max [expr {355 + $input_offset}] [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# receive and transmit lanes
# Receive data is valid from 400 ps after a lane clock edge at the pin to 50 ps after the next one, and the
# partition captures it on the falling edge.
foreach channel {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set rx_data [get_ports ch${channel}_rx_data$lane*]
        set_input_delay -clock ch${channel}_rx_clk$lane -max 400 $rx_data
        set_input_delay -clock ch${channel}_rx_clk$lane -min 50 $rx_data
    }
    set tx_data [get_ports ch${channel}_tx_data*]
    set_output_delay -clock ch${channel}_tx_clk -max 400 $tx_data
    set_output_delay -clock ch${channel}_tx_clk -min 0 $tx_data
}

# scan ports
# The chains do not shift in this mode, but each end flop runs on its own domain's clock. Chains 0 to 17
# are the top's own, on core_clk, and chain 18 + 16C + k is chain k of channel C (0 to 10 on core_clk,
# 11 to 14 on the lane clocks, 15 on the transmit clock). Both ends of a chain are timed to its clock with
# a fifth of its period outside, so that no chain end is left unconstrained.
set chain_clocks [lrepeat 18 core_clk]
foreach channel {0 1 2 3} {
    lappend chain_clocks {*}[lrepeat 11 core_clk]
    foreach lane {0 1 2 3} {
        lappend chain_clocks ch${channel}_rx_clk$lane
    }
    lappend chain_clocks ch${channel}_tx_clk
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    if {$clock eq "core_clk"} {
        set at $core
        set outside [expr {ceil(0.2 * $core_period)}]
    } else {
        # the lane and transmit clocks reach no register of the top, so these ends count from the pin
        set at [list -clock $clock]
        set outside [expr {ceil(0.2 * $lane_period)}]
    }
    set_input_delay {*}$at -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$at -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$at -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$at -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
set resets [get_ports {core_rst_n ch*_rx_rst_n* ch*_tx_rst_n}]
# Each reset is asserted asynchronously and released through reset synchronizers, so its path to them is
# only bounded, at the 500 ps crossing limit.
set_max_delay 500 -ignore_clock_latency -from $resets
# The first synchronizer flop may see a release at any time and the second one resolves it, so no removal
# or hold check applies on this path.
set_false_path -hold -from $resets
