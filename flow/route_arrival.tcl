set corners [list $::env(ARRIVAL_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $results/route.odb
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] arrival.tcl]
write_clock_arrivals $results/route_$::env(ARRIVAL_SUFFIX).arrival route_$::env(ARRIVAL_SUFFIX)
