source [file join [file dirname [info script]] session.tcl]

set corner $::env(CORNER)
open_report "flat timing across the hierarchy, $corner corner"
load_flat_design $corner
apply_edits

set worst {setup "" hold ""}
proc note_worst {check slack} {
  global worst
  if {$slack ne "" && ([dict get $worst $check] eq "" || $slack < [dict get $worst $check])} {
    dict set worst $check $slack
  }
}

# per clock of the capturing register
report_line [format "%-14s %-6s %10s %12s %8s %10s" clock check "WNS (ps)" "TNS (ps)" failing endpoints]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  foreach side {max min} check {setup hold} {
    lassign [group_slack $clock $side] slack total failing count
    if {$slack eq ""} {
      report_line [format "%-14s %-6s %10s %12s %8d %10d" $clock $check - - 0 0]
      continue
    }
    report_line [format "%-14s %-6s %10.1f %12.1f %8d %10d" $clock $check $slack $total $failing $count]
    note_worst $check $slack
  }
}
report_line ""

# path delays and asynchronous checks, which belong to no clock
report_line [format "%-14s %-6s %10s %12s %8s %10s" group check "WNS (ps)" "TNS (ps)" failing endpoints]
foreach group [lsort [sta::path_group_names]] {
  if {$group in $clocks || $group eq "unconstrained"} {
    continue
  }
  foreach side {max min} check {setup hold} {
    lassign [group_slack $group $side] slack total failing count
    if {$slack ne ""} {
      report_line [format "%-14s %-6s %10.1f %12.1f %8d %10d" $group $check $slack $total $failing $count]
      note_worst $check $slack
    }
  }
}
report_line ""

dict for {check slack} $worst {
  if {$slack eq ""} {
    target_fail "no constrained $check paths found"
  }
  judge [expr {$slack >= 0}] [format "%s WNS %.1f ps at %s" $check $slack $corner]
}
report_line ""
close $report_channel

# worst paths of each group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report_file.part
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report_file.part

set report_channel [open $report_file.part a]
set figure [expr {min([dict get $worst setup], [dict get $worst hold])}]
close_report flat_worst_slack_[string tolower $corner] [format %.1f $figure] ps
