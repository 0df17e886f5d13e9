set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
source flow/asap7.tcl

set_thread_count $::env(THREADS)

# slow corner, every flavour, macros and hardened partitions last
foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib [macro_libs] {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# scan cells are swapped in after the floorplan, and clock gates come only from the rtl
set_dont_use [concat $dont_use_cells {SDF* ICG*}]

foreach file $::env(RTL_FILES) {
  read_rtl $file
}
read_rtl -top $level

# registers stay as written, in the polarity of the rtl, for the rtl check of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/1_synth.v
