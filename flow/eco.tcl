source [file join [file dirname [info script]] setup.tcl]
foreach lib $::env(FLOW_FAST_LIBS) {
    if {$lib ni $::env(FLOW_LIBS)} {
        read_liberty $lib
    }
}
read_db $results/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# MODES BY CORNER
# Each mode and corner is a scene of its own, as in the sign-off's sessions, so that the port delays of a corner count
# from the register nearest the mean arrival at that corner. With both corners in one mode the constraints would pick
# one register for both, and the router's timer takes that register's early arrival for an output's -max and its late
# one for the -min, where the sign-off's timer does the opposite. The port delays are therefore numbers, from each
# corner's reference register on the routed layout. Shift holds scan_en at the scan flops' SE pins.
set scenes {slow func ss FLOW_LIBS fast func ff FLOW_FAST_LIBS shift_slow shift ss FLOW_LIBS shift_fast shift ff FLOW_FAST_LIBS}
foreach {scene mode corner libraries} $scenes {
    set_mode ${mode}_$corner
    read_sdc $results/eco_${mode}_$corner.sdc
    define_scene $scene -mode ${mode}_$corner -liberty $::env($libraries)
}
set corners {slow fast shift_slow shift_fast}

# HOLD ON EXTRACTED WIRES
# Routing takes a few ps of hold slack from the global routes' estimate, so the last hold cells go in here, in both
# modes at once, with the changed nets routed again. The margin is the sign-off's 10 ps and 3 ps more, because the
# sign-off's extraction reads register-to-register hold up to 2.8 ps worse than this one near the margin.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_routed_hold 13 $platform/rcx_patterns.rules $results/eco_drc.rpt
set_dont_use $delay_cells

# LEAKAGE RECOVERY
# Setup repair left SLVT cells on paths that no longer need them. Each SLVT cell whose output has more setup slack
# than a threshold takes its LVT twin, which differs only in the threshold implant, so no wire moves. The threshold
# falls in steps, so that the cells of one path don't all go in one batch, and a cell whose output then drops below
# the floor goes back. The floor is 30 ps at SS on this extraction, against the sign-off's target of 25.
proc output_slack {inst} {
    set worst 1e9
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

report_stage before_recovery
set floor 30
set kept {}
foreach threshold {150 120 100 90 80 70 60 55 50 45 40 35} {
    set batch {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [string match FILLER* $master] || [dict exists $kept $inst]} continue
        set twin [$db findMaster "[string range $master 0 end-2]L"]
        if {$twin ne "NULL" && [output_slack $inst] > $threshold} {
            lappend batch $inst $master
        }
    }
    foreach {inst master} $batch {
        $inst swapMaster [$db findMaster "[string range $master 0 end-2]L"]
    }
    set back 0
    foreach {inst master} $batch {
        if {[output_slack $inst] < $floor} {
            $inst swapMaster [$db findMaster $master]
            dict set kept $inst 1
            incr back
        }
    }
    puts [format "RECOVERY threshold %d ps: %d cells to LVT, %d back, setup WNS %.1f ps" $threshold \
        [expr {[llength $batch] / 2 - $back}] $back [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
report_stage recovery

source [file join [file dirname [info script]] fill.tcl]

# ROUTER VIOLATIONS
set violations 0
if {[file exists $results/eco_drc.rpt]} {
    set report [open $results/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "ROUTE router violations $violations"

# SAVE
write_db $results/eco.odb
write_def $results/eco.def

# EXTRACTED TIMING
extract_for_timing $platform/rcx_patterns.rules
report_stage eco
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/eco_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/eco_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.rpt

# PORT SLACK
source [file join [file dirname [info script]] port_slack.tcl]
foreach {scene mode corner libraries} $scenes {
    report_port_slack $mode $corner $scene
}

# REFERENCE DRIFT
# The reference registers' arrivals after the hold cells, against those on the routed layout that set the port delays
foreach {scene corner} {slow ss fast ff} {
    set arrivals [open $results/route_$corner.arrival]
    foreach line [split [string trim [read $arrivals]] \n] {
        lassign $line clock early late register
        with_output_to_variable text [list report_arrival -scene $scene -digits 2 [get_pins $register]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> now_early now_late]} {
            error "no rising arrival of $clock at $register"
        }
        puts [format "ARRIVAL eco %s %s drift early %.2f late %.2f ps at %s" $corner $clock \
            [expr {$now_early - $early}] [expr {$now_late - $late}] $register]
    }
    close $arrivals
}
