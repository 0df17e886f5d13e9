source [file join [file dirname [info script]] common.tcl]

open_checkpoint [expr {[info exists ::env(ROUTED_CHECKPOINT)] ? $::env(ROUTED_CHECKPOINT) : "10_routed.odb"}]

# fillers and decaps in every gap, all on the supply nets
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# database, layout and netlist first, because extraction drops the router's patches
save_checkpoint 11_final.odb
write_def $build_dir/final.def
set physical_only [list $tap_master]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] eq "CORE_SPACER" || [lsearch -exact $fill_cells [$cell getName]] >= 0} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
