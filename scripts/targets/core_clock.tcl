source [file join [file dirname [info script]] session.tcl]

set insertion_limit 640.0
set skew_limit 120.0
set partition_skew_limit 60.0

set corner [target_corner]
open_report "core_clk insertion and skew across the hierarchy, $corner corner, late"
load_flat_design $corner
apply_edits

set arrivals [sink_arrivals [get_clocks core_clk]]
if {[llength $arrivals] == 0} {
  target_fail "no register or macro clock pins on core_clk"
}

# every SRAM placed must be reached
set macros_placed 0
foreach master $macro_masters {
  incr macros_placed [llength [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
}
set macro_sinks {}
foreach sink $arrivals {
  if {[lindex $sink 2] in $macro_masters} {
    lappend macro_sinks $sink
  }
}
if {$macros_placed == 0 || [llength $macro_sinks] != $macros_placed} {
  target_fail "core_clk reaches [llength $macro_sinks] of $macros_placed SRAMs"
}

# sinks by level: the top's own, and each partition instance
set groups {}
foreach sink $arrivals {
  lassign $sink arrival pin cell
  set group top
  regexp {^(u_channel\d+)/} $pin -> group
  dict lappend groups $group $sink
}

report_line "arrival from the core_clk port (ps)"
report_line [format "%-12s %8s %8s %8s %8s %8s  %s" level sinks macros earliest latest skew "latest sink"]
foreach group [concat top [lmap channel $channels {string cat u_channel $channel}]] {
  set sinks [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  if {![llength $sinks]} {
    target_fail "no core_clk sinks found in $group"
  }
  set macros 0
  foreach sink $sinks {
    if {[lindex $sink 2] in $macro_masters} {
      incr macros
    }
  }
  set first [lindex $sinks 0 0]
  set last [lindex $sinks end 0]
  report_line [format "%-12s %8d %8d %8.1f %8.1f %8.1f  %s" $group [llength $sinks] $macros $first $last \
    [expr {$last - $first}] [lindex $sinks end 1]]
  dict set spans $group [list $first $last]
}
set first [lindex $macro_sinks 0 0]
set last [lindex $macro_sinks end 0]
report_line [format "%-12s %8d %8d %8.1f %8.1f %8.1f  %s" macros [llength $macro_sinks] [llength $macro_sinks] $first $last \
  [expr {$last - $first}] [lindex $macro_sinks end 1]]
set first [lindex $arrivals 0 0]
set last [lindex $arrivals end 0]
set skew [expr {$last - $first}]
report_line [format "%-12s %8d %8s %8.1f %8.1f %8.1f  %s" all [llength $arrivals] "" $first $last $skew [lindex $arrivals end 1]]
report_line ""

report_line "earliest and latest sinks"
foreach sink [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  report_line [format "  %8.1f  %s (%s)" {*}$sink]
}
report_line ""

judge [expr {$last <= $insertion_limit}] [format "insertion %.1f ps at %s, limit %.0f" $last [lindex $arrivals end 1] $insertion_limit]
judge [expr {$skew <= $skew_limit}] [format "skew across the hierarchy %.1f ps, limit %.0f" $skew $skew_limit]
foreach channel $channels {
  lassign [dict get $spans u_channel$channel] low high
  judge [expr {$high - $low <= $partition_skew_limit}] \
    [format "skew inside u_channel%d %.1f ps, limit %.0f" $channel [expr {$high - $low}] $partition_skew_limit]
}

close_report core_clk_insertion_[string tolower $corner] [format %.1f $last] ps
