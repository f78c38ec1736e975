set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $results/global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The seed is fixed, so that a run can be repeated. The time limit ends a route that does not converge, with its
# violations left in the report.
detailed_route_within 2400 -output_drc $results/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# ANTENNAS
# The kit's LEF gives no antenna rules and no diode, so only bridges can repair what the check finds.
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "ROUTE antenna violations $antennas"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
    detailed_route_within 1200 -output_drc $results/route_drc.rpt -droute_end_iter 64 -or_seed 1
}

# ROUTER VIOLATIONS
set violations 0
if {[file exists $results/route_drc.rpt]} {
    set report [open $results/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "ROUTE router violations $violations"

# SAVE
write_db $results/route.odb
write_def $results/route.def

# EXTRACTED TIMING
# Extraction drops the router's patches, so it runs after the database is saved.
extract_for_timing $platform/rcx_patterns.rules
report_stage routed
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/route_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/route_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_limits.rpt
