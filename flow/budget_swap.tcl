source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed.tcl
source $flow_dir/hold_table.tcl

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

set shift_hold [read_shift_hold $build_dir]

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

# the cells on a bit's worst path that could change, each with its output, the input its delay counts
# from, its master and that delay
proc path_cells {pin direction} {
  global block
  if {$direction eq "in"} {
    set path [find_timing_paths -corner ss -to $pin -path_delay max -group_path_count 1]
  } else {
    set path [find_timing_paths -corner ss -through $pin -path_delay max -group_path_count 1]
  }
  set cells {}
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
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] getType] ne "CORE"} {
      continue
    }
    # the launch register's delay counts from its clock pin
    if {$input eq ""} {
      set clock_pin [get_pins -quiet $name/CLK]
      if {$clock_pin eq ""} {
        continue
      }
      set input [get_full_name $clock_pin]
    }
    set output [get_full_name $point_pin]
    lappend cells [list $name $output $input [[$db_inst getMaster] getName] \
      [expr {[pin_arrival $output] - [pin_arrival $input]}]]
  }
  return [lsort -real -decreasing -index 4 $cells]
}

# faster masters of a cell, in the order they are tried: the SLVT and then the LVT flavour of the same
# size, or the next drive strengths of the same function and flavour
proc faster_masters {master step} {
  global db dont_use_cells
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive suffix flavour]} {
    return {}
  }
  set found {}
  if {$step eq "flavour"} {
    foreach faster [dict get {R {SL L} L {SL} SL {}} $flavour] {
      lappend found ${function}x$drive${suffix}_ASAP7_75t_$faster
    }
  } else {
    foreach size {2 3 4 5 6 8 10 12 16} {
      if {$size <= $drive} {
        continue
      }
      foreach variant [list "" f] {
        lappend found ${function}x$size${variant}_ASAP7_75t_$flavour
      }
    }
  }
  set usable {}
  foreach name $found {
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [$db findMaster $name] ne "NULL"} {
      lappend usable $name
    }
  }
  return [lrange $usable 0 [expr {$step eq "flavour" ? 1 : 0}]]
}

# Cells on the worst path of each boundary bit whose top's side is within the margin of its budget, or
# over it, become faster, largest delay first, until the side keeps the margin: first by the SLVT or LVT
# flavour of the same cell, which has the same outline, pins and wires, then by the next drive strength,
# which the detailed placement and an incremental route then fit in. A change stays only where it shortens
# the side and hold at the cell's output keeps its margin in the functional mode, and in shift mode less
# the larger of the functional loss and the fast share of the cell's SS gain.
set fast_share 0.5
set hold_reserve 3.0
set block [ord::get_db_block]
set db [ord::get_db]
set changed {}
set resized 0
set partition_instances {}
foreach cell [get_cells -filter "ref_name == $partition_master" *] {
  lappend partition_instances [get_full_name $cell]
}
set partition_instances [lsort $partition_instances]
global_route -start_incremental
set report [open $build_dir/reports/budget_swap.txt w]
puts $report "$level, faster cells on the top's side of the partition's boundary paths, SS, margin $budget_margin ps"
puts $report "partition's mean core_clk insertion $partition_clock_insertion ps, period $period ps, setup uncertainty $uncertainty ps"
puts $report ""
puts $report [format "%-16s %-4s %7s %10s %10s %6s  %s" port dir budget before after changes "worst at"]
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
      foreach step {flavour size} {
        if {$side <= $budget - $budget_margin} {
          break
        }
        foreach cell [path_cells $pin $direction] {
          if {$side <= $budget - $budget_margin} {
            break
          }
          lassign $cell name output input master delay
          if {[dict exists $changed $name]} {
            continue
          }
          set hold_before [get_property [get_pins $output] slack_min]
          foreach faster [faster_masters $master $step] {
            [$block findInst $name] swapMaster [$db findMaster $faster]
            set new_side [top_side $pin $direction $mean]
            if {$new_side < $side - 0.5 && [hold_fits $name $output $input $hold_before $delay]} {
              dict set changed $name $master
              incr count
              if {$step eq "size"} {
                incr resized
              }
              set side $new_side
              break
            }
            [$block findInst $name] swapMaster [$db findMaster $master]
          }
        }
      }
    }
  }
  # the sides again, after every change of the group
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
set master_counts {}
dict for {name master} $changed {
  dict incr master_counts [regsub {^.*_ASAP7_75t_} [[[$block findInst $name] getMaster] getName] {}]
}
puts $report "[dict size $changed] cells changed, $resized of them to a larger drive; flavours now: $master_counts"
close $report
puts "budget swaps: [dict size $changed] cells changed, $resized resized"

# resized cells are fitted in, and their nets and those of any cell moved are routed again
if {$resized} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $places $name] ne [$inst getLocation]
        || ([dict exists $changed $name] && [dict get $changed $name] ne [[$inst getMaster] getName]
            && ![string equal [regsub {_ASAP7_75t_.*$} [dict get $changed $name] {}] \
                 [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "budget swaps: [dict size $touched] nets routed again"
}
# The incremental session also takes the wires off the nets of a cell that only changed flavour, so
# every change is routed again.
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}[tool_options detailed_route]
}

set violations [router_violations]
save_checkpoint 10_budgeted.odb

refresh_timing {routed_parasitics budget_swap}
report_stage budget_swap_timing "budget swaps, SS and FF, extracted wires"
set report [open $build_dir/reports/budget_swap.txt a]
puts $report "router violations left: $violations"
close $report
