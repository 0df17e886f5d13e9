# a trial setting can be given as CHECK_SET="name=value ..."
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir scan_trace.tcl]

if {[info exists ::env(CHECK_SET)]} {
  foreach assignment $::env(CHECK_SET) {
    regexp {^([^=]+)=(.*)$} $assignment -> name value
    set $name $value
    puts "setting $name = $value"
  }
}

# targets of the specification
set targets {
  adj_channel {outline {168.4 168.4} placed {0.60 0.78}}
  rhodora_adj {outline {719.3 336.0} placed {0.55 0.72}}
}
set max_flops 2000
set orientations {R0 MY}

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# the routing layers of the limits file
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $text -> top_layer]
    || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
  error "no routing layers in signoff/$level.limits.toml"
}

read_physical_libraries
read_libraries
read_def $build_dir/placed.def
set block [ord::get_db_block]
proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings
set target [dict get $targets $level]
lassign [dict get $target outline] target_width target_height
check [expr {[llength $outline] == 2 && abs([lindex $outline 0] - $target_width) < 1e-6 && abs([lindex $outline 1] - $target_height) < 1e-6}] \
  "outline setting $outline, fixed outline $target_width x $target_height um"
check [expr {[level_of $max_routing_layer] == [level_of $top_layer]}] \
  "signal routing up to $max_routing_layer, limit $top_layer"
check [expr {[level_of $min_routing_layer] >= 1 && [level_of $min_routing_layer] < [level_of $max_routing_layer]}] \
  "signal routing from $min_routing_layer"
check [expr {$grid_pin_layer eq $top_supply_layer}] \
  "supply pins on $grid_pin_layer, limit $top_supply_layer"
check [expr {$max_chain_length <= $max_flops}] "chain length setting $max_chain_length, at most $max_flops"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check [expr {abs($die_width - $target_width) < 0.001 && abs($die_height - $target_height) < 0.001}] \
  [format "outline %.3f x %.3f um, fixed outline %.1f x %.1f um" $die_width $die_height $target_width $target_height]

# placed utilization: cells, taps and macros over the core
set cell_area 0.0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {$cell_area / $core_area}]
lassign [dict get $target placed] low high
check [expr {$placed_utilization >= $low && $placed_utilization <= $high}] \
  [format "placed utilization %.3f, bounds %.2f to %.2f" $placed_utilization $low $high]
check [expr {$unplaced == 0}] "$unplaced instances unplaced"

# macros: upright, pins facing the die's middle, and a halo free of cells
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set halo [dbu $macro_halo]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  check [expr {[lsearch -exact $orientations $orient] >= 0}] "$name orientation $orient"
  if {[$macro getMaster] ne "NULL" && [lsearch -exact $macro_masters [[$macro getMaster] getName]] >= 0} {
    set box [$macro getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {$orient eq "R0" ? "west" : "east"}]
    check [expr {($facing eq "west") == ($middle >= $center)}] "$name pins face $facing, toward the logic in the middle"
  }
}
check [expr {$macro_halo >= 1.0}] "macro halo $macro_halo um"
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
check [expr {[llength $intruders] == 0}] "keep-outs: [llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# partitions in a row 12 um inside the south edge, channels of at most 12 um
if {[info exists partition_master]} {
  set partitions [instances_of $partition_master]
  set previous ""
  foreach partition $partitions {
    set box [$partition getBBox]
    set inset [microns [expr {[$box yMin] - [$die yMin]}]]
    check [expr {abs($inset - 12.0) <= 0.5}] [format "[$partition getName] %.2f um inside the south edge" $inset]
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      check [expr {$channel > 0 && $channel <= 12.0}] [format "channel west of [$partition getName] %.2f um" $channel]
    }
    set previous $partition
  }
}

# pin sides: lane ports south, core-side ports north, lane ports of the top below their partition's pins
set sides {
  adj_channel {bottom {rx_* tx_*} top {req_* join_* fill_* free_* cfg_* core_clk core_rst_n}}
  rhodora_adj {bottom {ch*} top {lookup_* confirm_* result_*}}
}
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {return bottom}
  if {[$box yMax] >= [$die yMax]} {return top}
  if {[$box xMin] <= [$die xMin]} {return left}
  if {[$box xMax] >= [$die xMax]} {return right}
  return inside
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $layer > [level_of $top_layer]) || ($supply && $layer > [level_of $top_supply_layer])} {
        lappend high_pins $name
      }
    }
  }
  if {$supply} {
    continue
  }
  set edge [edge_of $bterm]
  dict for {side patterns} [dict get $sides $level] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $edge ne $side} {
        lappend misplaced "$name on $edge"
      }
    }
  }
  if {$edge eq "inside"} {
    lappend misplaced "$name inside the die"
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
check [expr {[llength $high_pins] == 0}] "pin layers: [llength [lsort -unique $high_pins]] ports above their layer limit [lrange [lsort -unique $high_pins] 0 4]"
if {[info exists partition_master]} {
  set astray {}
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] > [[$partition getBBox] yMin]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set port [$bterm getBBox]
        if {abs(([$port xMin] + [$port xMax]) - ([$box xMin] + [$box xMax])) > 2 * [dbu 0.05]} {
          lappend astray [$bterm getName]
        }
      }
    }
  }
  check [expr {[llength $astray] == 0}] "lane ports below their partition pins: [llength $astray] astray [lrange $astray 0 4]"
}

