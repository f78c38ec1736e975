set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $results/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
set final $::env(FLOW_FINAL)
file mkdir $final

# LAYOUT AND NETLIST
write_def $final/$top.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$top.v
write_abstract_lef -bloat_occupied_layers $final/$top.lef

# CONSTRAINTS
# The hand-off SDC is written with the tree built, so the port delays carry their reference pins. The timing views
# are made from a copy without set_driving_cell, because a timing model counts the port's driver into every arc.
write_sdc $final/$top.sdc
set source [open $final/$top.sdc]
set views [open $final/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $views $line
    }
}
close $source
close $views
