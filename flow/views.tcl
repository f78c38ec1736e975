set platform $::env(PLATFORM_DIR)
set final $::env(FLOW_FINAL)
set view $::env(TOP)_$::env(VIEW_SUFFIX)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $final/$::env(TOP).def

# PARASITICS
# The sign-off's extraction, which the hand-off shares: the platform's rules, with its cut resistances.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$view.spef
read_spef $final/$view.spef

# CLOCK ARRIVAL
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] arrival.tcl]
write_clock_arrivals $final/$view.arrival $view
