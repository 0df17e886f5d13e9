source [file join [file dirname [info script]] session.tcl]

# Registers on port paths are held near the mean clock arrival that the port budgets count from: within
# 5% of the period or 30 ps of it, whichever is wider, at every corner, and register clock pins to 60 ps
# of slew at TT. These are the sign-off command's bars for ASAP7 (clocks check). The mean is taken by the
# constraints' own procedure, midway between early and late arrival, over the registers outside macros.
set offset_percent 5.0
set offset_floor 30.0
set slew_limit 60.0

# port groups of each mode, with the clock whose mean arrival their delays count from
set mode_ports {
  func {
    core_clk {lookup_valid lookup_cfg lookup_data* lookup_ready confirm_* result_* scan_in* scan_out*}
  }
  shift {
    scan_clk {scan_in* scan_out* scan_en lookup_valid lookup_cfg lookup_data* lookup_ready confirm_* result_*}
  }
}

set corner [target_corner]
if {![info exists ::env(MODE)] || ![dict exists $mode_ports $::env(MODE)]} {
  target_fail "no mode given (MODE must be func or shift)"
}
set mode $::env(MODE)
if {$stage ne "final"} {
  target_fail "the port registers are judged on the routed layout only"
}

open_report "registers on port paths against the mean clock arrival, top level, $mode mode, $corner corner"
set top_dir $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set database [require_file $top_dir/11_final.odb]
set partition_view [require_file $partition_dir/adj_channel_[string tolower $corner].lib]
set mode_sdc [require_file constraints/rhodora_adj_$mode.sdc]
read_corner_libraries $corner
read_liberty $partition_view
read_db $database
read_spef [level_parasitics $top_dir]
set ::clock_tree_built 1
read_sdc $mode_sdc
report_line "layout: $database, parasitics: [level_parasitics $top_dir], partitions by $partition_view"
report_line "constraints: $mode_sdc"
report_line ""
apply_edits

# ports and their registers, as clock pins: the endpoints of an input's timed paths, the startpoints
# of an output's
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set inst [get_property $pin instance]
  if {$inst eq ""} {
    return ""
  }
  return [get_pins -quiet [get_full_name $inst]/CLK]
}

proc port_clock_pins {port} {
  if {[get_property $port direction] eq "input"} {
    set side endpoint
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set side startpoint
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  set pins {}
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [clock_pin_of $pin]
    if {$clock_pin ne ""} {
      dict set pins [get_full_name $clock_pin] $clock_pin
    } else {
      dict set pins [get_full_name $pin] ""
    }
  }
  return $pins
}

set judged {}
dict for {clock_name patterns} [dict get $mode_ports $mode] {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    target_fail "clock $clock_name is not defined by $mode_sdc"
  }
  set period [get_property $clock period]
  set limit [expr {max($offset_percent / 100.0 * $period, $offset_floor)}]
  set found [::clock_arrival::sinks $clock_name]
  if {[dict size $found] != 1} {
    target_fail "no clock arrival at the registers of $clock_name"
  }
  set sinks [lindex [dict values $found] 0]
  set mean [::clock_arrival::mean $sinks]
  report_line [format "%s: period %.1f ps, mean arrival %.1f ps over %d registers, limit +/-%.1f ps" \
    $clock_name $period $mean [dict size $sinks] $limit]
  report_line ""
  report_line [format "%-16s %6s %6s %9s %9s  %s" "ports" "regs" "other" "earliest" "latest" "furthest register"]

  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      target_fail "no port matches $pattern"
    }
    set registers {}
    set others {}
    foreach port $ports {
      dict for {name pin} [port_clock_pins $port] {
        if {$pin ne "" && [dict exists $sinks $pin]} {
          dict set registers $name [expr {[dict get $sinks $pin] - $mean}]
        } else {
          dict set others $name 1
        }
      }
    }
    # a group whose timed paths reach only partitions, SRAMs or clock gates, or none at all (a port under
    # case analysis), has nothing to judge here
    if {![dict size $registers]} {
      report_line [format "%-16s %6d %6d %9s %9s  %s" $pattern 0 [dict size $others] - - "no timed path to a register of the top"]
      continue
    }
    set sorted [lsort -real -stride 2 -index 1 $registers]
    set earliest [lindex $sorted 1]
    set latest [lindex $sorted end]
    set furthest [expr {abs($earliest) > abs($latest) ? [lindex $sorted 0] : [lindex $sorted end-1]}]
    report_line [format "%-16s %6d %6d %+9.1f %+9.1f  %s" $pattern [dict size $registers] [dict size $others] \
      $earliest $latest $furthest]
    dict set judged $clock_name,$pattern [list $earliest $latest $furthest $limit]
  }
  report_line ""
}
report_line "regs: registers of the top on the group's paths; other: partition pins, SRAM pins and clock gates,"
report_line "which the mean leaves out as the constraints' procedure does; offsets from the mean in ps"
report_line ""

if {![dict size $judged]} {
  target_fail "no register of the top on any port path"
}
set worst 0.0
dict for {key result} $judged {
  lassign $result earliest latest furthest limit
  set offset [expr {max(abs($earliest), abs($latest))}]
  set worst [expr {max($worst, $offset)}]
  judge [expr {$offset <= $limit}] [format "%s registers within %.1f ps of the mean: %.1f ps at %s" \
    [string map {, " "} $key] $limit $offset $furthest]
}

# slew at the register and macro clock pins, judged at TT
if {$corner eq "TT"} {
  set slew_worst 0.0
  set slew_pin ""
  set pins 0
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $slew_worst} {
          set slew_worst $slew
          set slew_pin [get_full_name $pin]
        }
      }
      incr pins
    }
  }
  if {$pins == 0} {
    target_fail "no register clock pin in $mode mode"
  }
  report_line [format "clock-pin slew at %d register and macro clock pins: worst %.1f ps at %s" $pins $slew_worst $slew_pin]
  judge [expr {$slew_worst <= $slew_limit}] [format "clock-pin slew %.1f ps, limit %.0f" $slew_worst $slew_limit]
}

close_report port_register_offset_${mode}_[string tolower $corner] [format %.1f $worst] ps
