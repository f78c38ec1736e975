# CLOCK ARRIVAL
# The register nearest the mean arrival of each clock, as the constraints pick it, with its early and late arrival at
# the corner that the session holds, written as 'clock early late register' in ps.
proc write_clock_arrivals {path label} {
    set arrivals [open $path w]
    foreach clock {clk cfg_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text [list report_arrival -digits 2 $reference]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $reference]"
        }
        puts $arrivals "$clock $early $late [get_full_name $reference]"
        puts "ARRIVAL $label $clock early $early late $late ps at [get_full_name $reference]"
    }
    close $arrivals
}
