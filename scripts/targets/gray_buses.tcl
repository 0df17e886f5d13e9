source [file join [file dirname [info script]] session.tcl]

set delay_limit 500.0
set spread_limit 100.0

# Each partition has four elastic buffers and four transmit FIFOs, and each of them passes a write
# and a read pointer across, so every instance must show 16 Gray buses.
set buses_per_partition 16

set corner $::env(CORNER)
open_report "Gray-coded pointer crossings in the partitions, $corner corner"

# The partition's hold false paths are left out, so that the early side of each bit can be timed.
load_flat_design $corner 0
apply_edits

# launch registers by name
set launches {}
foreach cell [get_cells -hier *_gray*] {
  set name [get_full_name $cell]
  if {[regexp {^u_channel\d+/} $name] && [regexp {(write|read)_gray[^/]*\[\d+\]} $name] && ![string match *u_sync_* $name]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set launches $name $pin
      }
    }
  }
}
if {![dict size $launches]} {
  target_fail "no Gray pointer registers found by name"
}

# data pins of every synchronizer flop in the partitions
set synchronizer_pins {}
foreach cell [get_cells -hier *u_sync_*] {
  if {[regexp {^u_channel\d+/} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend synchronizer_pins $pin
      }
    }
  }
}
if {![llength $synchronizer_pins]} {
  target_fail "no synchronizer flops found by name"
}

# Each launch bit must reach exactly one synchronizer flop of another clock, the first of its
# synchronizer. The second flop is never reached, since its path starts at the first.
set launch_pins [dict values $launches]
set reached {}
foreach end [find_timing_paths -from $launch_pins -to $synchronizer_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  set data_pin [get_property $end endpoint]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_clock [get_name [get_property $end endpoint_clock]]
  if {$launch_clock eq $capture_clock} {
    target_fail "$start reaches [get_full_name $data_pin] in its own clock $launch_clock"
  }
  dict lappend reached $start [list $data_pin $launch_clock $capture_clock]
}
set bits {}
set capture_pins {}
foreach launch [lsort -dictionary [dict keys $launches]] {
  set captures [expr {[dict exists $reached $launch] ? [dict get $reached $launch] : {}}]
  if {[llength $captures] != 1} {
    target_fail "$launch reaches [llength $captures] synchronizer flops, expected one"
  }
  lassign [lindex $captures 0] data_pin launch_clock capture_clock
  lappend capture_pins $data_pin
  lappend bits [list $launch $data_pin $launch_clock $capture_clock [get_full_name [get_cells -of_objects $data_pin]]]
}

# Both sides of every bit are timed from its launch clock pin, with the clock latency left out.
set_max_delay $delay_limit -ignore_clock_latency -from $launch_pins -to $capture_pins
set_min_delay 0 -ignore_clock_latency -from $launch_pins -to $capture_pins
foreach side {max min} {
  foreach end [find_timing_paths -from $launch_pins -to $capture_pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    dict set delays $side [get_full_name [get_property $end endpoint]] $arrival
  }
}

set buses {}
set slowest {0.0 "" ""}
foreach bit $bits {
  lassign $bit launch data_pin launch_clock capture_clock capture
  regexp {^(u_channel\d+)/(.*)$} $capture -> instance synchronizer
  regsub {\.stage_q.*$} $synchronizer {} synchronizer
  regsub {\[\d+\][^\[]*$} [string range $launch [string length $instance/] end] {} register
  foreach side {max min} {
    if {![dict exists $delays $side [get_full_name $data_pin]]} {
      target_fail "no $side path from $launch to [get_full_name $data_pin]"
    }
  }
  set late [dict get $delays max [get_full_name $data_pin]]
  set early [dict get $delays min [get_full_name $data_pin]]
  if {$late > [lindex $slowest 0]} {
    set slowest [list $late [dict get $launches $launch] $data_pin]
  }
  dict lappend buses [list $instance $synchronizer] [list $late $early $register $launch_clock $capture_clock]
}

report_line "delay from the launch clock pin to the first synchronizer flop's D, clock latency left out (ps)"
report_line "spread: latest late arrival of any bit less the earliest early arrival of any bit"
report_line [format "%-11s %-48s %-44s %4s %-22s %8s %8s %8s" instance synchronizer "launch register" bits clocks latest earliest spread]
set worst_delay 0.0
set worst_spread 0.0
set counts {}
dict for {key entries} $buses {
  lassign $key instance synchronizer
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set spread [expr {$latest - $earliest}]
  lassign [lindex $entries 0] - - register launch_clock capture_clock
  set width [llength $entries]
  report_line [format "%-11s %-48s %-44s %4d %-22s %8.1f %8.1f %8.1f" $instance $synchronizer $register $width \
    "$launch_clock>$capture_clock" $latest $earliest $spread]
  dict incr counts $instance
  if {$width < 2} {
    judge 0 "$instance $synchronizer has a single bit, so its bus was not found whole"
  }
  if {$latest > $delay_limit} {
    judge 0 [format "%s %s delay %.1f ps, limit %.0f" $instance $synchronizer $latest $delay_limit]
  }
  if {$spread > $spread_limit} {
    judge 0 [format "%s %s spread %.1f ps, limit %.0f" $instance $synchronizer $spread $spread_limit]
  }
  set worst_delay [expr {max($worst_delay, $latest)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
}
report_line ""

set total_bits [llength $bits]
foreach channel $channels {
  set found [expr {[dict exists $counts u_channel$channel] ? [dict get $counts u_channel$channel] : 0}]
  judge [expr {$found >= $buses_per_partition}] "u_channel$channel: $found Gray buses, at least $buses_per_partition expected"
}
judge [expr {$worst_delay <= $delay_limit}] [format "worst bit delay %.1f ps, limit %.0f" $worst_delay $delay_limit]
judge [expr {$worst_spread <= $spread_limit}] [format "worst spread %.1f ps, limit %.0f" $worst_spread $spread_limit]
report_line "[dict size $buses] buses, $total_bits bits"
report_line ""
close $report_channel

# the slowest bit in full, which shows its launch clock edge at zero
report_checks -from [lindex $slowest 1] -to [lindex $slowest 2] -path_delay max -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report_file.part
set report_channel [open $report_file.part a]
close_report gray_worst_delay_[string tolower $corner] [format %.1f $worst_delay] ps
