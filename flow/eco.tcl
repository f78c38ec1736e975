set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $results/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# HOLD ON EXTRACTED WIRES
# Routing takes a few ps of hold slack from the global routes' estimate, so the last hold cells go in here, in shift
# mode and then in functional mode, each time with the changed nets routed again. The margin is 13 ps for a sign-off
# hold slack of 10: the sign-off read the register port's input paths 2.5 ps worse than this extraction did.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
repair_routed_hold 13 $platform/rcx_patterns.rules $results/eco_drc.rpt
read_sdc $::env(FLOW_SDC)
repair_routed_hold 13 $platform/rcx_patterns.rules $results/eco_drc.rpt
set_dont_use $delay_cells

source [file join [file dirname [info script]] fill.tcl]

# ROUTER VIOLATIONS
set violations 0
if {[file exists $results/eco_drc.rpt]} {
    set report [open $results/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "ROUTE router violations $violations"

# SAVE
write_db $results/eco.odb
write_def $results/eco.def

# EXTRACTED TIMING
extract_for_timing $platform/rcx_patterns.rules
report_stage eco
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/eco_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/eco_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.rpt
