# CONSTRAINTS AND WIRES
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the straps; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock wires are estimated on M5, the layer that the tree will use.
set_wire_rc -clock -layer M5

# Repair keeps flops in LVT and away from the platform's sub-unit cells, as synthesis does.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
