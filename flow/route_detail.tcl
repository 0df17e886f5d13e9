source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

open_checkpoint 9_groute.odb {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {estimate_parasitics -global_routing}

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}[tool_options detailed_route]
refresh_timing [list extract_parasitics -ext_model_file $rcx_rules]
report_stage route_detail_first "detailed route, before repair, SS and FF, extracted wires"
tool_step after_detailed_route

set violations [router_violations]
save_checkpoint 10_routed.odb

# timing on extracted wires; extraction comes after the save, because it drops the router's patches
refresh_timing [list extract_parasitics -ext_model_file $rcx_rules]
report_stage route_detail "detailed route and repair, SS and FF, extracted wires"
set report [open $build_dir/reports/route_detail.txt a]
puts $report "router violations left: $violations"
close $report
