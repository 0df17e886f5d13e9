source [file join [file dirname [info script]] common.tcl]

open_checkpoint $::env(ABSTRACT_CHECKPOINT)
write_abstract_lef -bloat_occupied_layers $build_dir/$::env(ABSTRACT_NAME).lef
