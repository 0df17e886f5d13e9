set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/asap7.tcl
source $flow_dir/timing_queries.tcl

set target_name $::env(TARGET)
set report_file $::env(REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set failures {}

# every way out of a target ends here, so that a miss and a broken input both exit non-zero
proc target_fail {message} {
  global target_name
  puts "TARGET FAIL $target_name: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    target_fail "input missing: $path"
  }
  return $path
}

proc judge {ok message} {
  global failures
  if {$ok} {
    report_line "pass  $message"
  } else {
    report_line "FAIL  $message"
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc open_report {title {origin ""}} {
  global report_file report_channel stage
  file mkdir [file dirname $report_file]
  set report_channel [open $report_file.part w]
  puts $report_channel "$title ([expr {$origin eq "" ? "$stage layout" : $origin}])"
  puts $report_channel ""
}

proc report_line {{text ""}} {
  global report_channel
  puts $report_channel $text
}

# The report is renamed into place only when the target passes, so that make runs a miss again.
proc close_report {figure value unit} {
  global report_channel report_file failures target_name
  puts $report_channel ""
  puts $report_channel "FIGURE $figure $value $unit"
  close $report_channel
  puts "FIGURE $figure $value $unit"
  if {[llength $failures]} {
    file rename -force $report_file.part $report_file.failed
    target_fail "[llength $failures] missed, first: [lindex $failures 0] (report in $report_file.failed)"
  }
  file rename -force $report_file.part $report_file
  file delete -force $report_file.failed
  puts "TARGET PASS $target_name"
}

# corner of a per-corner report, from CORNER
proc target_corner {} {
  if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF}} {
    target_fail "no corner given (CORNER must be SS, TT or FF)"
  }
  return $::env(CORNER)
}

# netlist and parasitics of a level as built at this stage
proc level_netlist {dir} {
  global stage
  return [require_file $dir/[dict get {final final.v placed placed.v} $stage]]
}

proc level_parasitics {dir} {
  global stage
  if {$stage eq "final"} {
    return [require_file $dir/final.spef]
  }
  return [require_file $::env(PLACED_SPEF_DIR)/[file tail $dir].spef]
}

proc read_corner_libraries {corner} {
  foreach lib [concat [corner_libs $corner] [macro_libs]] {
    read_liberty [require_file $lib]
  }
}

proc read_cell_lefs {} {
  global tech_lef
  read_lef [require_file $tech_lef]
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef [require_file $lef]
  }
}

# a file of edits to the loaded design, for the runs on bad inputs
proc apply_edits {} {
  if {[info exists ::env(TARGET_EDIT)] && $::env(TARGET_EDIT) ne ""} {
    report_line "edits from [file tail $::env(TARGET_EDIT)]"
    source [require_file $::env(TARGET_EDIT)]
  }
}

# The partition's crossing exceptions are kept in its own constraints, which the flat session does
# not read. They are collected by running that file with stub commands and replayed on each instance,
# with the partition's clocks renamed to the top's.
proc partition_exceptions {sdc} {
  set stub [interp create]
  $stub eval {
    set recorded {}
    proc get_pins {args} {return [list pins [lindex $args end]]}
    proc get_clocks {args} {return [list clocks [lindex $args end]]}
    proc get_ports {args} {return [list ports [lindex $args end]]}
    proc all_clocks {} {return {clocks *}}
    proc all_inputs {} {return {ports *}}
    proc all_outputs {} {return {ports *}}
    proc at_mean_arrival {clock} {return [list -clock $clock]}
    proc set_max_delay {args} {lappend ::recorded [concat set_max_delay $args]}
    proc set_false_path {args} {lappend ::recorded [concat set_false_path $args]}
    proc set_min_delay {args} {lappend ::recorded [concat set_min_delay $args]}
    proc set_multicycle_path {args} {lappend ::recorded [concat set_multicycle_path $args]}
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
      set_driving_cell set_load set_timing_derate set_input_delay set_output_delay set_clock_groups source} {
      proc $command {args} {}
    }
  }
  set source [open $sdc]
  $stub eval [read $source]
  close $source
  set recorded [$stub eval {set recorded}]
  interp delete $stub
  return $recorded
}

proc flat_clock_name {name channel} {
  if {[regexp {^(rx_clk\S*|tx_clk)$} $name]} {
    return ch${channel}_$name
  }
  return $name
}

