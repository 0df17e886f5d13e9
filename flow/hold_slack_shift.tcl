source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

# Shift-mode hold slack through every cell of the routed layout, for the hold trim and the budget
# swaps, which time the functional mode only.
open_checkpoint 10_routed.odb {SS FF}
regsub {_func\.sdc$} $::env(SDC_FILE) _shift.sdc ::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {routed_parasitics hold_slack_shift}

set report [open $build_dir/reports/hold_slack_shift.txt w]
puts $report "# cell, worst shift-mode hold slack through its outputs at SS and FF (ps)"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set worst ""
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$outputs} {
    puts $report "$name [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  }
}
close $report
