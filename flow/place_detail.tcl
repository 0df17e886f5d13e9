source [file join [file dirname [info script]] common.tcl]

open_checkpoint 6_scan_stitch.odb
use_repair_offsets
read_constraints
read_placement_budgets
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers, then slew, load and fanout, scan_en among them; ports wired to partition pins alone
# get a buffer too, because sign-off asks for one at every port that switches
buffer_ports

# The wire between a port and its buffer stays as it is. A later hold repair put its buffers there, on the
# confirm port, which delayed all 80 registers behind it and left two ports without a buffer of their own
# (run R7).
# scan_en and test_mode are left out too: they are under case analysis, so buffer_ports gives them no
# buffer, and held they kept test_mode's 51 fF of wire unbuffered at 450 ps of slew (run R9b).
set free_ports [list scan_clk scan_en test_mode]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend free_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net ne "NULL" && [get_full_name $port] ni $free_ports} {
    $net setDoNotTouch 1
  }
}
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
repair_design_with_test_nets

# setup with ideal clocks, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 7_placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v
