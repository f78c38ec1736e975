source [file join [file dirname [info script]] setup.tcl]
read_db $results/eco.odb
set final $::env(FLOW_FINAL)
file mkdir $final

# LAYOUT AND NETLIST
write_def $final/$top.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$top.v

# ABSTRACT
# The abstract comes out as a rectangle that obstructs every layer, notch included. flow/abstract.py redraws its
# obstructions over the L from this file.
write_abstract_lef -bloat_occupied_layers $results/${top}_box.lef
