source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
set name $::env(ABSTRACT_NAME)
open_checkpoint $::env(ABSTRACT_CHECKPOINT) $corner

# the level above drives the ports with cells of its own, so the view leaves the driver cells out
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build_dir/${name}_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::env(SDC_FILE) $build_dir/${name}_$corner.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A routed layout gives its extracted wires and its built tree, a placed one estimates both. The
# wires are read before the constraints too, because the port budgets count from the register
# nearest the mean clock arrival, which is picked as the constraints are read.
if {$::env(ABSTRACT_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(ABSTRACT_SPEF)
  read_constraints
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $level $build_dir/${name}_[string tolower $corner].lib
