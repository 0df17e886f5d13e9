source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_libraries
read_verilog $build_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set partitions {}
if {[info exists partition_master]} {
  set partitions [instances_of $partition_master]
}

# area of this netlist with every flop as its scan twin, to compare with the area of the settings
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set netlist_area [expr {$netlist_area + $area}]
  if {[regsub {^DFF([HL])QN} [$master getName] {SDF\1} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "netlist cells %.0f um2, %.0f um2 with scan flops; the outline is set for %.0f um2" $netlist_area $scan_area $cell_area]

# outline fixed at RTL freeze; the core is snapped inside it to the column grid and to row pairs
lassign $outline die_width die_height
set core_width [expr {floor(($die_width - 2 * $core_margin) / $column_grid) * $column_grid}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set occupied $cell_area
set placed_masters $macro_masters
if {[info exists partition_master]} {
  lappend placed_masters $partition_master
}
foreach inst [instances_of $placed_masters] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, %.0f um2 occupied at synthesis, %.1f%%" \
  $die_width $die_height $core_width $core_height $occupied [expr {100.0 * $occupied / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# partitions in a row on the south edge, west to east
set column_edges {}
if {[llength $partitions]} {
  set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
  set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
  set channel [expr {floor($partition_channel / $column_grid) * $column_grid}]
  set y [expr {ceil($partition_south_inset / $row_height) * $row_height}]
  set x [expr {ceil($partition_inset / $column_grid) * $column_grid}]
  # each partition starts on the column grid, so that its pins stay on the top's tracks
  foreach partition $partitions {
    place_macro -macro_name [$partition getName] -location [list $x $y] -orientation R0 -exact
    lappend column_edges [list $x [expr {$x + $partition_width}]]
    set x [expr {ceil(($x + $partition_width + $channel) / $column_grid) * $column_grid}]
  }
  set partition_top [expr {$y + $partition_height}]

  # Soft blockages above the partitions keep global placement out of the rows where the wires leave
  # their core-side pins. Without them those rows were filled and global routing ran one track over.
  foreach partition $partitions {
    set box [$partition getBBox]
    set strip [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu $partition_escape]}]]
    $strip setSoft
  }
}

# the partition whose outputs reach a macro's inputs first, searched backwards level by level through the logic
proc feeding_partition {macro partitions} {
  set names {}
  foreach partition $partitions {
    lappend names [$partition getName]
  }
  set visited [dict create [$macro getName] 1]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set next {}
    set hits {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[lsearch -exact $names $name] >= 0} {
          dict incr hits $name
          continue
        }
        if {[dict exists $visited $name] || [[$driver getMaster] isBlock]} {
          continue
        }
        dict set visited $name 1
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    if {[dict size $hits]} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
    }
    set nets $next
  }
  return ""
}

# staging and waiter srams of each channel directly above its partition, pins facing the column's logic
set placed_macros {}
if {[llength $partitions]} {
  set channel_macros {}
  foreach master [list $staging_master $waiter_master] {
    foreach macro [instances_of $master] {
      set owner [feeding_partition $macro $partitions]
      if {$owner eq ""} {
        error "no partition feeds [$macro getName]"
      }
      dict lappend channel_macros $owner $macro
    }
  }
  set half [expr {[llength $partitions] / 2}]
  set y [expr {ceil(($partition_top + $macro_row_gap) / $row_height) * $row_height}]
  set index 0
  foreach partition $partitions column $column_edges {
    set macros [dict get $channel_macros [$partition getName]]
    if {$index < $half} {
      set x [lindex $column 0]
      foreach macro $macros {
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation MY
        lappend placed_macros $macro
        set x [expr {$x + [microns [[$macro getMaster] getWidth]] + $macro_pin_gap}]
      }
    } else {
      set x [lindex $column 1]
      foreach macro $macros {
        set x [expr {$x - [microns [[$macro getMaster] getWidth]]}]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0
        lappend placed_macros $macro
        set x [expr {$x - $macro_pin_gap}]
      }
    }
    incr index
  }

  # order-buffer banks stacked at the middle of the north edge, under the north ports
  set banks [instances_of $order_master]
  set center [expr {$die_width / 2}]
  set top [expr {$core_margin + $core_height}]
  set stack [expr {([llength $banks] + 1) / 2}]
  set stack_gap [expr {(ceil(2 * $macro_halo / $row_height) + 1) * $row_height}]
  set index 0
  foreach bank $banks {
    set width [microns [[$bank getMaster] getWidth]]
    set height [microns [[$bank getMaster] getHeight]]
    set y [expr {$top - ($index % $stack + 1) * $height - ($index % $stack) * $stack_gap}]
    if {$index < $stack} {
      place_macro -macro_name [$bank getName] -location [list [expr {$center - $order_center_gap / 2 - $width}] $y] -orientation MY
    } else {
      place_macro -macro_name [$bank getName] -location [list [expr {$center + $order_center_gap / 2}] $y] -orientation R0
    }
    lappend placed_macros $bank
    incr index
  }
}

