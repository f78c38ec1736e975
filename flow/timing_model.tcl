set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $results/eco.odb
set final $::env(FLOW_FINAL)
set view ${top}_$::env(VIEW_MODE)_$::env(VIEW_SUFFIX)

# CONSTRAINTS
# The model is timed from a copy of the mode's hand-off constraints without set_driving_cell, because a timing
# model counts the port's driver into every arc and the chip adds its own.
set source [open $final/$view.sdc]
set copy [open $final/$view.model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::env(FLOW_SDC) $final/$view.model.sdc
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
read_spef $final/${top}_$::env(VIEW_SUFFIX).spef
report_stage $view

# TIMING MODEL
write_timing_model -library_name $view $final/$view.lib
