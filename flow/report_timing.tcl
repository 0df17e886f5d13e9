source [file join [file dirname [info script]] common.tcl]

open_checkpoint 7_placed.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set report [open $build_dir/reports/timing_ss.txt w]
puts $report "$level, slow corner (SS), placed, ideal clocks, 5% on-chip variation, wires estimated from placement"
puts $report ""
puts $report [format "%-14s %10s %10s %10s %10s" "path group" "WNS (ps)" "TNS (ps)" failing endpoints]

# worst and total negative setup slack per clock, and per group of path delays and asynchronous checks
set groups [timing_groups]
foreach group $groups {
  lassign [group_slack $group max] worst total failing count
  if {$worst eq ""} {
    puts $report [format "%-14s %10s %10s %10d %10d" $group - - 0 0]
  } else {
    puts $report [format "%-14s %10.1f %10.1f %10d %10d" $group $worst $total $failing $count]
  }
}
puts $report ""
close $report

report_wns -digits 1 >> $build_dir/reports/timing_ss.txt
report_tns -digits 1 >> $build_dir/reports/timing_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $build_dir/reports/timing_ss.txt
foreach group $groups {
  report_checks -path_group [list $group] -path_delay max -group_path_count 3 -format full -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/timing_ss.txt
}

# worst path between registers of each unit named in the settings
if {[info exists timing_focus]} {
  foreach {label pattern} $timing_focus {
    set starts [get_pins -quiet $pattern/CLK]
    set ends [get_pins -quiet $pattern/D]
    set report [open $build_dir/reports/timing_ss.txt a]
    puts $report "\n$label: [llength $ends] registers matching $pattern"
    close $report
    if {[llength $starts] && [llength $ends]} {
      report_checks -from $starts -to $ends -path_delay max -format full -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/timing_ss.txt
    }
  }
}

# threshold flavours, against the 25% cap on SLVT
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
    incr cells
  }
}
set report [open $build_dir/reports/timing_ss.txt a]
puts $report ""
dict for {flavour count} $flavours {
  puts $report [format "cells %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $report
