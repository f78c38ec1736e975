# DESIGN RULES
# Case analysis on a port otherwise leaves its nets unbuffered, whatever their fanout.
proc repair_design_with_constant_ports {} {
    repair_design -case_ports
}

# CLOCK TREE
# Without a skew limit the tree builder spends skew on timing.
proc clock_tree_with_skew_limit {skew args} {
    clock_tree_synthesis {*}$args -max_skew $skew
}

# ROUTING
proc detailed_route_within {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# EXTRACTION
# The result goes to the timer directly, without a SPEF file in between.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
