source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan_trace.tcl]

open_checkpoint 5_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set inverter [$db findMaster INVx1_ASAP7_75t_R]

# a port's net, made if the port has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# leaves an output port or pin free to be driven, and removes the tie cell and buffers that drove it alone
proc release {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# flops by functional clock
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [flop_clock $inst]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [lindex $clock 0] [list $inst $x $y [lindex $clock 1]]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan flops without one functional clock, such as [lrange $unclocked 0 4]"
}
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "no scan chains for clock $clock"
  }
}

# the edge of a port and its place along that edge
proc port_place {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {return [list bottom $x]}
  if {[$box yMax] >= [$die yMax]} {return [list top $x]}
  if {[$box xMin] <= [$die xMin]} {return [list left $y]}
  if {[$box xMax] >= [$die xMax]} {return [list right $y]}
  error "port $name is not on the die edge"
}

# Strips 5 um wide that run along the edge of the chain's scan output, taken in turn toward that edge
# and each in the other direction to the last, so that the chain ends next to its port. Falling-edge
# flops come ahead of rising-edge ones.
proc chain_order {flops side} {
  set band [dbu 5.0]
  set across [expr {$side in {top bottom} ? 2 : 1}]
  set along [expr {3 - $across}]
  set toward [expr {$side in {top right} ? 1 : -1}]
  set ordered {}
  foreach falling {1 0} {
    set keyed {}
    foreach flop $flops {
      if {[lindex $flop 3] != $falling} {
        continue
      }
      set strip [expr {$toward * ([lindex $flop $across] / $band)}]
      set position [lindex $flop $along]
      if {$strip % 2} {
        set position [expr {-$position}]
      }
      lappend keyed [list $strip $position $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set record [open $build_dir/scan_chains.txt w]
set summary [open $build_dir/reports/scan_chains.txt w]
puts $summary "chain\tclock\tflops\tinverter"
dict for {clock flops} $domains {
  set chains [dict get $scan_chains $clock]
  set count [llength $chains]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  if {$size > $max_chain_length} {
    error "$clock has [llength $flops] flops, more than [llength $chains] chains of $max_chain_length"
  }

  # the domain is cut into slices across the edge of the chain outputs, one chain each, in the order of
  # their ports along it
  set places {}
  set sides {}
  foreach chain $chains {
    lassign [port_place scan_out\[$chain\]] side along
    dict set places $chain $along
    lappend sides $side
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    error "the scan outputs of $clock lie on several edges: $sides"
  }
  set side [lindex $sides 0]
  set by_place [lsort -integer -index [expr {$side in {top bottom} ? 1 : 2}] $flops]
  foreach {chain along} [lsort -integer -stride 2 -index 1 $places] {
    set members [chain_order [lrange $by_place 0 [expr {$size - 1}]] $side]
    set by_place [lrange $by_place $size end]

    set net [port_net scan_in\[$chain\]]
    puts $record "chain $chain $clock scan_in\[$chain\]"
    foreach flop $members {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN] [$inst getName]_scan]
      puts $record "  [$inst getName]"
    }

    # each flop stores the complement of its scan input, so an odd chain ends in an inverter
    set port [$block findBTerm scan_out\[$chain\]]
    release $port
    set inverted [expr {[llength $members] % 2}]
    if {$inverted} {
      set last [lindex $members end 0]
      set cell [odb::dbInst_create $block $inverter scan_out_inverter_$chain]
      $cell setLocation {*}[$last getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block scan_out_$chain]
      [$cell findITerm Y] connect $net
    }
    $port connect $net
    puts $record "  scan_out\[$chain\]"
    puts $summary "$chain\t$clock\t[llength $members]\t$inverted"
  }
}

# chains of the partitions pass through to ports of this level
if {[info exists scan_pass_through]} {
  lassign $scan_pass_through first per_partition
  set index 0
  foreach partition [instances_of $partition_master] {
    for {set chain 0} {$chain < $per_partition} {incr chain} {
      set outer [expr {$first + $index * $per_partition + $chain}]
      set scan_in [$partition findITerm scan_in\[$chain\]]
      release $scan_in
      $scan_in connect [port_net scan_in\[$outer\]]
      set port [$block findBTerm scan_out\[$outer\]]
      release $port
      $port connect [output_net [$partition findITerm scan_out\[$chain\]] [$partition getName]_scan_out_$chain]
      puts $summary "$outer\t[$partition getName]/$chain\t-\t0"
    }
    incr index
  }
}
close $record
close $summary

save_checkpoint 6_scan_stitch.odb
