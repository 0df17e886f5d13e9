source [file join [file dirname [info script]] common.tcl]

# The port budgets count from the register nearest the mean clock arrival, so the wires and the
# built tree are in place before the constraints pick it, at the slow corner.
open_checkpoint 11_final.odb SS
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
