set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $results/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]

# LAYERS
# Signals and clocks stay on M2 to M7. Clock wires start at M4, so that the M5 values of the clock estimate hold.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global

# REPAIR ON GLOBAL ROUTES
# Setup repair keeps 20 ps in hand for the hold cells that follow, which size the cells around them.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_hold_to 8
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SHIFT MODE HOLD
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
estimate_parasitics -global_routing
repair_hold_to 8
set_dont_use $delay_cells
read_sdc $::env(FLOW_SDC)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# REPORT
estimate_parasitics -global_routing
report_stage repaired
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/global_route_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/global_route_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/global_route_limits.rpt
check_placement

# SAVE
write_db $results/global_route.odb
write_def $results/global_route.def