proc flat_objects {object channel} {
  lassign $object kind patterns
  switch $kind {
    pins {
      set prefixed {}
      foreach pattern $patterns {
        lappend prefixed u_channel$channel/$pattern
      }
      return [get_pins $prefixed]
    }
    clocks {
      set names {}
      foreach pattern $patterns {
        lappend names [flat_clock_name $pattern $channel]
      }
      return [get_clocks $names]
    }
  }
  return ""
}

# Only exceptions between the partition's own registers are replayed. Those from its ports are
# covered by the top's constraints on the same nets. With hold_paths 0 the hold false paths are
# left out, so that the early side of a crossing can be measured.
proc replay_partition_exceptions {sdc channels {hold_paths 1}} {
  set count 0
  foreach exception [partition_exceptions $sdc] {
    set command [lindex $exception 0]
    set options [lrange $exception 1 end]
    if {[lsearch -exact $options -hold] >= 0 && !$hold_paths} {
      continue
    }
    set from_kind [lindex [lindex $options [expr {[lsearch -exact $options -from] + 1}]] 0]
    if {$from_kind ne "pins"} {
      continue
    }
    foreach channel $channels {
      set arguments {}
      foreach option $options {
        if {[llength $option] == 2 && [lindex $option 0] in {pins clocks}} {
          lappend arguments [flat_objects $option $channel]
        } else {
          lappend arguments $option
        }
      }
      $command {*}$arguments
      incr count
    }
  }
  return $count
}

# partition instances of the flat session, by the prefix of their cell names
proc partition_channels {} {
  set channels {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_channel(\d+)/} [$inst getName] -> channel]} {
      dict set channels $channel 1
    }
  }
  return [lsort -integer [dict keys $channels]]
}

# the top's netlist with the partition's linked into each of its instances, each instance with the
# partition's parasitics, at one corner
proc load_flat_design {corner {hold_paths 1}} {
  global top_dir partition_dir channels
  set top_dir $::env(TOP_DIR)
  set partition_dir $::env(PARTITION_DIR)
  set sdc [require_file $::env(SDC_FILE)]
  set partition_sdc [require_file $::env(PARTITION_SDC)]
  read_cell_lefs
  read_corner_libraries $corner
  read_verilog [level_netlist $top_dir]
  read_verilog [level_netlist $partition_dir]
  link_design -hier rhodora_adj

  set channels [partition_channels]
  if {[llength $channels] != 4} {
    target_fail "expected four partition instances in the flat netlist, found [llength $channels]"
  }
  foreach channel $channels {
    read_spef -path u_channel$channel [level_parasitics $partition_dir]
  }
  read_spef [level_parasitics $top_dir]

  set ::clock_tree_built 1
  read_sdc $sdc
  set replayed [replay_partition_exceptions $partition_sdc $channels $hold_paths]
  if {$replayed == 0} {
    target_fail "no crossing exceptions of the partition were replayed"
  }
  report_line "netlists: [level_netlist $top_dir], [level_netlist $partition_dir] in u_channel[join $channels {, u_channel}]"
  report_line "parasitics: [level_parasitics $top_dir], [level_parasitics $partition_dir] for each instance"
  report_line "constraints: $sdc, and $replayed crossing exceptions of [file tail $partition_sdc] replayed on the instances"
  report_line "corner: $corner, [sta::network_leaf_instance_count] cells"
  report_line ""
}

# the partition alone, from its routed database and parasitics, at one corner
proc load_partition {corner} {
  global stage
  set dir $::env(PARTITION_DIR)
  set database $dir/[dict get {final 11_final.odb placed 7_placed.odb} $stage]
  read_corner_libraries $corner
  read_db [require_file $database]
  read_spef [level_parasitics $dir]
  set ::clock_tree_built 1
  read_sdc [require_file $::env(PARTITION_SDC)]
  report_line "layout: $database, parasitics: [level_parasitics $dir]"
  report_line "constraints: $::env(PARTITION_SDC), corner $corner"
  report_line ""
}

# Clock arrival at the clock pins of registers and macros, less the arrival at the clock's source
# port. Unlike the flow's clock_arrivals, a pin without an arrival fails the target and no partition
# tree is added, because the flat session times the partitions' own trees.
proc sink_arrivals {clock} {
  set source [lindex [get_property $clock sources] 0]
  set origin [get_property $source arrival_max_rise]
  if {$origin eq ""} {
    set origin 0.0
  }
  set arrivals {}
  foreach pin [clock_sink_pins $clock] {
    set arrival [late_clock_arrival $pin]
    if {$arrival eq ""} {
      target_fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {$arrival - $origin}] [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
  }
  return [lsort -real -index 0 $arrivals]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
