# feed points of the bump array in the level's settings, as {net layer x y}
proc bump_points {} {
  global bump_rows bump_row_first bump_row_pitch bump_first bump_pitch bump_net_offset bumps_per_row bump_pad bump_layer
  set points {}
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_row_first + $row * $bump_row_pitch}]
    for {set index 0} {$index < $bumps_per_row} {incr index} {
      set net [lindex {VDD VSS} [expr {($row + $index) % 2}]]
      set x [expr {$bump_first + $index * $bump_pitch + [dict get $bump_net_offset $net]}]
      foreach step {-2 -1 0 1 2} {
        lappend points [list $net $bump_layer $x [expr {$y + $step * $bump_pad / 4}]]
      }
    }
  }
  return $points
}
