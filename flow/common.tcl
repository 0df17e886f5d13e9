set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/asap7.tcl
source $flow_dir/$level.tcl

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# hardened partitions placed in this level, as LEF and slow Liberty
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]

proc read_libraries {{corner SS}} {
  global block_libs
  foreach lib [concat [corner_libs $corner] [macro_libs] $block_libs] {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  global tech_lef block_lefs
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] [macro_lefs] $block_lefs] {
    read_lef $lef
  }
}

proc open_checkpoint {name {corner SS}} {
  global build_dir
  read_libraries $corner
  read_db $build_dir/$name
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name
}

# 5% on-chip variation, 10% on the typical-only sram views
proc read_constraints {} {
  global rc_script dont_use_cells macro_masters
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master $macro_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
  source $rc_script
  set_dont_use $dont_use_cells
}

# Placement and repair can hold a port's paths to less than the constraints allow, where the level
# above needs the rest of the bound. Reports and views take the constraints as written.
proc read_placement_budgets {} {
  global input_budgets
  if {![info exists input_budgets]} {
    return
  }
  dict for {port limit} $input_budgets {
    set_max_delay $limit -ignore_clock_latency -from [get_ports $port]
  }
}

# instances of these masters, in natural name order (u_channel10 after u_channel9)
proc instances_of {masters} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
