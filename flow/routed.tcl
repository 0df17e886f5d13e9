# Extracted wires of a routed layout, which timing reads through a parasitics file of the stage
proc routed_parasitics {name} {
  global build_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# the router's own count of what is left
proc router_violations {} {
  global build_dir
  detailed_route -check_only -output_drc $build_dir/reports/route_drc.rpt
  set violations 0
  if {[file exists $build_dir/reports/route_drc.rpt]} {
    set source [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $source]]
    close $source
  }
  return $violations
}
