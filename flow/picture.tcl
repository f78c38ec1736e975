foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_FINAL)/$::env(TOP).def

# PICTURE
# The rails and the M8 and M9 straps would cover everything else at this size, so only the signal layers, cells and
# macros are drawn.
set hidden {}
foreach layer {M1 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(FLOW_FINAL)/$::env(TOP).png
