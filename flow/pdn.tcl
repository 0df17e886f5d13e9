source [file join [file dirname [info script]] common.tcl]

open_checkpoint 2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the standard cells, up to the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
  if {[dict exists $grid_cut_pitch $lower-$layer]} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $grid_cut_pitch $lower-$layer]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# srams take the M5 straps on their M4 pins
set srams [instances_of $macro_masters]
if {[llength $srams]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
    -halo [lrepeat 4 $macro_halo] -cells $macro_masters
  add_pdn_connect -grid sram -layers {M4 M5}
}

# partitions join the M7 straps on their M6 supply pins
if {[info exists partition_master]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -orient {R0 MY} \
    -halo [lrepeat 4 $macro_halo] -cells $partition_master
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6-M7]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn.odb
