source [file join [file dirname [info script]] common.tcl]

open_checkpoint 7_placed.odb
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
