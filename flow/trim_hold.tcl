source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl
source $flow_dir/hold_table.tcl

open_checkpoint 10_routed.odb {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {routed_parasitics trim_hold}
report_stage trim_hold_first "detailed route, before the hold trim, SS and FF, extracted wires"

# Hold buffers on the listed input ports' paths, where such a path keeps less than the setup target at
# SS. A buffer goes where the worst hold slack through it in either mode, less its delay at FF taken as
# half its delay at SS, still keeps the hold margin and a few ps more.
set shift_hold [read_shift_hold $build_dir]
set fast_share 0.5
set hold_reserve 3.0
set block [ord::get_db_block]
set removed {}
set touched_nets {}
set ends [find_timing_paths -corner ss -from [get_ports $trim_hold_ports] -path_delay max \
  -slack_max $trim_setup_target -group_path_count 100000 -endpoint_path_count 1]
set report [open $build_dir/reports/trim_hold_buffers.txt w]
puts $report "$level, hold buffers taken off input-port paths under $trim_setup_target ps of SS setup slack"
puts $report ""
puts $report [format "%8s %8s %8s  %s" "slack" "gain" "hold" "endpoint, buffers taken out"]
foreach end $ends {
  set slack [get_property $end slack]
  set gain 0.0
  set taken {}
  set worst_hold ""
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_property $pin instance]
    if {$previous ne "" && $inst ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $inst]
      set delay [expr {$arrival - $previous}]
      if {[string match hold* $name] && ![dict exists $removed $name] && $slack + $gain < $trim_setup_target} {
        set hold [get_property $pin slack_min]
        if {![dict exists $shift_hold $name] || [dict get $shift_hold $name] eq "none"} {
          set hold ""
        } elseif {$hold ne ""} {
          set hold [expr {min($hold, [dict get $shift_hold $name])}]
        }
        if {$hold ne "" && $hold - $fast_share * $delay >= $hold_margin + $hold_reserve} {
          set db_inst [$block findInst $name]
          foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set touched_nets [$net getName] 1
            }
          }
          dict set removed $name 1
          lappend taken $name
          set gain [expr {$gain + $delay}]
          set worst_hold [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
        }
      }
    }
    set previous $arrival
  }
  puts $report [format "%8.1f %8.1f %8s  %s: %s" $slack $gain [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}] \
    [get_full_name [get_property $end endpoint]] [expr {[llength $taken] ? [join $taken {, }] : "none"}]]
}
puts $report ""
puts $report "[llength $ends] endpoints under the target, [dict size $removed] hold buffers taken out"
close $report
puts "hold trim: [dict size $removed] hold buffers taken off [llength $ends] input-port endpoints"

# The nets on both sides of each buffer are joined, so their wires are routed again.
if {[dict size $removed]} {
  global_route -start_incremental
  remove_buffers {*}[dict keys $removed]
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}[tool_options detailed_route]
}

# Hold buffers that stay on a path under the setup target, because the hold slack through them is too
# small to lose the whole buffer, change to the fastest threshold flavour of the same cell, which has the
# same outline, pins and wires. One at a time, from the worst endpoint on: a swap stays where, for it and
# for every swap kept before it, the functional hold slack at the buffer's output, and the shift-mode
# slack less the larger of the functional loss there and the fast share of the buffer's SS gain, keep the
# hold margin and the reserve; otherwise it is swapped back.
if {[dict size $removed]} {
  refresh_timing {routed_parasitics trim_hold_removed}
}
set fast_flavour _ASAP7_75t_SL
set swaps {}
set swap_ends [find_timing_paths -corner ss -from [get_ports $trim_hold_ports] -path_delay max \
  -slack_max $trim_setup_target -group_path_count 100000 -endpoint_path_count 1]
set db [ord::get_db]
proc buffer_delay {name} {
  expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}
foreach end $swap_ends {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    if {$inst eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $inst]
    if {![string match hold* $name] || [dict exists $swaps $name] || ![dict exists $shift_hold $name]
        || [dict get $shift_hold $name] eq "none"} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master $fast_flavour fast] || [$db findMaster $fast] eq "NULL"} {
      continue
    }
    dict set swaps $name [dict create master $master fast $fast slack [get_property $end slack] \
      hold [get_property [get_pins $name/Y] slack_min] delay [buffer_delay $name]]
  }
}
proc swap_holds {name} {
  upvar swaps swaps shift_hold shift_hold
  set swap [dict get $swaps $name]
  set hold [get_property [get_pins $name/Y] slack_min]
  set loss [expr {max([dict get $swap hold] - $hold, $::fast_share * [dict get $swap gain])}]
  return [list $hold [expr {[dict get $shift_hold $name] - $loss}]]
}
set kept {}
set report [open $build_dir/reports/trim_hold_buffers.txt a]
puts $report ""
puts $report "hold buffers on paths still under $trim_setup_target ps of SS setup slack, swapped to $fast_flavour"
puts $report [format "%8s %-16s %-22s %8s %8s %8s %8s  %s" slack buffer master "SS gain" "hold" "shift" "est." result]
dict for {name swap} $swaps {
  [$block findInst $name] swapMaster [$db findMaster [dict get $swap fast]]
  dict set swaps $name gain [expr {[dict get $swap delay] - [buffer_delay $name]}]
  set fits 1
  foreach other [concat $kept [list $name]] {
    lassign [swap_holds $other] hold shift
    if {min($hold, $shift) < $hold_margin + $hold_reserve} {
      set fits 0
    }
  }
  lassign [swap_holds $name] hold shift
  if {$fits} {
    lappend kept $name
  } else {
    [$block findInst $name] swapMaster [$db findMaster [dict get $swap master]]
  }
  puts $report [format "%8.1f %-16s %-22s %8.1f %8.1f %8.1f %8.1f  %s" [dict get $swap slack] $name \
    [dict get $swap master] [dict get $swaps $name gain] $hold [dict get $shift_hold $name] $shift \
    [expr {$fits ? "swapped" : "kept"}]]
}
puts $report "[llength $swap_ends] endpoints under the target, [llength $kept] of [dict size $swaps] hold buffers swapped"
close $report
puts "hold trim: [llength $kept] of [dict size $swaps] hold buffers swapped to $fast_flavour"

set violations [router_violations]
save_checkpoint 10_trimmed.odb

refresh_timing {routed_parasitics trim_hold}
report_stage trim_hold "hold trim, SS and FF, extracted wires"
set report [open $build_dir/reports/trim_hold_buffers.txt a]
puts $report "router violations left: $violations"
close $report
