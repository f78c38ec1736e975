set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} { incr ::failures }
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }
}

foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$lef.lef
}
read_def $def_file
set block [ord::get_db_block]

# OUTLINE
# An L: the 1.5:1 box with its north-east quarter removed, read from the DEF's die polygon.
set handle [open $def_file]
regexp {DIEAREA([^;]*);} [read $handle] -> die_text
close $handle
set die_points [lmap value [regexp -all -inline {\-?\d+} $die_text] { expr {$value / 1000.0} }]
set width [tcl::mathfunc::max {*}[lmap {x y} $die_points { set x }]]
set height [tcl::mathfunc::max {*}[lmap {x y} $die_points { set y }]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set corners [lsort -unique [lmap {x y} $die_points { format "%.3f %.3f" $x $y }]]
set expected [lsort -unique [list "0.000 0.000" [format "%.3f 0.000" $width] [format "%.3f %.3f" $width $half_height] \
    [format "%.3f %.3f" $half_width $half_height] [format "%.3f %.3f" $half_width $height] [format "0.000 %.3f" $height]]]
verdict outline [expr {$corners eq $expected && abs($width / $height - 1.5) < 0.01}] \
    [format "box %.3f x %.3f um, %d corners" $width $height [llength $corners]]

set core [box_um [$block getCoreArea]]
set margin [lindex $core 0]
set notch [list [expr {$half_width - $margin}] [expr {$half_height - $margin}] [lindex $core 2] [lindex $core 3]]
set l_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) \
    - ([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]

# UTILIZATION
# Cells and macros over the core L, without taps. The starting floorplan already holds the scan flops.
set cell_area 0.0
set quadrants {nw 0.0 sw 0.0 se 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Taps, fillers and decaps are physical-only: the final layout fills every free site with them.
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set quadrant [expr {($x0 + $x1) / 2 < $half_width ? (($y0 + $y1) / 2 < $half_height ? "sw" : "nw") : "se"}]
    dict set quadrants $quadrant [expr {[dict get $quadrants $quadrant] + $area}]
}
set utilization [expr {100 * $cell_area / $l_area}]
set target [expr {100 * $::env(UTILIZATION)}]
if {$stage eq "floorplan"} {
    verdict utilization [expr {abs($utilization - $target) <= 1.5}] [format "%.1f%% over %.0f um2 (target %.0f%% within 1.5)" $utilization $l_area $target]
} else {
    set quadrant_area [expr {$l_area / 3}]
    set shares [dict map {name area} $quadrants { format %.1f [expr {100 * $area / $quadrant_area}] }]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $shares]] - [tcl::mathfunc::min {*}[dict values $shares]]}]
    verdict quadrants [expr {$spread <= 20}] [format "%.1f%% overall, by quadrant %s (spread at most 20)" $utilization $shares]
}

# MACROS
set banks {}
set candidate_ram ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend banks $inst }
        fakeregfile_32x46 { set candidate_ram $inst }
    }
}
set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks]
set problems {}
foreach inst [concat $banks [list $candidate_ram]] {
    if {$inst eq ""} continue
    set box [box_um [$inst getBBox]]
    if {[overlaps $box $notch] || [lindex $box 0] < $margin || [lindex $box 1] < $margin || [lindex $box 2] > [lindex $core 2] || [lindex $box 3] > [lindex $core 3]} {
        lappend problems "[$inst getName] is outside the L"
    }
}
verdict macros_in_l [expr {[llength $banks] == 6 && $candidate_ram ne "" && ![llength $problems]}] \
    "[llength $banks] banks, candidate buffer [expr {$candidate_ram eq "" ? "missing" : "present"}][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

set orientations [lmap inst $banks { $inst getOrient }]
set channels {}
foreach {west east} $banks {
    lappend channels [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / 1000.0}]
}
set north [expr {[llength $banks] == 6}]
foreach inst $banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $half_width - $margin || [lindex $core 3] - $y1 > 0.3} { set north 0 }
}
verdict bank_orientation [expr {$orientations eq {MY R0 MY R0 MY R0}}] "west to east $orientations, pin edges face the channel of each pair"
verdict bank_rows [expr {$north && [llength $channels] == 3 && [tcl::mathfunc::min {*}$channels] >= 8.0}] \
    "banks on the north edge of the north-west quadrant, channels $channels um"
if {$candidate_ram ne ""} {
    lassign [box_um [$candidate_ram getBBox]] x0 y0 x1 y1
    verdict candidate_buffer [expr {[$candidate_ram getOrient] eq "R0" && abs(($x0 + $x1) / 2 - $half_width) < $width / 8 && $y0 < $height / 4}] \
        [format "%s at %.1f %.1f um" [$candidate_ram getOrient] $x0 $y0]
}

