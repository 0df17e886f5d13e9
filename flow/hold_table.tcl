# worst shift-mode hold slack through each cell's outputs, as written by flow/hold_slack_shift.tcl
proc read_shift_hold {build_dir} {
  set table {}
  set source [open $build_dir/reports/hold_slack_shift.txt]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(\S+) (\S+)$} $line -> name slack]} {
      dict set table $name $slack
    }
  }
  close $source
  return $table
}
