# PINS
# Pins stand on every eighth track of M4 (west edge) or M5 (south and notch edges).
set pin_step 0.384
proc place_pin_row {ports layer x y dx dy} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}
proc ports_like {block pattern} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    lsort -dictionary $found
}

# Track words enter on the upper west edge, beside the sector writer.
set track_ports [ports_like $block trk_*]
set track_y [expr {0.75 * $height - [llength $track_ports] * $pin_step / 2}]
place_pin_row $track_ports M4 0 $track_y 0 $pin_step

# Vertices enter on the notch's horizontal edge next to its corner. That edge is inside the bounding box, so these
# pins are drawn on M5 tracks (0.012 um plus a multiple of 0.048) reaching down from the edge, not snapped to the box.
set vertex_x [expr {0.012 + ceil(($half_width + 2) / 0.048) * 0.048}]
foreach port [ports_like $block vtx_*] {
    place_pin -pin_name $port -layer M5 -location [list $vertex_x [expr {$half_height - 0.1}]] -pin_size {0.024 0.2}
    set vertex_x [expr {$vertex_x + $pin_step}]
}

# South edge, west to east: register port and its clock, test ports, core clock and reset, candidates.
set south_x 4.0
place_pin_row [concat [ports_like $block reg_*] cfg_clk cfg_rst_n] M5 $south_x 0 $pin_step 0
set test_ports [concat test_mode scan_en [ports_like $block scan_in*] [ports_like $block scan_out*]]
place_pin_row $test_ports M5 [expr {$south_x + 40}] 0 $pin_step 0
place_pin_row {rst_n clk} M5 [expr {$half_width - 2 * $pin_step}] 0 $pin_step 0
place_pin_row [ports_like $block cand_*] M5 [expr {$half_width + 2}] 0 $pin_step 0

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}
