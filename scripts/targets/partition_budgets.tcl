source [file join [file dirname [info script]] session.tcl]

# The partition's constraints give each core-side port an external delay, its budget for the top's side
# of the boundary path, counted from the partition's mean core_clk arrival. This target measures that
# side on the routed layouts across the hierarchy, for every bit of every instance, in the partition's
# own terms:
#   input:  latest arrival at the partition's first cell on the port's net, less the mean late clock
#           arrival at the instance's core_clk registers;
#   output: that mean arrival plus the period, less the setup uncertainty, less the required time at the
#           partition's last cell on the port's net.
# Both count the whole wire between the levels as the top's, so they are a little pessimistic. A
# measured side above its budget fails; each line shows the budget that the measurement and a margin
# for the top's next builds suggest.
set margin 25.0

set corner SS
open_report "partition port budgets against the top's side of each boundary path, $corner corner"
load_flat_design $corner
apply_edits

# the table is read from the partition's constraints, or from BUDGET_SDC for a run on a bad input
set budget_sdc [expr {[info exists ::env(BUDGET_SDC)] && $::env(BUDGET_SDC) ne "" ? $::env(BUDGET_SDC) : $::env(PARTITION_SDC)}]
set source [open [require_file $budget_sdc]]
set text [read $source]
close $source
if {![regexp -line {^set core_period ([0-9.]+)} $text -> period]} {
  target_fail "no core_period in $budget_sdc"
}
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $text -> uncertainty]} {
  target_fail "no setup uncertainty of core_clk in $budget_sdc"
}
if {![regexp {set core_side_budgets \{([^\}]*)\}} $text -> table] || [llength $table] % 3 != 0
    || [llength $table] == 0} {
  target_fail "no core_side_budgets table of port, direction and budget in $budget_sdc"
}
report_line "budgets: core_side_budgets of $budget_sdc, period $period ps, setup uncertainty $uncertainty ps"

# mean late core_clk arrival at each instance's registers
set core [get_clocks core_clk]
foreach channel $channels {
  set total 0.0
  set count 0
  foreach pin [clock_sink_pins $core] {
    if {[string match u_channel$channel/* [get_full_name $pin]]} {
      set arrival [late_clock_arrival $pin]
      if {$arrival eq ""} {
        target_fail "no clock arrival at [get_full_name $pin]"
      }
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    target_fail "no core_clk register in u_channel$channel"
  }
  set mean($channel) [expr {$total / $count}]

  # the insertion below the clock pin, which the top's budget stage takes as its partition_clock_insertion
  set pin_arrival [late_clock_arrival [get_pins u_channel$channel/core_clk]]
  if {$pin_arrival eq ""} {
    target_fail "no clock arrival at u_channel$channel/core_clk"
  }
  report_line [format "u_channel%d: mean core_clk arrival %.1f ps at %d registers, %.1f ps at the clock pin, insertion %.1f ps" \
    $channel $mean($channel) $count $pin_arrival [expr {$mean($channel) - $pin_arrival}]]
}
report_line ""

# the partition's cell pins on the port's net inside the instance, which takes the port's name
proc inside_pins {pin channel direction} {
  set name [get_full_name $pin]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    target_fail "no net $name inside the partition"
  }
  set found {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[get_full_name $leaf] ne $name && [get_property $leaf direction] eq $direction
        && ![get_property $leaf is_hierarchical]} {
      lappend found $leaf
    }
  }
  return $found
}

proc worst_value {pin kind} {
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || [string is alpha $arrival]} {
      continue
    }
    if {$kind eq "arrival"} {
      set value $arrival
      if {$worst eq "" || $value > $worst} { set worst $value }
    } else {
      set slack [get_property $pin slack_max_$edge]
      if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e9} {
        continue
      }
      set value [expr {$arrival + $slack}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  if {$worst eq ""} {
    target_fail "no constrained $kind at [get_full_name $pin]"
  }
  return $worst
}

# A bit that no cell of the partition reads or drives has no boundary path; such bits are counted in the
# column "open", and a port with no path at all fails.
report_line [format "%-16s %-4s %5s %5s %10s %8s %10s  %s" port dir bits open "side (ps)" budget suggested "worst at"]
set worst_margin ""
foreach {name direction budget} $table {
  set side ""
  set where ""
  set bits 0
  set open 0
  foreach channel $channels {
    set pins [get_pins -quiet u_channel$channel/$name]
    if {$pins eq ""} {
      target_fail "no pin $name on u_channel$channel"
    }
    foreach pin $pins {
      incr bits
      set leaves [inside_pins $pin $channel [dict get {in input out output} $direction]]
      if {![llength $leaves]} {
        incr open
        continue
      }
      if {$direction eq "in"} {
        foreach leaf $leaves {
          set value [expr {[worst_value $leaf arrival] - $mean($channel)}]
          if {$side eq "" || $value > $side} { set side $value; set where [get_full_name $pin] }
        }
      } elseif {$direction eq "out"} {
        foreach leaf $leaves {
          set value [expr {$mean($channel) + $period - $uncertainty - [worst_value $leaf required]}]
          if {$side eq "" || $value > $side} { set side $value; set where [get_full_name $pin] }
        }
      } else {
        target_fail "direction of $name is $direction, not in or out"
      }
    }
  }
  if {$side eq ""} {
    target_fail "no boundary path through any bit of $name"
  }
  set suggested [expr {int(ceil(($side + $margin) / 5.0) * 5)}]
  report_line [format "%-16s %-4s %5d %5d %10.1f %8s %10d  %s" $name $direction $bits $open $side $budget $suggested $where]
  judge [expr {$side <= $budget}] [format "%s (%s): top's side %.1f ps within the budget of %s ps" $name $direction $side $budget]
  set left [expr {$budget - $side}]
  if {$worst_margin eq "" || $left < $worst_margin} {
    set worst_margin $left
  }
}
close_report partition_budget_margin [format %.1f $worst_margin] ps
