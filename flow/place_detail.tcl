source [file join [file dirname [info script]] common.tcl]

open_checkpoint 6_scan_stitch.odb
read_constraints
read_placement_budgets
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers, then slew, load and fanout, scan_en among them; a port wired to partition
# pins alone gets no buffer of its own, because the partitions buffer their pins
set direct_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set partition_pins 0
  foreach iterm [$net getITerms] {
    incr partition_pins [[[$iterm getInst] getMaster] isBlock]
  }
  if {$partition_pins > 0 && $partition_pins == [llength [$net getITerms]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend direct_nets $net
  }
}
buffer_ports
foreach net $direct_nets {
  $net setDoNotTouch 0
}
repair_tie_fanout -separation 1 [join $tie_low /]
repair_tie_fanout -separation 1 [join $tie_high /]
repair_design

# setup with ideal clocks, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 7_placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells [list $tap_master] $build_dir/placed.v