# Soft blockages along each SRAM's pin edge keep global placement out of the rows where its pins are
# reached. Without them the cells beside the pins filled the channel and global routing ran one track
# over at the pin edges.
foreach macro $placed_macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set inner [expr {[$box xMax] + [dbu $macro_halo]}]
    set outer [expr {$inner + [dbu $macro_pin_escape]}]
  } else {
    set outer [expr {[$box xMin] - [dbu $macro_halo]}]
    set inner [expr {$outer - [dbu $macro_pin_escape]}]
  }
  set strip [odb::dbBlockage_create $block [expr {min($inner, $outer)}] [$box yMin] [expr {max($inner, $outer)}] [$box yMax]]
  $strip setSoft
}

# no two macros or partitions within each other's halo
set all_macros [concat $partitions $placed_macros]
foreach first $all_macros {
  foreach second $all_macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [dbu [expr {2 * $macro_halo}]]
    if {[$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap && [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
      error "[$first getName] and [$second getName] overlap or share a halo"
    }
  }
}
foreach inst [instances_of $macro_masters] {
  if {[lsearch -exact $placed_macros $inst] < 0} {
    error "[$inst getName] has no place in the floorplan"
  }
}
foreach inst $all_macros {
  $inst setPlacementStatus FIRM
}

# ports that match the patterns, in the order of the patterns
proc edge_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

proc track_positions {layer_name side} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$side in {top bottom}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

set die [$block getDieArea]
set placed_ports {}

# lane and pass-through scan ports straight below the partition pins that they feed or read
foreach partition $partitions {
  set partition_bottom [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > $partition_bottom} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x [microns [$die yMin]]] -force_to_die_boundary
      lappend placed_ports [$bterm getName]
    }
  }
}

# the other ports spread evenly over the middle of their edge, in the order of the settings
dict for {side patterns} $pin_edges {
  set layer [expr {$side in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set ports {}
  foreach port [edge_ports $patterns] {
    if {[lsearch -exact $placed_ports $port] < 0} {
      lappend ports $port
    }
  }
  set tracks [track_positions $layer $side]
  set pitch [dict get $pin_pitch $side]
  set first [expr {([llength $tracks] - ([llength $ports] - 1) * $pitch) / 2}]
  if {$first < 0} {
    error "[llength $ports] pins do not fit the $side edge at a pitch of $pitch tracks"
  }
  set index $first
  foreach port $ports {
    set along [microns [lindex $tracks $index]]
    switch $side {
      top {set location [list $along [microns [$die yMax]]]}
      bottom {set location [list $along [microns [$die yMin]]]}
      left {set location [list [microns [$die xMin]] $along]}
      right {set location [list [microns [$die xMax]] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
    incr index $pitch
  }
}

set unplaced {}
foreach name [edge_ports *] {
  if {[lsearch -exact $placed_ports $name] < 0} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "ports without an edge: [lrange $unplaced 0 19]"
}

# rows cut around macros, taps in what is left
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint 2_floorplan.odb
