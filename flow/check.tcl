set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set failures 0
proc verdict {name ok detail} {
    puts "CHECK [expr {$ok ? {pass} : {FAIL}}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# DESIGN
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$lef.lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_def $results/place.def
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while the constraints are read means a name or a list that found no object.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
set misses [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_messages]
verdict constraints [expr {[llength $misses] == 0}] [expr {[llength $misses] ? [join $misses "; "] : "every name matches"}]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_messages { check_setup -verbose }
set setup_messages [string trim $setup_messages]
verdict endpoints [expr {$setup_messages eq ""}] [expr {$setup_messages eq "" ? "all constrained" : [string range $setup_messages 0 400]}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set die [$block getDieArea]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "[$inst getName] leaves the die"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} { lappend problems "[$inst getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend problems "row [$row getName] runs under [$inst getName]"
            break
        }
    }
}
verdict macros [expr {[llength $macros] == 7 && [llength $problems] == 0}] \
    "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {; }]" : ", all legal"}]"

# SUPPLY PINS
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] open, such as [lrange $open 0 4]" : "every supply pin on VDD or VSS"}]
# Cells are not legalized yet, so the grid is checked as in floorplanning: straps, macros, taps and pins.
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict grid_$net $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

if {$failures} {
    puts "CHECK $failures failed"
    exit 1
}
puts "CHECK all passed"
