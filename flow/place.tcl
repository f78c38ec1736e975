source [file join [file dirname [info script]] setup.tcl]
read_db $results/floorplan.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FIRST PLACEMENT FOR THE SCAN ORDER
global_placement -density 0.65 -skip_routability
source [file join [file dirname [info script]] scan_stitch.tcl]
write_def $results/stitched.def

# TIMING-DRIVEN PLACEMENT
# The chains changed the netlist, so the design is placed again from scratch with the timing weights on.
global_placement -timing_driven -density 0.65
estimate_parasitics -placement

# REPORT AT SS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $results/place_setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/place_setup.rpt

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
