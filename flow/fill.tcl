# ROWS OF FILLERS
# Rows are cut around each macro with its halo, so the row next to a halo band has no gates beyond its edge; nor has a
# row at the notch or at the core's top and bottom. New rows, which only fillers fill, close these edges (see GATE
# ENDS): the whole band below and above each macro, and one row beyond the notch's edge. FILL_EDGE_ROWS=0 leaves
# them out, which the check below then fails on.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set site [[lindex $core_rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_y [[[lindex $core_rows 0] getBBox] yMin]
set first_orient [[lindex $core_rows 0] getOrient]
set row_spans [dict create]
foreach row $core_rows {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# A filler's rails stand out of the row by half their width, and a macro's M1 obstruction covers its whole outline.
set rail_overhang 0
foreach mterm [[[ord::get_db] findMaster FILLER_ASAP7_75t_L] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set rail_overhang [expr {max($rail_overhang, -[$shape yMin], [$shape yMax] - $row_height)}]
        }
    }
}
set m1_spacing [[[ord::get_db_tech] findLayer M1] getSpacing]
set clearance [expr {$rail_overhang + $m1_spacing}]

set macros {}
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach macro $macros {
    lassign $macro x_min y_min x_max y_max
    lappend obstacles [list [expr {$x_min - $m1_spacing}] [expr {$y_min - $m1_spacing}] [expr {$x_max + $m1_spacing}] \
        [expr {$y_max + $m1_spacing}]]
}
# Soft blockages only steer the placer; the core rows under them are filled as well.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Gap in the rows at y across x_min to x_max, empty if a row crosses it or no row lies on either side.
proc row_gap {row_spans y x_min x_max} {
    set left {}
    set right {}
    foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
        lassign $span start end
        if {$start < $x_max && $end > $x_min} {
            return {}
        }
        if {$end <= $x_min && ($left eq {} || $end > $left)} {
            set left $end
        }
        if {$start >= $x_max && ($right eq {} || $start < $right)} {
            set right $start
        }
    }
    if {$left eq {} || $right eq {}} {
        return {}
    }
    list $left $right
}

# Parts of the span from start to end that no row at y covers.
proc uncovered {row_spans y start end} {
    set open {}
    foreach span [lsort -integer -index 0 [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]] {
        lassign $span covered_start covered_end
        if {$covered_end <= $start || $covered_start >= $end} continue
        if {$covered_start > $start} {
            lappend open [list $start $covered_start]
        }
        set start [expr {max($start, $covered_end)}]
    }
    if {$start < $end} {
        lappend open [list $start $end]
    }
    return $open
}

set core_spans $row_spans

# HALO BANDS
# From each macro down and up to the first uncut row.
set new_spans {}
foreach macro $macros {
    lassign $macro x_min y_min x_max y_max
    set below [expr {$first_y + (($y_min - $clearance - $first_y) / $row_height - 1) * $row_height}]
    set above [expr {$first_y + (($y_max + $clearance - $first_y + $row_height - 1) / $row_height) * $row_height}]
    foreach {y step} [list $below -$row_height $above $row_height] {
        while {[set gap [row_gap $row_spans $y $x_min $x_max]] ne {}} {
            lappend new_spans [list $y {*}$gap "halo band"]
            dict lappend row_spans $y $gap
            incr y $step
        }
    }
}

# OTHER OPEN EDGES
# A row beyond an edge has one rail of its own, which only a core row beside it at the same height ties to the grid.
# Beyond the core's top and bottom there is none, so those edges stay open and the check below judges them.
set open_edges {}
foreach row $core_rows {
    set box [$row getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMax]] {
        foreach gap [uncovered $row_spans $y [$box xMin] [$box xMax]] {
            lassign $gap start end
            set tied 0
            foreach span [expr {[dict exists $core_spans $y] ? [dict get $core_spans $y] : {}}] {
                if {[lindex $span 1] == $start || [lindex $span 0] == $end} { set tied 1 }
            }
            if {!$tied} {
                lappend open_edges "([expr {$start / $micron}] to [expr {$end / $micron}], [expr {$y / $micron}])"
                continue
            }
            lappend new_spans [list $y {*}$gap "open edge"]
            dict lappend row_spans $y $gap
        }
    }
}
foreach edge $open_edges {
    puts "FILL open edge left at $edge, with no core row beside it"
}

