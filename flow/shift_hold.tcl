source [file join [file dirname [info script]] common.tcl]

# In shift mode scan_clk reaches every domain through its clock mux, so a path that crosses between
# domains in functional mode, such as a Gray pointer into its synchronizer, is timed as one clock.
# Its hold is repaired here, with the shift constraints, after the functional repair of the tree.
open_checkpoint 8_cts.odb {SS FF}
regsub {_func\.sdc$} $::env(SDC_FILE) _shift.sdc ::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {estimate_parasitics -placement}
report_stage shift_hold_first "shift mode after the clock tree, SS and FF, wires estimated from placement"

# A partition's scan clock reaches its registers this much after its pin, as its own run measured.
source $flow_dir/scan_clock.tcl
set partition_scan_insertion 0.0
foreach lef $block_lefs {
  set source [open [file join [file dirname $lef] reports scan_clock.txt]]
  regexp -line {^insertion ([-0-9.]+)} [read $source] -> partition_scan_insertion
  close $source
}

# The lane and transmit trees are some 160 ps shorter than the core tree, and in shift mode that
# difference is skew on paths that cross domains in functional mode. Each early branch of scan_clk
# takes delay stages at its mux, counted from the measured arrivals, then once more for the rest.
set first [branch_arrivals]
set arrivals $first
set stages {}
set stage_delay 25.0
foreach round {1 2} {
  set latest 0.0
  dict for {name figures} $arrivals {
    set latest [expr {max($latest, [lindex $figures 0])}]
  }
  dict for {name figures} $arrivals {
    set count [expr {($latest - [lindex $figures 0]) / $stage_delay}]
    set count [expr {$round == 1 ? int(floor($count)) : int(round($count))}]
    if {$count > 0} {
      add_branch_delay $name $count
      dict incr stages $name $count
    }
  }
  detailed_placement
  refresh_timing {estimate_parasitics -placement}
  set added 0.0
  set stage_count 0
  set arrivals [branch_arrivals]
  dict for {name figures} $arrivals {
    if {[dict exists $stages $name] && $round == 1} {
      set added [expr {$added + [lindex $figures 0] - [lindex [dict get $first $name] 0]}]
      incr stage_count [dict get $stages $name]
    }
  }
  if {$stage_count > 0} {
    set stage_delay [expr {$added / $stage_count}]
  }
}

set report [open $build_dir/reports/scan_clock.txt w]
puts $report "$level, scan_clk branches in shift mode, mean clock arrival of each branch's sinks, SS (ps)"
puts $report [format "%-20s %8s %10s %10s %8s" branch sinks before after stages]
set total 0.0
set sinks 0
dict for {name figures} $arrivals {
  lassign $figures mean count
  set added [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
  puts $report [format "%-20s %8d %10.1f %10.1f %8d" $name $count [lindex [dict get $first $name] 0] $mean $added]
  set total [expr {$total + $mean * $count}]
  incr sinks $count
}
puts $report [format "stage delay %.1f" $stage_delay]
puts $report [format "insertion %.1f" [expr {$total / $sinks}]]
close $report

# Paths between domains that still miss hold take delay stages ahead of their first cell.
if {$crossing_hold_margin > 0} {
  source $flow_dir/crossing_hold.tcl
  set added [repair_crossing_hold $crossing_hold_margin $crossing_stage_delay]
  puts "crossing hold: $added delay stages in all"
}

# Port paths are left to the port budgets, which count from the tree and which this session does not
# apply, so that it sees every input from 0 ps. Only paths between registers are repaired here.
if {$shift_hold_repair} {
  set_false_path -hold -from [all_inputs]
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
}

refresh_timing {estimate_parasitics -placement}
report_stage shift_hold "shift mode after its hold repair, SS and FF, wires estimated from placement"
save_checkpoint 8_shift_hold.odb
