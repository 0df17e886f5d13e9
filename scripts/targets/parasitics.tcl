# Wires of a placed level, estimated from placement and written as SPEF, so that the flat session
# can run ahead of routing. A routed level brings its own extracted SPEF from the flow.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/asap7.tcl

read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [macro_libs]] {
  read_liberty $lib
}
read_def $::env(DEF)

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