# NEW ROWS
# A slot that reaches out of the die, into a macro's clearance, a blockage or an obstruction, or onto a cell is
# skipped, and the check below then shows whether it mattered.
set die [$block getDieArea]
set cells_by_y [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [expr {$first_y + (([$box yMin] - $first_y) / $row_height) * $row_height}]} {$y < [$box yMax]} \
        {incr y $row_height} {
        dict lappend cells_by_y $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
set edge_rows 0
set skipped {}
foreach span $new_spans {
    lassign $span y start end kind
    set top [expr {$y + $row_height}]
    set at "([expr {$start / $micron}] to [expr {$end / $micron}], [expr {$y / $micron}])"
    set clash {}
    if {$start < [$die xMin] || $end > [$die xMax] || $y - $rail_overhang < [$die yMin]
        || $top + $rail_overhang > [$die yMax]} {
        set clash "the die edge"
    }
    foreach obstacle $obstacles {
        lassign $obstacle x_min y_min x_max y_max
        if {$start < $x_max && $end > $x_min && $y - $rail_overhang < $y_max && $top + $rail_overhang > $y_min} {
            set clash "an obstacle at ([expr {$x_min / $micron}] [expr {$y_min / $micron}])"
        }
    }
    foreach cell [expr {[dict exists $cells_by_y $y] ? [dict get $cells_by_y $y] : {}}] {
        lassign $cell x_min x_max name
        if {$start < $x_max && $end > $x_min} {
            set clash $name
        }
    }
    if {$clash ne {}} {
        lappend skipped "$at against $clash"
        continue
    }
    if {[info exists ::env(FILL_EDGE_ROWS)] && !$::env(FILL_EDGE_ROWS)} continue
    set orient [expr {(($y - $first_y) / $row_height) % 2 == 0 ? $first_orient : [dict get {R0 MX MX R0} $first_orient]}]
    odb::dbRow_create $block FILL_ROW_$edge_rows $site $start $y $orient HORIZONTAL \
        [expr {($end - $start) / $site_width}] $site_width
    incr edge_rows
    puts "FILL row $at $orient, $kind"
}
puts "FILL $edge_rows rows of fillers added, [llength $skipped] skipped"
foreach slot $skipped {
    puts "FILL skipped $slot"
}

# FILL
# Fillers alone close the rows, in both flavours, because a gap beside an SLVT cell takes an SLVT filler. Decap cells
# placed after routing can break spacing to the wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# GATE ENDS
# A filler's gate stops 0.5 nm short of the end gates listed here, at the cell's top or bottom and left or right end,
# L and SL alike. Where no row lies beyond that edge, a one-site filler between two such gates leaves a strip in which
# they face each other 88 nm apart and break the gate pitch; no filler has a longer gate and an empty site breaks the
# well, so such a gap has no right filling and fails the step.
set longer_gate_ends [dict create]
foreach {gate_ends masters} {
    {top left top right} {
        AO211x2 AO21x1 AO21x2 AO222x2 AO31x2 AO32x1 AO32x2 AO33x2 AOI211x1 AOI21x1 AOI21xp33 AOI21xp5 AOI222xp33
        AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 BUFx12 BUFx12f BUFx16f BUFx2 BUFx24 BUFx3 BUFx4
        BUFx4f BUFx5 BUFx6f HB1xp67 HB3xp67 HB4xp67 INVx1 INVx11 INVx13 INVx3 INVx4 INVx5 INVx6 INVx8 INVxp33 INVxp67
        O2A1O1Ixp5 OA21x2 OA222x2 OA22x2 OA31x2 OAI21x1 OAI21xp33 OAI21xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33
        OAI31xp33 OAI321xp33 OAI322xp33 SDFHx4 SDFLx4 TIEHIx1
    }
    {top left} {AND3x4}
    {top right} {AND2x4 AND2x6 AND4x1 HAxp5 MAJx3 OR2x6 XNOR2xp5}
    {bottom left bottom right} {
        AO22x1 AO22x2 AOI211xp5 AOI221xp5 AOI22x1 AOI22xp33 AOI22xp5 OA211x2 OAI211xp5 OAI221xp5 OAI22x1 OAI31xp67
        OAI32xp33 TIELOx1
    }
    {bottom left} {AO221x1 AO221x2 XNOR2x2 XOR2x2}
    {bottom right} {XNOR2x1 XOR2x1 XOR2xp5}
} {
    foreach master $masters {
        foreach {side end} $gate_ends {
            dict set longer_gate_ends $master $side $end 1
        }
    }
}
# The left end gate of these masters is shorter at top and bottom than its inner neighbour and than any filler's, so a
# filler against that end fails the same way at an open row edge.
set short_left_gate {AO332x1 OA332x1}

# ROWS OF CELLS
set rows [dict create]
set filler_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set filler [expr {[$master getName] in $fillers}]
    incr filler_count $filler
    lassign [$inst getLocation] x y
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} kind
    set cell [list $x [$master getWidth] [$master getHeight] [$inst getName] $kind [$inst getOrient] $filler]
    dict lappend rows $y $cell
}
set row_starts [dict create]
set row_ends [dict create]
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    dict set rows $y $cells
    dict set row_starts $y [lmap cell $cells {lindex $cell 0}]
    dict set row_ends $y [lmap cell $cells {expr {[lindex $cell 0] + [lindex $cell 1]}}]
}

