# feed points of the bump array in the level's settings, as {net layer x y}
proc bump_points {} {
  global bump_rows bump_first bump_pitch bumps_per_row bump_pad bump_layer
  set points {}
  foreach {net y} $bump_rows {
    for {set index 0} {$index < $bumps_per_row} {incr index} {
      set x [expr {[dict get $bump_first $net] + $index * $bump_pitch}]
      foreach step {-2 -1 0 1 2} {
        lappend points [list $net $bump_layer $x [expr {$y + $step * $bump_pad / 4}]]
      }
    }
  }
  return $points
}
