source [file join [file dirname [info script]] session.tcl]

set delay_limit 500.0
set spread_limit 100.0

# Gray buses of one partition instance, named by their synchronizer, and their widths. Each of the
# four elastic buffers (16 words) and four transmit FIFOs (4 blocks) passes a write and a read pointer across.
set expected_buses {}
foreach lane {0 1 2 3} {
  dict set expected_buses "u_rx_deskew.g_lane\[$lane\].u_sync_write_pointer" 5
  dict set expected_buses "g_lane\[$lane\].u_rx_lane.u_sync_read_pointer" 5
  dict set expected_buses "g_tx_lane\[$lane\].u_tx_lane_fifo.u_sync_write_pointer" 3
  dict set expected_buses "g_tx_lane\[$lane\].u_tx_lane_fifo.u_sync_read_pointer" 3
}

set corner [target_corner]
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

# bits by instance and bus
set buses {}
foreach bit $bits {
  lassign $bit launch data_pin launch_clock capture_clock capture
  regexp {^(u_channel\d+)/(.*)$} $capture -> instance synchronizer
  regsub {\.stage_q.*$} $synchronizer {} synchronizer
  regexp {^u_channel\d+/(.*\[\d+\])[^\[]*$} $launch -> register
  foreach side {max min} {
    if {![dict exists $delays $side [get_full_name $data_pin]]} {
      target_fail "no $side arrival from $launch at [get_full_name $data_pin]"
    }
  }
  set late [dict get $delays max [get_full_name $data_pin]]
  set early [dict get $delays min [get_full_name $data_pin]]
  dict lappend buses [list $instance $synchronizer] [list $late $early $register $launch_clock $capture_clock [dict get $launches $launch] $data_pin]
}

report_line "delay from the launch clock pin to the D pin of the first synchronizer flop, clock latency left out (ps)"
report_line "spread: latest late arrival of any bit less the earliest early arrival of any bit"
report_line ""
set slowest {0.0 "" "" "" ""}
set widest {0.0 "" ""}
foreach channel $channels {
  set instance u_channel$channel
  report_line $instance
  report_line [format "  %-48s %-22s %4s %8s %-44s %8s %8s" bus clocks bits latest "worst bit" earliest spread]
  set found [dict create]
  dict for {key entries} $buses {
    if {[lindex $key 0] eq $instance} {
      dict set found [lindex $key 1] $entries
    }
  }
  set instance_delay {0.0 "" ""}
  set instance_spread {0.0 ""}
  foreach synchronizer [lsort -dictionary [dict keys $found]] {
    set entries [lsort -real -decreasing -index 0 [dict get $found $synchronizer]]
    lassign [lindex $entries 0] latest - worst_bit launch_clock capture_clock launch_pin data_pin
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set spread [expr {$latest - $earliest}]
    set width [llength $entries]
    report_line [format "  %-48s %-22s %4d %8.1f %-44s %8.1f %8.1f" $synchronizer "$launch_clock>$capture_clock" $width \
      $latest $worst_bit $earliest $spread]

    if {![dict exists $expected_buses $synchronizer]} {
      judge 0 "$instance $synchronizer is no Gray bus of the partition"
    } elseif {$width != [dict get $expected_buses $synchronizer]} {
      judge 0 "$instance $synchronizer has $width bits, [dict get $expected_buses $synchronizer] expected"
    }
    if {$latest > $delay_limit} {
      judge 0 [format "%s %s delay %.1f ps at %s, limit %.0f" $instance $synchronizer $latest $worst_bit $delay_limit]
    }
    if {$spread > $spread_limit} {
      judge 0 [format "%s %s spread %.1f ps, limit %.0f" $instance $synchronizer $spread $spread_limit]
    }
    if {$latest > [lindex $instance_delay 0]} {
      set instance_delay [list $latest $synchronizer $worst_bit]
    }
    if {$spread > [lindex $instance_spread 0]} {
      set instance_spread [list $spread $synchronizer]
    }
    if {$latest > [lindex $slowest 0]} {
      set slowest [list $latest $instance $synchronizer $worst_bit $launch_pin $data_pin]
    }
    if {$spread > [lindex $widest 0]} {
      set widest [list $spread $instance $synchronizer]
    }
  }
  report_line ""

  foreach synchronizer [dict keys $expected_buses] {
    if {![dict exists $found $synchronizer]} {
      judge 0 "$instance $synchronizer missing"
    }
  }
  lassign $instance_delay latest synchronizer worst_bit
  judge [expr {$latest <= $delay_limit}] [format "%s worst delay %.1f ps at %s %s, limit %.0f" \
    $instance $latest $synchronizer $worst_bit $delay_limit]
  lassign $instance_spread spread synchronizer
  judge [expr {$spread <= $spread_limit}] [format "%s worst spread %.1f ps at %s, limit %.0f" \
    $instance $spread $synchronizer $spread_limit]
  report_line ""
}

lassign $slowest worst_delay instance synchronizer worst_bit launch_pin data_pin
report_line [format "slowest bit: %.1f ps, %s %s %s" $worst_delay $instance $synchronizer $worst_bit]
lassign $widest worst_spread instance synchronizer
report_line [format "widest spread: %.1f ps, %s %s" $worst_spread $instance $synchronizer]
report_line "[dict size $buses] buses, [llength $bits] bits"
report_line ""
close $report_channel

# the slowest bit in full, which shows its launch clock edge at zero
report_checks -from $launch_pin -to $data_pin -path_delay max -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report_file.part
set report_channel [open $report_file.part a]
close_report gray_worst_delay_[string tolower $corner] [format %.1f $worst_delay] ps
