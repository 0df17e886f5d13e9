# times in ps, capacitance in fF

# scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# test_mode is held high, so every clock mux passes scan_clk and the functional clock ports reach no register
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are blocked at the clock muxes while test_mode is high, so their ports are held
# low and carry no timed path.
set_case_analysis 0 [get_ports {core_clk ch*_rx_clk* ch*_tx_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so their delays take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan -max 1000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan -max 1000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# functional ports
# Every register and SRAM runs on scan_clk while the chains shift, so the functional ports are timed against
# it with the scan budget, and none is left unconstrained.
set data_inputs [get_ports {lookup_valid lookup_cfg lookup_data* confirm_* result_ready ch*_rx_data*}]
set data_outputs [get_ports {lookup_ready result_valid result_data* result_seq* ch*_tx_data*}]
set_input_delay {*}$scan -max 1000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 1000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# asynchronous resets
set resets [get_ports {core_rst_n ch*_rx_rst_n* ch*_tx_rst_n}]
# Each reset is asserted asynchronously and released through reset synchronizers, so its path to them is
# only bounded, at the 500 ps crossing limit.
set_max_delay 500 -ignore_clock_latency -from $resets
# The first synchronizer flop may see a release at any time and the second one resolves it, so no removal
# or hold check applies on this path.
set_false_path -hold -from $resets
