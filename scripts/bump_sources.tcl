# Prints the [power] sources of the top's sign-off configuration from the bump array in its
# layout settings (tclsh scripts/bump_sources.tcl), five feed points a line.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow rhodora_adj.tcl]
source [file join $flow bumps.tcl]

foreach net {VDD VSS} {
  set entries {}
  foreach point [bump_points] {
    lassign $point point_net layer x y
    if {$point_net eq $net} {
      lappend entries [format {["%s", %.2f, %.2f]} $layer $x $y]
    }
  }
  puts "sources.$net = \["
  foreach {a b c d e} $entries {
    puts "  [join [list $a $b $c $d $e] {, }],"
  }
  puts "\]"
}
