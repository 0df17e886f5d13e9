source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl

open_checkpoint 10_trimmed.odb {SS FF}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
refresh_timing {routed_parasitics budget_swap_first}
report_stage budget_swap_first "hold trim, before the budget swaps, SS and FF, extracted wires"

# partition budgets
set source [open $::env(PARTITION_SDC)]
set text [read $source]
close $source
if {![regexp -line {^set core_period ([0-9.]+)} $text -> period]
    || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $text -> uncertainty]
    || ![regexp {set core_side_budgets \{([^\}]*)\}} $text -> budgets] || [llength $budgets] % 3 != 0} {
  error "no core period, setup uncertainty or core_side_budgets table in $::env(PARTITION_SDC)"
}

set shift_hold {}
set source [open $build_dir/reports/hold_slack_shift.txt]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> name slack]} {
    dict set shift_hold $name $slack
  }
}
close $source

# The top's side of a boundary path, counted as the partition_budgets target counts it across the
# hierarchy: from the mean clock arrival at the instance's registers, which is the arrival at its clock
# pin plus the partition's own mean insertion.
proc top_side {pin direction mean} {
  global period uncertainty
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$arrival eq "" || ![string is double $arrival] || $slack eq "" || ![string is double $slack]
        || abs($slack) > 1e9} {
      continue
    }
    if {$direction eq "in"} {
      set side [expr {$arrival - $mean}]
    } else {
      set side [expr {$mean + $period - $uncertainty - ($arrival + $slack)}]
    }
    if {$worst eq "" || $side > $worst} {
      set worst $side
    }
  }
  return $worst
}

proc pin_arrival {pin} {
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property [get_pins $pin] arrival_max_$edge]
    if {$arrival ne "" && [string is double $arrival] && ($worst eq "" || $arrival > $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

proc hold_fits {name output input hold_before delay_before} {
  global hold_margin fast_share hold_reserve shift_hold
  set hold [get_property [get_pins $output] slack_min]
  if {$hold eq "" || ![string is double $hold]} {
    return 0
  }
  set gain [expr {$delay_before - ([pin_arrival $output] - [pin_arrival $input])}]
  set loss [expr {max($hold_before - $hold, $fast_share * $gain)}]
  if {![dict exists $shift_hold $name] || [dict get $shift_hold $name] eq "none"} {
    return 0
  }
  expr {min($hold, [dict get $shift_hold $name] - $loss) >= $hold_margin + $hold_reserve}
}

# Cells on the worst path of each boundary bit whose top's side is within the margin of its budget, or
# over it, change to the fastest threshold flavour of the same cell, which has the same outline, pins and
# wires, largest delay first, until the side keeps the margin; an RVT cell whose SLVT twin breaks hold
# tries the LVT one. A swap stays only where hold at the cell's
# output keeps its margin in the functional mode, and in shift mode less the larger of the functional
# loss and the fast share of the cell's SS gain.
set fast_share 0.5
set hold_reserve 3.0
set fast_flavour _ASAP7_75t_SL
set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
set partition_instances {}
foreach cell [get_cells -filter "ref_name == $partition_master" *] {
  lappend partition_instances [get_full_name $cell]
}
set partition_instances [lsort $partition_instances]
set report [open $build_dir/reports/budget_swap.txt w]
puts $report "$level, threshold swaps on the top's side of the partition's boundary paths, SS, margin $budget_margin ps"
puts $report "partition's mean core_clk insertion $partition_clock_insertion ps, period $period ps, setup uncertainty $uncertainty ps"
puts $report ""
puts $report [format "%-16s %-4s %7s %10s %10s %6s  %s" port dir budget before after swaps "worst at"]
foreach {port direction budget} $budgets {
  set before ""
  set after ""
  set where ""
  set count 0
  foreach instance $partition_instances {
    set mean [expr {[get_property [get_pins $instance/core_clk] arrival_max_rise] + $partition_clock_insertion}]
    foreach pin [get_pins $instance/$port] {
      set side [top_side $pin $direction $mean]
      if {$side eq ""} {
        continue
      }
      if {$before eq "" || $side > $before} {
        set before $side
      }
      if {$side > $budget - $budget_margin} {
        if {$direction eq "in"} {
          set path [find_timing_paths -corner ss -to $pin -path_delay max -group_path_count 1]
        } else {
          set path [find_timing_paths -corner ss -through $pin -path_delay max -group_path_count 1]
        }
        set candidates {}
        set previous ""
        set start [get_full_name [get_property $path startpoint]]
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {$previous eq "" && [get_full_name $point_pin] ne $start} {
            continue
          }
          set input $previous
          set previous [get_full_name $point_pin]
          set inst [get_property $point_pin instance]
          if {$inst eq "" || [get_property $point_pin direction] ne "output"} {
            continue
          }
          set name [get_full_name $inst]
          # the launch register's delay counts from its clock pin
          if {$input eq ""} {
            set clock_pin [get_pins -quiet $name/CLK]
            if {$clock_pin eq ""} {
              continue
            }
            set input [get_full_name $clock_pin]
          }
          set db_inst [$block findInst $name]
          if {$db_inst eq "NULL" || [dict exists $swapped $name]} {
            continue
          }
          set master [[$db_inst getMaster] getName]
          if {![regsub {_ASAP7_75t_(R|L)$} $master $fast_flavour fast] || [$db findMaster $fast] eq "NULL"} {
            continue
          }
          set output [get_full_name $point_pin]
          lappend candidates [list $name $output $input $master $fast \
            [expr {[pin_arrival $output] - [pin_arrival $input]}]]
        }
        foreach candidate [lsort -real -decreasing -index 5 $candidates] {
          if {$side <= $budget - $budget_margin} {
            break
          }
          lassign $candidate name output input master fast delay
          set hold_before [get_property [get_pins $output] slack_min]
          set flavours [list $fast]
          if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L low] && [$db findMaster $low] ne "NULL"} {
            lappend flavours $low
          }
          foreach flavour $flavours {
            [$block findInst $name] swapMaster [$db findMaster $flavour]
            if {[hold_fits $name $output $input $hold_before $delay]} {
              dict set swapped $name $master
              incr count
              set side [top_side $pin $direction $mean]
              break
            }
            [$block findInst $name] swapMaster [$db findMaster $master]
          }
        }
      }
    }
  }
  # the sides again, after every swap of the group
  foreach instance $partition_instances {
    set mean [expr {[get_property [get_pins $instance/core_clk] arrival_max_rise] + $partition_clock_insertion}]
    foreach pin [get_pins $instance/$port] {
      set side [top_side $pin $direction $mean]
      if {$side ne "" && ($after eq "" || $side > $after)} {
        set after $side
        set where [get_full_name $pin]
      }
    }
  }
  puts $report [format "%-16s %-4s %7s %10.1f %10.1f %6d  %s" $port $direction $budget $before $after $count $where]
}
puts $report ""
set flavour_counts {}
dict for {name master} $swapped {
  dict incr flavour_counts [regsub {^.*_ASAP7_75t_} [[[$block findInst $name] getMaster] getName] {}]
}
puts $report "[dict size $swapped] cells swapped to a faster flavour: $flavour_counts"
close $report
puts "budget swaps: [dict size $swapped] cells swapped: $flavour_counts"

set violations [router_violations]
save_checkpoint 10_budgeted.odb

refresh_timing {routed_parasitics budget_swap}
report_stage budget_swap_timing "budget swaps, SS and FF, extracted wires"
set report [open $build_dir/reports/budget_swap.txt a]
puts $report "router violations left: $violations"
close $report
