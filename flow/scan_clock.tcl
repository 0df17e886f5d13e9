# scan_clk from its pin to the clock muxes of this level and to the partitions' scan_clk pins

# the end loads of scan_clk behind the buffers that placement and repair put on it, by instance
proc scan_clock_loads {} {
  set block [ord::get_db_block]
  set loads {}
  set buffers {}
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [string match BUF* [$master getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      dict lappend loads [$inst getName] $iterm
    }
  }
  return [list $loads $buffers]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A buffer is placed beside each clock mux and partition pin and fed from one root buffer at the
# pin, so that each branch can take its own delay in shift mode. The nets stay out of later repairs,
# which would otherwise rebuffer them as data nets.
proc build_scan_clock {} {
  global scan_clock_root scan_clock_branch scan_clock_span
  set block [ord::get_db_block]
  lassign [scan_clock_loads] loads buffers
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set port [$block findBTerm scan_clk]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set port_x [$port_box xMin]
  set port_y [$port_box yMin]

  set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_root] scan_clk_root]
  place_near $root $port_x $port_y
  [$root findITerm A] connect $port_net
  set trunk [odb::dbNet_create $block scan_clk_trunk]
  [$root findITerm Y] connect $trunk
  set kept [list $trunk]

  set branch 0
  dict for {name iterms} $loads {
    set inst [$block findInst $name]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} {
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMax]
    }

    # repeaters from the root towards a far load, the first beside the root to keep the trunk short
    set segments [expr {int(ceil((abs($x - $port_x) + abs($y - $port_y)) / double([dbu $scan_clock_span])))}]
    set feed $trunk
    for {set step 0} {$step < $segments} {incr step} {
      set fraction [expr {double($step) / $segments}]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_branch] scan_clk_repeater_buffer_${branch}_$step]
      place_near $repeater [expr {round($port_x + $fraction * ($x - $port_x))}] [expr {round($port_y + $fraction * ($y - $port_y))}]
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block scan_clk_repeater_${branch}_$step]
      [$repeater findITerm Y] connect $feed
      lappend kept $feed
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_clock_branch] scan_clk_branch_buffer_$branch]
    place_near $buffer $x $y
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block scan_clk_branch_$branch]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend kept $net
    puts "scan_clk branch $branch to $name, [llength $iterms] pins, $segments repeaters"
    incr branch
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  global_connect
}

# clock pins of the registers and macros that a net's clock reaches, through buffers, inverters and
# clock gates, and the partitions it reaches
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $cell])} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]]
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  return [late_clock_arrival $pin]
}

# mean clock arrival of each branch's sinks in the session's mode; a partition adds the shift-mode
# insertion of its own scan clock
proc branch_arrivals {} {
  global partition_scan_insertion
  set block [ord::get_db_block]
  set result {}
  foreach net [$block getNets] {
    if {![regexp {^scan_clk_branch_[0-9]+$} [$net getName]]} {
      continue
    }
    set total 0.0
    set count 0
    foreach sink [clock_sinks $net] {
      set arrival [pin_arrival $sink]
      if {$arrival eq ""} {
        continue
      }
      if {[[[$sink getInst] getMaster] isBlock]} {
        set arrival [expr {$arrival + $partition_scan_insertion}]
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "no timed clock pin behind [$net getName]"
    }
    dict set result [$net getName] [list [expr {$total / $count}] $count]
  }
  return $result
}

# delay stages between a branch buffer and its loads, placed at the loads
set scan_clock_stages 0
proc add_branch_delay {name stages} {
  global scan_clock_delay
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  lassign [$driver getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      break
    }
  }
  # The stages spread out towards the mux from the repeater that feeds the branch, with the branch buffer
  # beside that repeater, because
  # stages piled at the muxes in the middle of the partition left a gcell there over capacity (run R8).
  set branch_buffer [$block findInst [string map {scan_clk_branch_ scan_clk_branch_buffer_} $name]]
  set feed [[[$branch_buffer findITerm A] getNet] getFirstOutput]
  lassign [[$feed getInst] getLocation] root_x root_y
  $branch_buffer setLocation $root_x $root_y
  set placed [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_delay_*]]
  set total [expr {$placed + $stages}]
  set master [[ord::get_db] findMaster $scan_clock_delay]
  $net setDoNotTouch 0
  set kept [list $net]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set count [incr ::scan_clock_stages]
    set delay [odb::dbInst_create $block $master ${name}_delay_$count]
    set fraction [expr {double($placed + $stage + 1) / ($total + 1)}]
    place_near $delay [expr {round($root_x + $fraction * ($x - $root_x))}] [expr {round($root_y + $fraction * ($y - $root_y))}]
    set between [odb::dbNet_create $block ${name}_delay_net_$count]
    lappend kept $between
    $driver disconnect
    $driver connect $between
    [$delay findITerm A] connect $between
    [$delay findITerm Y] connect $net
    set driver [$delay findITerm Y]
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  global_connect
}
