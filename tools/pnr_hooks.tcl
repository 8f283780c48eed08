# Commands of the place-and-route tool that OpenROAD lacks, behind plain
# procedures, so the flow scripts in flow/ keep to OpenROAD's commands.

# estimates of wire parasitics from the extraction rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# clock tree that builds set_clock_latency on sinks as skew
proc build_clock_tree {max_skew} {
  clock_tree_synthesis -max_skew $max_skew -latency_as_skew
}

# extraction of a routed design whose ports sit on pad pins without wires
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# timing repair on the routed wires, with the extraction it repeats
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -allow_connection_faults]
}

# rule check of the routed wires without rerouting
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# switching activity of a simulation dump that holds nets, not cell pins
proc read_net_activity {dump scope} {
  read_vcd -scope $scope -nets $dump
}
