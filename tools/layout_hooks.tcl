# Steps of the partition flow that use the router's own commands.

# REPAIR ON EXTRACTED WIRES
proc repair_extracted {rules setup_margin hold_margin slew_margin} {
  set_extraction_rules_file $rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] -route_args {-droute_end_iter 64}
}

# ROUTE FAULTS
# Router markers and wiring faults (opens, dead ends) left in the design
proc route_faults {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return [list $markers [check_wiring]]
}

# CLOCK TREE
# Without a skew bound the tree builder spends skew on data paths.
proc build_clock_tree {buffers root skew_limit slew_aim} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew_limit -max_slew $slew_aim
}
