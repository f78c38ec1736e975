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

# HOLD REPAIR
# Padding beyond the margin is left out: ends that already meet the margin get no cells.
proc repair_hold_to {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Hold repair on the routed layout: extracts, repairs, routes the changed nets again and extracts once more.
proc repair_routed_hold {margin rules drc_report} {
    repair_routed_timing -rounds 1 -skip_design -hold_margin $margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report -or_seed 1]
}

# FUNCTIONAL ECO
# Opens a session of edits on a routed layout, before the edits.
proc begin_layout_edits {} {
    follow_edits
}

# Places the changed cells next to where they start, removes fillers only where a cell needs room, routes the nets
# whose pins changed in detail and extracts them. The session ends with the incremental global route.
proc finish_layout_edits {drc_report rules} {
    set result [follow_edits -detailed -route_args [list -output_drc $drc_report -or_seed 1] \
        -extract_args [list -ext_model_file $rules]]
    puts "ECO edits placed and routed: $result"
    global_route -end_incremental
}
