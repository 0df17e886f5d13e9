# Extracted wires of a routed layout, which timing reads through a parasitics file of the stage
proc routed_parasitics {name} {
  global build_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

