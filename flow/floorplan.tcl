source [file join [file dirname [info script]] setup.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design $top
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA WITH SCAN FLOPS
# Every flop is counted at its scan twin's size, because the swap comes after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_L)$} [$master getName] -> drive library]} {
        set master [[ord::get_db] findMaster SDFH${drive}_$library]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# A 1.5:1 box without its north-east quarter; the margin is the strip between die and core on every edge.
set utilization $::env(UTILIZATION)
set margin 1.08
proc core_l_area {width height margin} {
    expr {($width - 2 * $margin) * ($height / 2 - 2 * $margin) + ($width / 2 - 2 * $margin) * $height / 2}
}
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) width height
} else {
    set needed [expr {($cell_area + $macro_area) / $utilization}]
    set height 20.0
    while {[core_l_area [expr {1.5 * $height}] $height $margin] < $needed} {
        set height [expr {$height + 0.54}]
    }
    set width [expr {round(1.5 * $height / 0.108) * 0.108}]
}
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set l_area [core_l_area $width $height $margin]
puts [format "OUTLINE box %.3f x %.3f um, core L %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $width $height $l_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

set die [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$half_height - $margin}] \
    [expr {$half_width - $margin}] [expr {$half_height - $margin}] [expr {$half_width - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
write_verilog $results/floorplan.v
report_design_area
