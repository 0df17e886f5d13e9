source [file join [file dirname [info script]] common.tcl]

# In shift mode scan_clk reaches every domain through its clock mux, so a path that crosses between
# domains in functional mode, such as a Gray pointer into its synchronizer, is timed as one clock.
# Its hold is repaired here, with the shift constraints, after the functional repair of the tree.
open_checkpoint 8_cts.odb {SS FF}
regsub {_func\.sdc$} $::env(SDC_FILE) _shift.sdc ::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {estimate_parasitics -placement}
report_stage shift_hold_first "shift mode after the clock tree, SS and FF, wires estimated from placement"

# Port paths are left to the port budgets, which count from the tree and which this session does not
# apply, so that it sees every input from 0 ps. Only paths between registers are repaired here.
if {$shift_hold_repair} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}

refresh_timing {estimate_parasitics -placement}
report_stage shift_hold "shift mode after its hold repair, SS and FF, wires estimated from placement"
save_checkpoint 8_shift_hold.odb
