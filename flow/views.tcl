set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $results/eco.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set final $::env(FLOW_FINAL)
set view ${top}_$::env(VIEW_SUFFIX)

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$view.spef
read_spef $final/$view.spef
report_stage $view

# CLOCK ARRIVAL
# The port budgets of the constraints count from the clock arrival at the register nearest the mean arrival. The
# hand-off constraints give them as numbers, from that register's early and late arrival at this corner.
set arrivals [open $final/$view.arrival w]
foreach clock {clk cfg_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text { report_arrival -digits 1 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $arrivals "$clock $early $late"
    puts "ARRIVAL $view $clock early $early late $late ps at [get_full_name $reference]"
}
close $arrivals
