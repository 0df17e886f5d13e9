# Shift-mode hold on paths that cross between clock domains in functional mode.
#
# In functional mode such a path is asynchronous: the constraints bound it at 500 ps from its launch
# flop and check no hold on it. In shift mode scan_clk reaches every domain through its clock mux,
# so the path is timed as one clock, and the skew between the trees becomes its hold. The scan_clk
# branches are balanced at SS (scan_clock.tcl), but the core tree has more wire than the lane and
# transmit trees and their branch delay stages, so at FF the core registers are clocked some 60 ps
# after the others (run R8, shift-mode session), and the Gray pointers into core miss hold at FF.
#
# Each such path takes delay stages between its launch flop and the first cell on the path, so that
# only paths from that flop through that pin are slowed, and nothing that is timed in functional mode
# as one clock. The bits of one synchronizer take the same number of stages, which keeps the spread of
# a Gray bus as it was. The stages are left out of later repairs.

# clock domain of each register and macro: the scan_clk branch (one for each clock mux) that clocks it
proc crossing_domains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach net [$block getNets] {
    if {![regexp {^scan_clk_branch_([0-9]+)$} [$net getName]]} {
      continue
    }
    foreach sink [clock_sinks $net] {
      dict set domains [[$sink getInst] getName] [$net getName]
    }
  }
  if {![dict size $domains]} {
    error "crossing_domains: no scan_clk branch found"
  }
  return $domains
}

# instance of a path's start or end pin in the database's spelling, or "" for a port
proc crossing_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# first input pin of a path after its launch pin, as a dbITerm
proc crossing_load {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "crossing_load: no instance pin [get_full_name $pin]"
      }
      return $iterm
    }
  }
  error "crossing_load: no input pin after [get_full_name [get_property $path startpoint]]"
}

# the synchronizer that an endpoint belongs to, or the endpoint itself
proc crossing_group {endpoint} {
  if {[regexp {^(.*\.u_sync_[^.]+)\.stage_q} $endpoint -> sync]} {
    return $sync
  }
  return $endpoint
}

# hold paths between domains with less than the margin: a dict of load pin name to
# {group slack iterm}, the worst path through each load
proc crossing_misses {domains margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 8 \
                  -slack_max $margin] {
    set end [get_full_name [get_property $path endpoint]]
    set from [crossing_instance [get_property $path startpoint]]
    set to [crossing_instance [get_property $path endpoint]]
    # ports are left to the port budgets
    if {$from eq "" || $to eq ""} {
      continue
    }
    if {![dict exists $domains $from] || ![dict exists $domains $to]} {
      continue
    }
    if {[dict get $domains $from] eq [dict get $domains $to]} {
      continue
    }
    set iterm [crossing_load $path]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property $path slack]
    if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
      dict set misses $name [list [crossing_group $end] $slack $iterm]
    }
  }
  return $misses
}

# the other bits of a synchronizer: the first load of the worst path into each of its first flops
proc crossing_group_loads {group domains} {
  set loads {}
  foreach path [find_timing_paths -path_delay min -to [get_pins -quiet $group.stage_q*/D] \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set from [crossing_instance [get_property $path startpoint]]
    set to [crossing_instance [get_property $path endpoint]]
    if {[dict exists $domains $from] && [dict exists $domains $to]
        && [dict get $domains $from] ne [dict get $domains $to]} {
      set iterm [crossing_load $path]
      dict set loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
  return $loads
}

# delay stages between a load pin and its net, placed at the load
set crossing_stage_count 0
proc add_crossing_delay {iterm stages} {
  global crossing_delay_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $crossing_delay_cell]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  # a load that is already a stage of an earlier round takes the new ones ahead of it
  set owner [$iterm getInst]
  set held [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set count [incr ::crossing_stage_count]
    set net [$iterm getNet]
    set delay [odb::dbInst_create $block $master crossing_hold_delay_$count]
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    set between [odb::dbNet_create $block crossing_hold_net_$count]
    $iterm disconnect
    $iterm connect $between
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $between
    set iterm [$delay findITerm A]
    lappend chain $delay
  }
  foreach delay $chain {
    $delay setDoNotTouch 1
  }
  $owner setDoNotTouch $held
}

# rounds of stages until every crossing path has the margin at the session's corners; returns the
# number of stages added
proc repair_crossing_hold {margin stage_delay {rounds 4}} {
  set domains [crossing_domains]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [crossing_misses $domains $margin]
    if {![dict size $misses]} {
      puts "crossing hold: round $round, no crossing path under $margin ps"
      return $added
    }
    # stages for each load, the most that any load of a synchronizer needs for all its bits
    set need {}
    set worst 0.0
    dict for {name figures} $misses {
      lassign $figures group slack iterm
      set worst [expr {min($worst, $slack)}]
      set stages [expr {max(1, int(ceil(($margin - $slack) / $stage_delay)))}]
      if {![dict exists $need $group] || $stages > [dict get $need $group]} {
        dict set need $group $stages
      }
    }
    set loads {}
    dict for {name figures} $misses {
      lassign $figures group slack iterm
      if {[string match *.u_sync_* $group]} {
        dict for {other iterm_other} [crossing_group_loads $group $domains] {
          dict set loads $other [list $iterm_other [dict get $need $group]]
        }
      }
      dict set loads $name [list $iterm [dict get $need $group]]
    }
    set round_stages 0
    dict for {name figures} $loads {
      lassign $figures iterm stages
      add_crossing_delay $iterm $stages
      incr round_stages $stages
    }
    incr added $round_stages
    puts [format "crossing hold: round %d, %d loads under %.0f ps (worst %.1f ps), %d stages" \
            $round [dict size $loads] $margin $worst $round_stages]
    detailed_placement
    estimate_parasitics -placement
  }
  set misses [crossing_misses $domains $margin]
  puts "crossing hold: [dict size $misses] loads still under $margin ps after $rounds rounds"
  return $added
}
