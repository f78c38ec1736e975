set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $results/route.odb
set final $::env(FLOW_FINAL)
set ::env(FLOW_SDC) $final/views.sdc
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set view ${top}_$::env(VIEW_SUFFIX)

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$view.spef
read_spef $final/$view.spef
report_stage $view

# TIMING MODEL
write_timing_model -library_name $view $final/$view.lib
