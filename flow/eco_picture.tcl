foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_FINAL)/$::env(TOP).def

# PICTURE OF THE ECO
# The cells that the ECO added are highlighted in the box around them.
set listing [open $::env(ECO_ADDED)]
set names [split [string trim [read $listing]] \n]
close $listing
set block [ord::get_db_block]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the final layout"
    }
    gui::highlight_inst [$inst getName] 0
}

# The box around the new cells, with a margin, for the close view.
set x_min 1e18
set y_min 1e18
set x_max -1e18
set y_max -1e18
foreach name $names {
    set cell [[$block findInst $name] getBBox]
    set x_min [expr {min($x_min, [$cell xMin])}]
    set y_min [expr {min($y_min, [$cell yMin])}]
    set x_max [expr {max($x_max, [$cell xMax])}]
    set y_max [expr {max($y_max, [$cell yMax])}]
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {4 * $micron}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
    [expr {$y_max + $margin}]] {expr {$value / $micron}}]
puts [format "PICTURE %d new cells within (%.1f %.1f) to (%.1f %.1f) um" [llength $names] \
    [expr {$x_min / $micron}] [expr {$y_min / $micron}] [expr {$x_max / $micron}] [expr {$y_max / $micron}]]

# Wires would hide the cells, so only cells and macros are drawn, the new cells in the highlight colour.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
save_image -width 1200 -area $area {*}$hidden $::env(FLOW_FINAL)/$::env(TOP)_eco_zoom.png
