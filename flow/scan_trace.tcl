# functional clock ports that reach a net, each with the number of inversions on the way (mod 2)
proc clock_sources {net} {
  global clock_source_memo clock_ports
  set key [$net getId]
  if {[info exists clock_source_memo($key)]} {
    return $clock_source_memo($key)
  }
  set clock_source_memo($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      lappend sources [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach edge [get_timing_edges -to [sta::db_to_sta_pin $iterm]] {
      if {[$edge role] ne "combinational"} {
        continue
      }
      set input [sta::sta_to_db_pin [$edge from_pin]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [clock_sources [$input getNet]] {
        lassign $source port inverted
        switch [$edge sense] {
          positive_unate {}
          negative_unate {set inverted [expr {1 - $inverted}]}
          default {set inverted x}
        }
        if {[lsearch -exact $sources [list $port $inverted]] < 0} {
          lappend sources [list $port $inverted]
        }
      }
    }
  }
  set clock_source_memo($key) $sources
  return $sources
}

# the one functional clock of a flop, and whether it takes the falling edge
proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return {}
  }
  set sources [clock_sources [$clock_pin getNet]]
  if {[llength $sources] != 1 || [lindex $sources 0 1] eq "x"} {
    return {}
  }
  lassign [lindex $sources 0] port inverted
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    set inverted [expr {1 - $inverted}]
  }
  return [list $port $inverted]
}