# Sides of the site at x in the row at y, top or bottom, with no cell of the next row beyond them.
proc open_sides {x y height row_starts row_ends} {
    set open {}
    foreach {side next} [list top [expr {$y + $height}] bottom [expr {$y - $height}]] {
        set covered 0
        if {[dict exists $row_starts $next]} {
            set index [lsearch -sorted -integer -bisect [dict get $row_starts $next] $x]
            set covered [expr {$index >= 0 && $x < [lindex [dict get $row_ends $next] $index]}]
        }
        if {!$covered} {
            lappend open $side
        }
    }
    return $open
}

# ONE-SITE GAPS AND SHORT GATES
# A cell in FS or S has its top at the bottom of the row; one in FN or S has its left end on the right.
set flip_side {top bottom bottom top}
set one_site_gaps 0
set open_gaps 0
set faults {}
dict for {y cells} $rows {
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x width height name kind orient filler
        lassign [lindex $cells $i-1] left_x left_width left_height left_name left_kind left_orient left_filler
        lassign [lindex $cells $i+1] right_x right_width right_height right_name right_kind right_orient right_filler
        set left_abuts [expr {$left_x ne {} && $left_x + $left_width == $x}]
        set right_abuts [expr {$right_x ne {} && $right_x == $x + $width}]
        set at "([expr {$x / $micron}] [expr {$y / $micron}])"

        if {$filler && $width == $site_width && $left_abuts && $right_abuts && !$left_filler && !$right_filler} {
            incr one_site_gaps
            set open [open_sides $x $y $height $row_starts $row_ends]
            if {$open ne {}} {
                incr open_gaps
            }
            set left_end [expr {$left_orient in {R0 MX} ? "right" : "left"}]
            set right_end [expr {$right_orient in {R0 MX} ? "left" : "right"}]
            foreach side $open {
                set cell_side [expr {$orient in {MX R180} ? [dict get $flip_side $side] : $side}]
                if {[dict exists $longer_gate_ends $left_kind $cell_side $left_end]
                    && [dict exists $longer_gate_ends $right_kind $cell_side $right_end]} {
                    lappend faults "$name at $at between $left_name $left_kind and $right_name $right_kind, $side open"
                }
            }
        }

        if {$kind in $short_left_gate} {
            if {$orient in {R0 MX}} {
                set against [expr {$left_abuts && $left_filler}]
                set neighbour $left_name
                set edge_x $x
            } else {
                set against [expr {$right_abuts && $right_filler}]
                set neighbour $right_name
                set edge_x [expr {$x + $width - $site_width}]
            }
            if {$against} {
                foreach side [open_sides $edge_x $y $height $row_starts $row_ends] {
                    lappend faults "$neighbour against the short end of $name $kind at\
                        ([expr {$edge_x / $micron}] [expr {$y / $micron}]), $side open"
                }
            }
        }
    }
}

puts "FILL $filler_count fillers, $one_site_gaps one-site gaps of which $open_gaps at an open row edge,\
    [llength $faults] gate pitch faults"
foreach fault $faults {
    puts "FILL fault $fault"
}
if {[llength $faults] > 0} {
    error "FILL [llength $faults] fillers leave a short gate between longer ones at an open row edge"
}
