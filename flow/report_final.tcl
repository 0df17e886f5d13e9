source [file join [file dirname [info script]] common.tcl]

# one corner a session, as sign-off times them
set corner $::env(CORNER)
open_checkpoint 11_final.odb $corner
refresh_timing [list read_spef $build_dir/final.spef]

set name final_[string tolower $corner]
report_stage $name "final, $corner corner, extracted wires"
set report $build_dir/reports/$name.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_clock_latency >> $report
