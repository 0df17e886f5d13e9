source [file join [file dirname [info script]] session.tcl]

set share_limit 25.0

# Fill, decap and tap cells are physical only and are left out of the count.
set physical_only [concat $fill_cells [list $tap_master]]

# instances per master from the COMPONENTS section of a DEF
proc component_masters {def} {
  set source [open [require_file $def]]
  set masters {}
  set inside 0
  while {[gets $source line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*COMPONENTS\s+\d+\s*;} $line]
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      close $source
      return $masters
    }
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr masters $master
    }
  }
  close $source
  target_fail "no complete COMPONENTS section in $def"
}

proc count_flavours {masters} {
  global physical_only
  set counts {cells 0 R 0 L 0 SL 0 other 0}
  dict for {master count} $masters {
    if {$master in $physical_only} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour $count
      dict incr counts cells $count
    } else {
      dict incr counts other $count
    }
  }
  return $counts
}

open_report "SLVT share of the standard cells"
set levels {}
foreach {level def} $::env(LEVEL_DEFS) {
  set masters [component_masters $def]
  dict set levels $level [count_flavours $masters]
  dict set level_masters $level $masters
  report_line "$level: $def"
}
if {![dict size $levels]} {
  target_fail "no level layout given"
}
report_line ""

# The whole design counts the partition once for every instance of it in the top.
if {[dict exists $levels rhodora_adj] && [dict exists $levels adj_channel]} {
  set copies [expr {[dict exists $level_masters rhodora_adj adj_channel] ? [dict get $level_masters rhodora_adj adj_channel] : 0}]
  if {$copies == 0} {
    target_fail "the top's layout holds no instance of adj_channel"
  }
  set whole {}
  foreach key {cells R L SL other} {
    dict set whole $key [expr {[dict get $levels rhodora_adj $key] + $copies * [dict get $levels adj_channel $key]}]
  }
  dict set levels "whole (top + $copies x adj_channel)" $whole
}

report_line [format "%-34s %9s %9s %9s %9s %8s %8s" level cells RVT LVT SLVT "SLVT %" macros]
set worst 0.0
dict for {level counts} $levels {
  set cells [dict get $counts cells]
  if {$cells == 0} {
    target_fail "$level has no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  report_line [format "%-34s %9d %9d %9d %9d %8.1f %8d" $level $cells [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] $share [dict get $counts other]]
  dict set shares $level $share
  set worst [expr {max($worst, $share)}]
}
report_line "macros and partition instances are not counted as cells"
report_line ""

dict for {level share} $shares {
  judge [expr {$share <= $share_limit}] [format "%s SLVT share %.1f%%, limit %.0f%%" $level $share $share_limit]
}

close_report slvt_share_worst [format %.1f $worst] %
