source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
open_checkpoint 7_placed.odb $corner

# the level above drives the ports with cells of its own, so the view leaves the driver cells out
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $build_dir/abstract_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::env(SDC_FILE) $build_dir/abstract_$corner.sdc
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name ${level}_[string tolower $corner] $build_dir/${level}_[string tolower $corner].lib
