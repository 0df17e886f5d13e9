source [file join [file dirname [info script]] common.tcl]

open_checkpoint 4_scan_swap.odb
read_constraints
read_placement_budgets
set_routing_layers -signal $min_routing_layer-$max_routing_layer

foreach {pattern sites} $placement_padding {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

global_placement -timing_driven -routability_driven -density $place_density

save_checkpoint 5_global.odb
