lassign $argv written_sdc committed_slacks written_slacks
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc read_text {path} {
  if {![file readable $path]} {
    puts "SDC CHECK FAIL: input missing: $path"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# plain SDC only, so that the file reads in any timer without the sign-off installation
set sdc_commands {create_clock create_generated_clock current_design group_path set_case_analysis set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units}
set command ""
set first_line 0
set line_number 0
set commands 0
foreach line [split [read_text $written_sdc] "\n"] {
  incr line_number
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  incr commands
  set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  regsub -all {\{[^{}]*\}} $command {} bare
  if {$word ni $sdc_commands} {
    fail "[file tail $written_sdc]:$first_line: $word is no SDC command"
  } elseif {[string first "\$" $bare] >= 0 || [regexp {\[\s*expr\M} $bare]} {
    fail "[file tail $written_sdc]:$first_line: a variable or an expression is left"
  }
  set command ""
}
if {$command ne "" || $commands == 0} {
  fail "[file tail $written_sdc]: incomplete or empty"
}
puts "[file tail $written_sdc]: $commands commands"

# worst slack of each path group and check, which must be equal to the thousandth of a ps
proc read_slacks {path} {
  set slacks {}
  foreach line [split [string trim [read_text $path]] "\n"] {
    if {[llength $line] != 4 || [lindex $line 1] ni {setup hold}} {
      puts "SDC CHECK FAIL: $path: line not understood: $line"
      exit 1
    }
    dict set slacks [lrange $line 0 1] [lrange $line 2 3]
  }
  if {![dict size $slacks]} {
    puts "SDC CHECK FAIL: $path: no path groups"
    exit 1
  }
  return $slacks
}
set committed [read_slacks $committed_slacks]
set written [read_slacks $written_slacks]
puts [format "%-14s %-6s %12s %12s %10s" group check committed written endpoints]
foreach key [lsort -unique [concat [dict keys $committed] [dict keys $written]]] {
  foreach {name slacks} [list committed $committed written $written] {
    if {![dict exists $slacks $key]} {
      fail "$key: no such group with the $name constraints"
    }
  }
  if {![dict exists $committed $key] || ![dict exists $written $key]} {
    continue
  }
  lassign [dict get $committed $key] before before_count
  lassign [dict get $written $key] after after_count
  puts [format "%-14s %-6s %12s %12s %10s" {*}$key $before $after $before_count]
  if {$before ne $after || $before_count != $after_count} {
    fail "$key: worst slack $after ps on $after_count endpoints, committed constraints $before ps on $before_count"
  }
}

if {$failures} {
  puts "SDC CHECK FAIL: $failures differences in [file tail $written_sdc]"
  exit 1
}
puts "SDC CHECK PASS: [file tail $written_sdc]"
