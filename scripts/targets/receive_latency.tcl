source [file join [file dirname [info script]] session.tcl]

set latency_limit 24.0

set log [require_file $::env(LATENCY_LOG)]
open_report "receive latency from the last lane word at the partition pin to its staging write" "RTL simulation"
report_line "simulation: $log"
report_line "A frame counts from the falling lane clock edge that captures the latest of its words at the"
report_line "partition pins to the core clock edge that writes its data into staging."
report_line ""

set ended 0
set frames {}
set source [open $log]
while {[gets $source line] >= 0} {
  if {![string match LATENCY* $line]} {
    continue
  }
  if {[regexp {^LATENCY channel (\d) last word ([0-9.]+) ps written ([0-9.]+) ps period ([0-9.]+) ps cycles ([0-9.]+)$} $line \
      -> channel last_word written period cycles]} {
    dict lappend frames $channel $cycles
  } elseif {[regexp {^LATENCY unmatched blocks (\d+) frames (\d+) writes (\d+)$} $line -> blocks unmatched_frames writes]} {
    set unmatched [list $blocks $unmatched_frames $writes]
  } elseif {$line eq "LATENCY END"} {
    set ended 1
  } else {
    target_fail "unparsed line in $log: $line"
  }
}
close $source
if {!$ended || ![info exists unmatched]} {
  target_fail "the simulation did not reach its end in $log"
}

report_line [format "%-8s %8s %8s %8s %8s" channel frames least mean worst]
set worst 0.0
foreach channel {0 1 2 3} {
  if {![dict exists $frames $channel]} {
    target_fail "no frame of channel $channel was followed to its staging write"
  }
  set values [dict get $frames $channel]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  report_line [format "%-8d %8d %8.2f %8.2f %8.2f" $channel [llength $values] $least $mean $most]
  dict set worsts $channel $most
  set worst [expr {max($worst, $most)}]
}
lassign $unmatched blocks unmatched_frames writes
report_line "data blocks not found among the pin words: $blocks, frames not followed: $unmatched_frames, staging writes of no followed frame: $writes"
report_line ""

# a staging write of no followed frame would leave its latency unmeasured
judge [expr {$writes == 0}] "every staging write was traced to its frame ($writes not)"
dict for {channel most} $worsts {
  judge [expr {$most <= $latency_limit}] [format "channel %d receive latency %.2f core cycles, limit %.0f" $channel $most $latency_limit]
}

close_report receive_latency_worst [format %.2f $worst] cycles
