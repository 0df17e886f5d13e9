source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

# Shift-mode hold slack through every hold buffer of the routed layout, for the hold trim, which
# times the functional mode only.
open_checkpoint 10_routed.odb {SS FF}
regsub {_func\.sdc$} $::env(SDC_FILE) _shift.sdc ::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {routed_parasitics hold_slack_shift}

set report [open $build_dir/reports/hold_slack_shift.txt w]
puts $report "# hold buffer, worst shift-mode hold slack through its output at SS and FF (ps)"
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
      puts $report "$name [expr {$slack eq "" ? "none" : [format %.1f $slack]}]"
    }
  }
}
close $report
