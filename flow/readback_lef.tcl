set top $::env(TOP)
set failures {}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
puts "READBACK START"
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL lef: no macro $top"
    exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# OUTLINE FROM THE DEF
set routed [open $::env(READBACK_DEF)]
while {[gets $routed line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[string match DIEAREA* $line]} break
}
close $routed
set points {}
foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
    lappend points [expr {$x * $units / $def_units}] [expr {$y * $units / $def_units}]
}
set xs [lsort -integer -unique [lmap {x y} $points { set x }]]
set ys [lsort -integer -unique [lmap {x y} $points { set y }]]
set left [lindex $xs 0]
set right [lindex $xs end]
set bottom [lindex $ys 0]
set top_edge [lindex $ys end]

# NOTCH
# The parts of the bounding box outside the die polygon, band by band.
set count [expr {[llength $points] / 2}]
set notch {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} { lappend crossings $x1 }
    }
    set crossings [lsort -integer $crossings]
    set inside [concat $left $crossings $right]
    foreach {from to} $inside {
        if {$to > $from} { lappend notch [list $from $low $to $high] }
    }
}

proc in_notch {box} {
    foreach area $::notch {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { return 1 }
    }
    return 0
}

# A pin lies on a vertical edge at its x, or on a horizontal edge at its y, within the edge's span.
proc on_edge {box} {
    global points count
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
        set j [expr {($i + 1) % $count}]
        lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
        if {$x1 == $x2 && ([$box xMin] == $x1 || [$box xMax] == $x1)
            && [$box yMin] >= min($y1, $y2) && [$box yMax] <= max($y1, $y2)} { return 1 }
        if {$y1 == $y2 && ([$box yMin] == $y1 || [$box yMax] == $y1)
            && [$box xMin] >= min($x1, $x2) && [$box xMax] <= max($x1, $x2)} { return 1 }
    }
    return 0
}

# SIZE
set width [$master getWidth]
set height [$master getHeight]
if {$width != $right - $left || $height != $top_edge - $bottom} {
    lappend failures "size $width x $height, die box [expr {$right - $left}] x [expr {$top_edge - $bottom}]"
}
puts [format "LEF size %.3f x %.3f um, notch %s" [expr {double($width) / $units}] [expr {double($height) / $units}] \
    [lmap area $notch { lmap value $area { expr {double($value) / $units} } }]]

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {[in_notch $box]} {
        lappend failures "obstruction on $layer in the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
puts "LEF obstructions [dict size $obstructed] layers: $obstructed"
if {![dict size $obstructed]} { lappend failures "no obstruction" }

# PINS
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[in_notch $box]} {
                lappend failures "pin $name on $layer in the notch"
            }
            if {$type in {POWER GROUND}} {
                dict lappend supply_pins $name $layer
            } elseif {![on_edge $box]} {
                lappend failures "pin $name on $layer off the outline"
            }
        }
    }
    if {$type ni {POWER GROUND}} { incr signal_pins }
}
set pins [llength [$master getMTerms]]

set routed [open $::env(READBACK_DEF)]
while {[gets $routed line] >= 0} {
    if {[regexp {^PINS (\d+) ;} $line -> def_pins]} break
}
close $routed
puts "LEF pins $pins ($signal_pins signal), DEF ports $def_pins"
if {$pins != $def_pins} { lappend failures "$pins pins against $def_pins DEF ports" }

foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        lappend failures "no $net pin of use $type"
        continue
    }
    set layers [lsort -unique [dict get $supply_pins $net]]
    puts "LEF $net [llength [dict get $supply_pins $net]] shapes on $layers"
    if {$layers ne "M9"} { lappend failures "$net on $layers, not on M9 alone" }
}

# VERDICT
if {[llength $failures]} {
    puts "FAIL lef: [llength $failures] problems, first: [lindex $failures 0]"
    foreach failure [lrange $failures 0 20] { puts "  $failure" }
    exit 1
}
puts "PASS lef: $top [expr {double($width) / $units}] x [expr {double($height) / $units}] um, $pins pins, nothing in the notch"
