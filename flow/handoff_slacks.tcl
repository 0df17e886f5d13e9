source [file join [file dirname [info script]] common.tcl]

# read in the order that the hand-off SDC was written in
open_checkpoint 11_final.odb SS
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# the port loads of the constraints count only once the wires are read again
read_spef $build_dir/final.spef

set slacks [open $::env(SLACKS) w]
foreach group [timing_groups] {
  foreach side {max min} check {setup hold} {
    lassign [group_slack $group $side] worst total failing count
    set text -
    if {$worst ne ""} {
      set text [format %.3f $worst]
    }
    puts $slacks [format "%-14s %-6s %10s %8d" [string map {" " _} $group] $check $text $count]
  }
}
close $slacks
