source [file join [file dirname [info script]] session.tcl]

set insertion_limit 380.0
set skew_limit 60.0
set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}

set corner [target_corner]
open_report "lane and transmit clock insertion and skew inside the partition, $corner corner, late"
load_partition $corner
apply_edits

report_line "arrival from the partition pin (ps)"
report_line [format "%-10s %8s %8s %8s %8s" clock sinks earliest latest skew]
set worst_insertion 0.0
foreach name $lane_clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    target_fail "clock $name is not defined by the partition's constraints"
  }
  set arrivals [sink_arrivals $clock]
  if {![llength $arrivals]} {
    target_fail "no register clock pins on $name"
  }
  set first [lindex $arrivals 0 0]
  set last [lindex $arrivals end 0]
  report_line [format "%-10s %8d %8.1f %8.1f %8.1f" $name [llength $arrivals] $first $last [expr {$last - $first}]]
  dict set results $name [list $first $last [lindex $arrivals end 1]]
  set worst_insertion [expr {max($worst_insertion, $last)}]
}
report_line ""

dict for {name result} $results {
  lassign $result first last latest
  judge [expr {$last <= $insertion_limit}] [format "%s insertion %.1f ps, limit %.0f (latest at %s)" $name $last $insertion_limit $latest]
  judge [expr {$last - $first <= $skew_limit}] [format "%s skew %.1f ps, limit %.0f" $name [expr {$last - $first}] $skew_limit]
}

close_report lane_clock_insertion_[string tolower $corner] [format %.1f $worst_insertion] ps
