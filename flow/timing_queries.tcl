# path groups: the clocks by name, then path delays and asynchronous checks
proc timing_groups {} {
  set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach group [sta::path_group_names] {
    if {$group ni $groups && $group ne "unconstrained"} {
      lappend groups $group
    }
  }
  return $groups
}

# worst and total negative slack, failing and all endpoints of one path group and side, from one
# path to each endpoint
proc group_slack {group side} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $ends]]
}

# Clock pins of the registers and macros on a clock. Clock gates are left out, because the tree
# reaches them early on purpose.
proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Late clock arrival at a pin, empty where none. Of the two edges the earlier counts, so that a
# register behind an inverter is read from the falling edge of the clock.
proc late_clock_arrival {pin} {
  set arrival ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne "" && ($arrival eq "" || $value < $arrival)} {
      set arrival $value
    }
  }
  return $arrival
}
