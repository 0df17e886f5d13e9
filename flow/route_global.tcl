source [file join [file dirname [info script]] common.tcl]

open_checkpoint 8_shift_hold.odb {SS FF}
use_repair_offsets
refresh_timing {estimate_parasitics -placement}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# A route with overflow is kept, so that its congestion can be read, and the stage fails at its end.
# A fixed count of rounds keeps the router from ending early on the last few edges over capacity.
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion_first.rpt
refresh_timing {estimate_parasitics -global_routing}
report_stage route_global_first "global route, before repair, SS and FF, wires from the global routes"

# Slew and load, then setup and hold, each with the cells it moves routed again. Slews are repaired
# to a quarter under the limit, because extracted wires later read up to 17% slower than here.
global_route -start_incremental
repair_design_with_test_nets -slew_margin 25
detailed_placement
global_route -end_incremental
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so this repair runs only under a kit that has some
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas
  detailed_placement
  check_antennas -report_file $build_dir/reports/antenna_global.txt
} else {
  puts "no antenna rules in the technology LEF"
}

check_placement -verbose

# A last full route gives the guides for detailed routing and the congestion that is left. The markers
# of the earlier routes stay in the database and would be written into its report again.
file delete -force $build_dir/reports/congestion.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
refresh_timing {estimate_parasitics -global_routing}
report_stage route_global "global route and repair, SS and FF, wires from the global routes"
save_checkpoint 9_groute.odb

# the router writes its report only where gcells stay over capacity
set overflow 0
if {[file exists $build_dir/reports/congestion.rpt]} {
  set source [open $build_dir/reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $source]]
  close $source
}
set report [open $build_dir/reports/route_global.txt a]
puts $report "gcells over capacity after the last global route: $overflow"
close $report
if {$overflow > 0} {
  error "$overflow gcells over capacity, see reports/congestion.rpt"
}
