source [file join [file dirname [info script]] session.tcl]

# Bounds of the level's flow settings, since the specification gives the outline's derivation but no
# bound on the routed layout.
set level $::env(LEVEL)
source [require_file $flow_dir/$level.tcl]
lassign $utilization_bounds low high

open_report "$level utilization"
read_cell_lefs
foreach lef $::env(BLOCK_LEFS) {
  read_lef [require_file $lef]
}
read_def [require_file $::env(LEVEL_DEF)]
apply_edits

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  target_fail "$::env(LEVEL_DEF) holds [$block getName], not $level"
}

# Cells, taps, macros and partitions are counted over the core, as the floorplan check counts them
# at placement. Fill and decap cells are left out, because they take whatever space is free.
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name in $fill_cells} {
    set kind fill
  } elseif {$name eq $tap_master} {
    set kind taps
  } elseif {[$master isBlock]} {
    set kind macros
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  target_fail "the layout has no core area"
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {$used / $core_area}]

report_line [format "core %.1f x %.1f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
report_line [format "%-28s %9s %12s" kind instances "area (um2)"]
foreach kind {cells taps macros fill} label {"standard cells" "tap cells" "macros and partitions" "fill and decap, not counted"} {
  report_line [format "%-28s %9d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
report_line ""
judge [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.3f, bounds %.2f to %.2f" $utilization $low $high]

close_report utilization_$level [format %.1f [expr {100.0 * $utilization}]] %
