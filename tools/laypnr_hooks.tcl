# sourced by every layout stage when the layout tool runs it

# effort is not kept in the database, so each stage sets it
set_effort normal

# The tree builder spends skew on data paths unless a limit bounds it, and aims at a sharper edge
# than sign-off needs, which deepens the tree.
proc tool_options_clock_tree_synthesis {} {
  global clock_max_skew clock_max_slew
  return [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}

# After detailed routing, timing is repaired on extracted wires, and what changes is routed and
# extracted again in the same step.
proc tool_step_after_detailed_route {} {
  global hold_margin setup_margin rcx_rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
}