# KEEP-OUTS
# The fill step closes the open row edges beside the macros with rows of fillers alone; those rows count only if a
# cell other than a filler stands in them.
set halo 1.0
set crowded {}
set filler_rows {}
foreach row [$block getRows] {
    if {[string match FILL_ROW_* [$row getName]]} { dict lappend filler_rows [[$row getBBox] yMin] $row }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $filler_rows [$box yMin]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach row [dict get $filler_rows [$box yMin]] {
        if {[overlaps [box_um $box] [box_um [$row getBBox]]]} {
            lappend crowded "[$inst getName] in [$row getName]"
        }
    }
}
foreach inst [concat $banks [list $candidate_ram]] {
    if {$inst eq ""} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach row [$block getRows] {
        if {[string match FILL_ROW_* [$row getName]]} continue
        if {[overlaps [box_um [$row getBBox]] $keep_out]} {
            lappend crowded "[$inst getName] by [$row getName]"
            break
        }
    }
}
set mouths 0
foreach {west east} $banks {
    set channel [list [expr {[[$west getBBox] xMax] / 1000.0}] [expr {[[$west getBBox] yMin] / 1000.0}] [expr {[[$east getBBox] xMin] / 1000.0}]]
    foreach blockage [$block getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {[$blockage isSoft] && [lindex $box 0] >= [lindex $channel 0] - 0.01 && [lindex $box 2] <= [lindex $channel 2] + 0.01 \
            && abs([lindex $box 3] - [lindex $channel 1]) < 0.01} {
            incr mouths
            break
        }
    }
}
verdict keep_outs [expr {![llength $crowded] && $mouths == 3}] \
    "[expr {[llength $crowded] ? "rows within $halo um of [join $crowded {, }]" : "no row within $halo um of a macro"}], soft blockages at $mouths of 3 channel mouths"

# PINS
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [concat [box_um $box] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {$place eq ""} { lappend misplaced "$name unplaced"; continue }
    lassign $place x0 y0 x1 y1 layer
    if {$name in {VDD VSS}} {
        if {$layer ne "M9"} { lappend misplaced "$name on $layer" }
        continue
    }
    switch -glob $name {
        trk_* { set ok [expr {$x0 <= 0.001 && $y0 > $half_height}] }
        vtx_* { set ok [expr {abs($y1 - $half_height) < 0.001 && $x0 > $half_width && $x0 < $half_width + 20}] }
        reg_* { set ok [expr {$y0 <= 0.001 && $x1 < $width / 4}] }
        cand_* { set ok [expr {$y0 <= 0.001 && abs($x0 - $half_width) < $width / 6}] }
        default { set ok [expr {$y0 <= 0.001}] }
    }
    if {!$ok} { lappend misplaced [format "%s at %.2f %.2f" $name $x0 $y0] }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {; }] : "every port on its edge"}]

# ROUTING LAYERS
set high {}
foreach bterm [$block getBTerms] {
    set place [pin_place $bterm]
    if {[$bterm getName] in {VDD VSS} || $place eq ""} continue
    set level [[[ord::get_db_tech] findLayer [lindex $place 4]] getRoutingLevel]
    if {$level < 2 || $level > 7} { lappend high "[$bterm getName] on [lindex $place 4]" }
}
# Signal wires are read from the DEF's NETS section: each routed segment starts with ROUTED or NEW and its layer.
set handle [open $def_file]
set def_text [read $handle]
close $handle
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start < 0 || $nets_end < $nets_start} {
    verdict routing_layers 0 "no NETS section in $def_file"
} else {
    set name ""
    set segments 0
    foreach line [split [string range $def_text $nets_start $nets_end] "\n"] {
        if {[regexp {^\s*-\s+(\S+)} $line -> found_name]} { set name $found_name }
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            incr segments
            set found [[ord::get_db_tech] findLayer $layer]
            if {$found eq "NULL" || [$found getRoutingLevel] > 7} { lappend high "$name on $layer" }
        }
    }
    unset def_text
    set high_detail "$segments routed segments read"
}
if {[info exists high_detail]} {
    verdict routing_layers [expr {$::env(ROUTING_LAYERS) eq "M2-M7" && ![llength $high]}] \
        "flow setting $::env(ROUTING_LAYERS), $high_detail[expr {[llength $high] ? ", above M7: [join [lrange $high 0 4] {; }]" : ", no signal pin or wire outside it"}]"
}

# SCAN CHAINS
proc clock_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
                return [clock_source [$input getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}
# The next scan input or scan output behind a net, through buffers and inverters that repair may have added, clock
# inverters among them.
proc next_link {net} {
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set later {}
        foreach current $front {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend later [$output getNet] }
                    }
                }
            }
        }
        set front $later
    }
    return {}
}
if {$stage in {place final}} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set chained 0
    set faults {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set wanted [expr {$chain < 7 ? "clk" : "cfg_clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            set link [expr {$net eq "NULL" ? {} : [next_link $net]}]
            if {$link eq {}} { lappend faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
            lassign $link kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $item" }
                if {$last ne "" && [string match *stage1* [$last getName]]} { lappend faults "chain $chain ends on [$last getName]" }
                break
            }
            set source [clock_source [[$item findITerm CLK] getNet]]
            if {$source ne $wanted} { lappend faults "chain $chain holds [$item getName] on $source" }
            incr length
            set last $item
            if {$length > $scan_flops} { lappend faults "chain $chain loops"; break }
            set net [[$item findITerm QN] getNet]
        }
        lappend lengths $length
        incr chained $length
    }
    verdict scan_chains [expr {![llength $faults] && $chained == $scan_flops}] \
        "lengths $lengths, $chained of $scan_flops scan flops[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"
}

if {$failures} {
    puts "FAIL $failures of the floorplan checks"
    exit 1
}
puts "PASS all floorplan checks ($stage)"
