# MACROS
# Sector banks stand in three mirrored pairs along the north edge of the north-west quadrant. Their pins are on the
# west edge in R0, so the west bank of a pair is mirrored (MY) and both pin edges face the pair's channel.
set macro_halo 1.08
set channel 10.8
set mouth 5.4
set row 0.27
set site 0.054
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
# The router reaches a macro's M4 pins only along M4 tracks (0.012 um plus a multiple of 0.048), so a macro is lowered
# until its pins lie on them. Rails run on every row boundary in the channels, and the via stack where a strap meets
# a rail just outside a macro's north or south edge comes too close to the macro's M4 obstruction. Each of these
# edges therefore lies on a row boundary or at least 0.06 um inside it. The macros need no row grid otherwise, because
# the rows beside them are cut.
proc track_y {master y dbu} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin [expr {([$box yMin] + [$box yMax]) / 2}]
    set pitch [expr {round(0.048 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    set clearance [expr {round(0.06 * $dbu)}]
    set y [expr {round($y * $dbu)}]
    incr y [expr {-(($y + $pin - round(0.012 * $dbu)) % $pitch)}]
    while 1 {
        set below [expr {$y % $row}]
        set above [expr {($row - ($y + [$master getHeight]) % $row) % $row}]
        if {($below == 0 || $below >= $clearance) && ($above == 0 || $above >= $clearance)} break
        incr y -$pitch
    }
    expr {double($y) / $dbu}
}

set banks {}
set candidate_ram {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend banks [$inst getName] }
        fakeregfile_32x46 { set candidate_ram [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 6 || $candidate_ram eq ""} {
    error "expected six sector banks and one candidate buffer, found [llength $banks] banks and '$candidate_ram'"
}

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_pitch [expr {($half_width - 2 * $margin) / 3}]
set bank_y [track_y $bank_master [expr {double([[$block getCoreArea] yMax]) / $dbu - $bank_height}] $dbu]
foreach {west east} $banks pair {0 1 2} {
    set middle [expr {$margin + ($pair + 0.5) * $pair_pitch}]
    set west_x [snap [expr {$middle - $channel / 2 - $bank_width}] $site]
    set east_x [snap [expr {$middle + $channel / 2}] $site]
    place_macro -macro_name $west -location [list $west_x $bank_y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $bank_y] -orientation R0 -exact

    # The pair's read and write wires leave the channel at its south end.
    set mouth_west [expr {$west_x + $bank_width}]
    create_blockage -region [list $mouth_west [expr {$bank_y - $mouth}] $east_x $bank_y] -soft
}

# The candidate buffer sits just east of the middle of the south edge, its pins facing the merge and the output register.
set candidate_x [snap [expr {$half_width + 6}] $site]
set candidate_y [track_y [[$block findInst $candidate_ram] getMaster] [expr {$margin + 20 * $row}] $dbu]
place_macro -macro_name $candidate_ram -location [list $candidate_x $candidate_y] -orientation R0 -exact

foreach name [concat $banks [list $candidate_ram]] {
    [$block findInst $name] setPlacementStatus FIRM
}