# scan chains traced through the netlist, from each scan input to its scan output, across buffers and inverters

# the output net of a cell with one input and one output, and whether it inverts
proc buffer_sense {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return ""
  }
  set edges [get_timing_edges -from [sta::db_to_sta_pin [lindex $inputs 0]] -to [sta::db_to_sta_pin [lindex $outputs 0]]]
  switch [$edges sense] {
    positive_unate {return [list [[lindex $outputs 0] getNet] 0]}
    negative_unate {return [list [[lindex $outputs 0] getNet] 1]}
  }
  return ""
}
proc next_in_chain {net index} {
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        return [list flop $inst $inverted]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list partition [$inst getName]/$pin $inverted]
      }
      set sense [buffer_sense $inst]
      if {$sense ne ""} {
        lassign $sense out flips
        lappend queue [list $out [expr {$flips ? 1 - $inverted : $inverted}]]
      }
    }
  }
  return {}
}

set chained {}
set chain_count 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index bterm
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set ending ""
  set inversions 0
  while {$net ne "NULL"} {
    set step [next_in_chain $net $index]
    if {$step eq ""} {
      set ending open
      break
    }
    lassign $step kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind ne "flop"} {
      set ending $kind
      break
    }
    lappend flops $object
    lappend clocks [lindex [flop_clock $object] 0]
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$ending eq "partition"} {
    continue
  }
  incr chain_count
  set unique [lsort -unique $clocks]
  check [expr {$ending eq "port" && [llength $flops] > 0}] "chain $index reaches scan_out\[$index\] after [llength $flops] flops"
  check [expr {[llength $flops] <= $max_flops}] "chain $index length [llength $flops], at most $max_flops"
  check [expr {[llength $unique] == 1 && [lindex $unique 0] ne ""}] "chain $index on one clock: $unique"
  check [expr {$inversions % 2 == 0}] "chain $index does not invert from scan_in to scan_out"
  foreach flop $flops {
    if {[dict exists $chained [$flop getName]]} {
      check 0 "[$flop getName] in chains [dict get $chained [$flop getName]] and $index"
    }
    dict set chained [$flop getName] $index
  }
}

# partition chains pass through ports of this level
if {[info exists scan_pass_through]} {
  lassign $scan_pass_through first per_partition
  set wrong {}
  set index 0
  foreach partition $partitions {
    set name [$partition getName]
    for {set chain 0} {$chain < $per_partition} {incr chain} {
      set outer [expr {$first + $index * $per_partition + $chain}]
      set step [next_in_chain [[$block findBTerm scan_in\[$outer\]] getNet] $outer]
      if {[lrange $step 0 1] ne [list partition $name/scan_in\[$chain\]] || [lindex $step 2]} {
        lappend wrong scan_in\[$outer\]
      }
      set net [[$partition findITerm scan_out\[$chain\]] getNet]
      set step [expr {$net eq "NULL" ? "" : [next_in_chain $net $outer]}]
      if {[lindex $step 0] ne "port" || [lindex $step 2]} {
        lappend wrong scan_out\[$outer\]
      }
    }
    incr index
  }
  check [expr {[llength $wrong] == 0}] "partition chains passed through: [llength $wrong] ports not on their partition pin [lrange $wrong 0 2]"
}

# every flop in one chain but synchronizers, and no synchronizer flop in any
proc synchronizer {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set outside {}
set synchronizers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[synchronizer $name]} {
    if {[dict exists $chained $name]} {
      lappend synchronizers $name
    }
  } elseif {![dict exists $chained $name]} {
    lappend outside "$name [$master getName]"
  }
}
check [expr {$chain_count > 0}] "$chain_count chains of this level's own flops, [dict size $chained] flops"
check [expr {[llength $outside] == 0}] "flops outside every chain that are no synchronizers: [llength $outside] [lrange $outside 0 2]"
check [expr {[llength $synchronizers] == 0}] "synchronizer flops in a chain: [llength $synchronizers] [lrange $synchronizers 0 2]"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
