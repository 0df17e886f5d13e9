set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/asap7.tcl
source $flow_dir/$level.tcl
source $flow_dir/timing_queries.tcl

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# hardened partitions placed in this level, as LEF and slow Liberty
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]

# a partition's view of another corner lies beside its slow one
proc block_corner_libs {corner} {
  global block_libs
  set files {}
  foreach lib $block_libs {
    regsub {_ss\.lib$} $lib "_[string tolower $corner].lib" lib
    lappend files $lib
  }
  return $files
}

# one corner, or several under their lower-case names (ss, ff)
proc read_libraries {{corners SS}} {
  set ::session_corners [string tolower $corners]
  if {[llength $corners] == 1} {
    foreach lib [concat [corner_libs $corners] [macro_libs] [block_corner_libs $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [macro_libs] [block_corner_libs $corner]] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef block_lefs
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] [macro_lefs] $block_lefs] {
    read_lef $lef
  }
}

proc open_checkpoint {name {corners SS}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$name
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name
}

# 5% on-chip variation, 10% on the typical-only sram views
proc read_constraints {} {
  global rc_script dont_use_cells clock_gate_dont_use macro_masters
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
  set_dont_use $clock_gate_dont_use
}

# Placement and repair can hold a port's paths to less than the constraints allow, where the level
# above needs the rest of the bound. Reports and views take the constraints as written.
proc read_placement_budgets {} {
  global input_budgets partition_pin_budgets partition_master
  if {[info exists input_budgets]} {
    dict for {port limit} $input_budgets {
      set_max_delay $limit -ignore_clock_latency -from [get_ports $port]
    }
  }
  if {[info exists partition_pin_budgets]} {
    set partitions [lmap inst [instances_of $partition_master] {$inst getName}]
    dict for {port limit} $partition_pin_budgets {
      set_max_delay $limit -ignore_clock_latency -from [get_ports $port] \
        -to [get_pins [lmap partition $partitions {string cat $partition / $port}]]
    }
  }
}

# scan_en and test_mode are held constant in both modes, so timing sees no slew on their trees; they
# are freed while slew, load and fanout are repaired, so that their trees are built to the limits too
proc repair_design_with_test_nets {args} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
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

# Options and steps that only the layout tool in use has. Its hook file defines
# tool_options_COMMAND and tool_step_NAME, and without one they are left out.
proc tool_options {command} {
  if {[llength [info procs ::tool_options_$command]]} {
    return [::tool_options_$command]
  }
  return {}
}

proc tool_step {name args} {
  if {[llength [info procs ::tool_step_$name]]} {
    return [::tool_step_$name {*}$args]
  }
  return {}
}

# Stages that repair setup time the top's input ports against the whole block's mean clock arrival, by
# the level's flat_input_offset, and the other stages read the budgets unchanged.
proc use_repair_offsets {} {
  if {[info exists ::flat_input_offset]} {
    set ::repair_input_offset $::flat_input_offset
  }
}

# constraints once the clock tree stands, with its wires priced as routed on the clock layer
proc read_tree_constraints {} {
  global clock_wire_layer
  set ::clock_tree_built 1
  read_constraints
  read_placement_budgets
  set_wire_rc -clock -layer $clock_wire_layer
}

# Port budgets count from the register nearest the mean clock arrival, which is picked when the
# constraints are read. Once the tree stands they are therefore read again after the wires are
# priced, and the wires priced again for the loads that the constraints set.
proc refresh_timing {parasitics} {
  read_tree_constraints
  {*}$parasitics
  read_tree_constraints
  {*}$parasitics
}

# worst and total negative slack, and failing endpoints, of one corner and side
proc slack_summary {corner side} {
  set scene [expr {[llength $::session_corners] > 1 ? [list -corner $corner] : {}}]
  set worst ""
  foreach end [find_timing_paths {*}$scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths {*}$scene -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

# The clock tree inside a partition, from the max_clock_tree_path arc of its timing view at the
# session's first corner, in ps.
# Cells that are no partition have none.
proc block_tree_delay {cell pin} {
  global block_tree_delays
  if {![info exists block_tree_delays]} {
    set block_tree_delays {}
    foreach lib [block_corner_libs [lindex $::session_corners 0]] {
      set source [open $lib]
      set text [read $source]
      close $source
      regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
      set scale [dict get {ps 1.0 ns 1000.0} $unit]
      regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> block
      foreach {match name body} [regexp -all -inline {pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n    \}} $text] {
        foreach {arc value} [regexp -all -inline {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $body] {
          dict set block_tree_delays $block/$name [expr {$value * $scale}]
        }
      }
    }
  }
  if {[dict exists $block_tree_delays $cell/$pin]} {
    return [dict get $block_tree_delays $cell/$pin]
  }
  return 0.0
}

# Clock arrival (latency) at the clock pins of registers, macros and partitions, late side of the
# first corner. Clock gates are left out, because the tree reaches them early on purpose. The earlier
# edge counts, so that a register behind an inverter is read from the clock's falling edge. A
# partition pin adds the partition's own tree, as its timing view gives it.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [clock_sink_pins [get_name $clock]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [late_clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival + [block_tree_delay $cell [get_property $pin lib_pin_name]]}]
    lappend arrivals [list $arrival [get_full_name $pin] $cell]
  }
  return [lsort -real -index 0 $arrivals]
}

# timing at each corner, clock arrivals, limits and size, into reports/NAME.txt
proc report_stage {name title} {
  global build_dir level
  set report [open $build_dir/reports/$name.txt w]
  puts $report "$level, $title"
  puts $report ""
  puts $report [format "%-6s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]
  foreach corner $::session_corners {
    foreach side {max min} check {setup hold} {
      lassign [slack_summary $corner $side] worst total failing
      puts $report [format "%-6s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
    }
  }
  puts $report ""
  puts $report "clock arrival at register, macro and partition clock pins, late, first corner (ps)"
  puts $report [format "%-12s %8s %8s %8s %8s %8s" clock pins earliest latest spread "1%-99%"]
  foreach clock [all_clocks] {
    set arrivals [clock_arrivals $clock]
    set count [llength $arrivals]
    if {$count == 0} {
      continue
    }
    set low [lindex $arrivals [expr {$count / 100}] 0]
    set high [lindex $arrivals [expr {$count * 99 / 100}] 0]
    set first [lindex $arrivals 0 0]
    set last [lindex $arrivals end 0]
    puts $report [format "%-12s %8d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $count $first $last [expr {$last - $first}] [expr {$high - $low}]]
  }
  puts $report ""
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts $report [format "standard cells %d, %.0f um2 (fill and taps left out)" $cells $area]
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/$name.txt
  report_clock_skew >> $build_dir/reports/$name.txt
}

