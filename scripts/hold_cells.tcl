# INPUTS
proc fail {reason} {
    puts "FAIL hold_cells: $reason"
    exit 1
}
foreach name {HOLD_DEF PLATFORM_DIR HOLD_LIBS HOLD_SPEF HOLD_SDC HOLD_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set lefs [lmap lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_32x46} {
    file join $platform lef $lef.lef
}]
foreach file [concat $lefs $::env(HOLD_LIBS) [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC)]] {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}
if {![file writable [file dirname [file normalize $::env(HOLD_REPORT)]]]} { fail "cannot write $::env(HOLD_REPORT)" }
set bound ""
if {[info exists ::env(HOLD_CELL_BOUND)] && $::env(HOLD_CELL_BOUND) ne ""} {
    set bound $::env(HOLD_CELL_BOUND)
    if {![string is integer -strict $bound]} { fail "HOLD_CELL_BOUND '$bound' is not a whole number" }
}
set started [clock seconds]

# LAYOUT
foreach lef $lefs { read_lef $lef }
foreach lib $::env(HOLD_LIBS) { read_liberty $lib }
if {[catch {read_def $::env(HOLD_DEF)} message]} { fail "cannot read $::env(HOLD_DEF): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(HOLD_DEF)" }

# CHAINS
# DEF names keep their escapes, as in g_lane\[0\], and the timer's names do not, so the backslashes are dropped.
set classes {scan_link register_data port macro_pin gate_enable logic mixed}
set masters {}
set cell_ends {}
set end_class {}
set dangling {}
foreach inst [$block getInsts] {
    set cell [string map {\\ {}} [$inst getName]]
    if {![string match hold* $cell]} continue
    dict incr masters [[$inst getMaster] getName]
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend front [$iterm getNet] }
    }
    if {![llength $front]} { lappend dangling "$cell has no output" }
    set seen {}
    set ends {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL"} {
            lappend dangling "$cell drives an open output"
            continue
        }
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ni {OUTPUT INOUT}} continue
            incr loads
            set end [string map {\\ {}} [$bterm getName]]
            lappend ends $end
            dict set end_class $end port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set load [$iterm getInst]
            set master [$load getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {![$master isBlock] && [regexp {^(BUF|HB)} $master_name]} {
                set outputs 0
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend front [$output getNet]; incr outputs }
                }
                if {!$outputs} { lappend dangling "$cell drives [$load getName] with no output" }
                continue
            }
            if {[$master isBlock]} {
                set class macro_pin
            } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
                set class scan_link
            } elseif {[regexp {^(ASYNC_)?S?DF} $master_name] && $pin eq "D"} {
                set class register_data
            } elseif {[string match ICG* $master_name] && $pin in {ENA SE}} {
                set class gate_enable
            } else {
                set class logic
            }
            set end [string map {\\ {}} [$iterm getName /]]
            lappend ends $end
            dict set end_class $end $class
        }
        if {!$loads} { lappend dangling "$cell ends on [string map {\\ {}} [$net getName]], which has no load" }
    }
    set ends [lsort -unique $ends]
    set found [lsort -unique [lmap end $ends { dict get $end_class $end }]]
    if {![llength $ends]} {
        set class none
    } elseif {[llength $found] == 1} {
        set class [lindex $found 0]
    } else {
        set class mixed
    }
    dict set cell_ends $cell [list [[$inst getMaster] getName] $class $ends]
}
if {[llength $dangling]} {
    fail "[llength $dangling] chain branches end nowhere, first: [join [lrange $dangling 0 2] {; }]"
}
set hold_cells [dict size $cell_ends]
set counted 0
foreach class $classes {
    dict set class_cells $class 0
    dict set class_ends $class {}
}
dict for {cell entry} $cell_ends {
    lassign $entry master class ends
    if {$class ni $classes} continue
    dict incr class_cells $class
    dict lappend class_ends $class {*}$ends
    incr counted
}
if {$counted != $hold_cells} { fail "classes hold $counted of $hold_cells hold cells" }
puts "HOLD read [dict size $end_class] chain ends of $hold_cells hold cells in [expr {[clock seconds] - $started}] s"

# PARASITICS
if {[catch {read_spef $::env(HOLD_SPEF)} message]} { fail "cannot read $::env(HOLD_SPEF): $message" }
# An unused adder output has no wire and so no SPEF entry. Only drivers whose net has a load must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^\s+(\S+)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend unannotated "$name (not found)"
        continue
    }
    set net [$pin net]
    if {$section eq "partially unannotated" || ($net ne "NULL" && $net ne "" \
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers with loads lack parasitics in $::env(HOLD_SPEF), first: [join [lrange $unannotated 0 2] {, }]"
}

# CONSTRAINTS
# The interface constraints propagate the clocks and move the port budgets to the mean register arrival only with this flag set.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} { fail "cannot read $::env(HOLD_SDC): $message" }
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} { fail "no clock in $::env(HOLD_SDC)" }

# HOLD PATHS
# Path ends die at the next timing query, so each keeps only its figures until the launch clocks are looked up.
proc keep {end path_end} {
    set start [get_property $path_end startpoint]
    set first [get_property [lindex [get_property $path_end points] 0] arrival]
    lappend ::kept [list $end [expr {1e12 * [$path_end slack]}] \
        [expr {1e12 * ([[$path_end target_clk_edge] time] + [$path_end target_clk_delay])}] $start $first]
}

set kept {}
set pins {}
set checked {}
set through {}
dict for {end class} $end_class {
    set pin [sta::find_pin $end]
    if {$pin eq "NULL" || $pin eq ""} { fail "chain end $end is not in the timing graph" }
    dict set pins $end $pin
    if {$class eq "logic"} { lappend through $end } else { lappend checked $pin }
}
if {[llength $checked]} {
    foreach path_end [find_timing_paths -path_delay min -to $checked -group_path_count [llength $checked] -endpoint_path_count 1] {
        keep [get_full_name [$path_end pin]] $path_end
    }
}
# A logic pin is no endpoint: each is asked for the worst path through it, one at a time.
foreach end $through {
    foreach path_end [find_timing_paths -path_delay min -through [dict get $pins $end] -group_path_count 1 -endpoint_path_count 1] {
        keep $end $path_end
    }
}
# Launch is the early clock arrival at the launching register's clock pin, or the port arrival for an input port,
# which counts its minimum input delay too. Capture is the capture clock's latency at the checked register.
set worst {}
set lost {}
foreach entry $kept {
    lassign $entry end slack capture start first
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
    set launch ""
    if {[$start is_top_level_port]} {
        set launch $first
    } else {
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            foreach edge {rise fall} {
                set time [get_property $pin arrival_min_$edge]
                if {[string is double -strict $time] && abs($time) < 1e20} {
                    if {$launch eq "" || $time < $launch} { set launch $time }
                    break
                }
            }
        }
    }
    if {$launch eq ""} {
        lappend lost "$end (no launch clock at [get_full_name $start])"
        continue
    }
    dict set worst $end [list $slack [expr {$capture - $launch}] $launch $capture [get_full_name $start]]
}

# A pin with no hold check in this mode (no clock reaches its register, or case analysis turns the check off) has
# no finite slack and counts as untimed. A pin the timer does check but whose path is missing fails.
set untimed {}
dict for {end pin} $pins {
    if {[dict exists $worst $end]} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend lost "$end (slack $slack ps but no path)"
    } else {
        dict set untimed $end 1
    }
}
if {[llength $lost]} { fail "[llength $lost] chain ends without a hold path, first: [join [lrange $lost 0 2] {; }]" }
if {[dict size $end_class] && [dict size $untimed] == [dict size $end_class]} {
    fail "no chain end has a hold check under $::env(HOLD_SDC)"
}

# SUMMARY
foreach {master count} [lsort -stride 2 -index 0 $masters] {
    puts "HOLD master $master cells $count"
}
foreach class $classes {
    set ends [lsort -unique [dict get $class_ends $class]]
    set skews {}
    set slacks {}
    foreach end $ends {
        if {![dict exists $worst $end]} continue
        lassign [dict get $worst $end] slack skew
        lappend skews $skew
        lappend slacks $slack
    }
    set timed [llength $skews]
    set figures [expr {$timed ? [format "skew_mean %.1f skew_max %.1f slack_min %.1f" \
        [expr {[tcl::mathop::+ {*}$skews] / $timed}] [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::min {*}$slacks]] \
        : "skew_mean - skew_max - slack_min -"}]
    puts "HOLD class $class cells [dict get $class_cells $class] ends [llength $ends] untimed [expr {[llength $ends] - $timed}] $figures ps"
}

# REPORT
set mode [file rootname [file tail $::env(HOLD_SDC)]]
set handle [open $::env(HOLD_REPORT) w]
puts $handle "# ENDS $mode: class, pin, hold slack, skew, launch and capture clock arrival in ps, startpoint, hold cells"
set feeders {}
dict for {cell entry} $cell_ends {
    foreach end [lindex $entry 2] { dict lappend feeders $end $cell }
}
foreach end [lsort [dict keys $end_class]] {
    if {[dict exists $worst $end]} {
        lassign [dict get $worst $end] slack skew launch capture start
        set figures [format "%.1f %.1f %.1f %.1f %s" $slack $skew $launch $capture $start]
    } else {
        set figures "untimed - - - -"
    }
    puts $handle "[dict get $end_class $end] $end $figures [join [dict get $feeders $end] ,]"
}
puts $handle "# CELLS: cell, master, class, chain ends"
dict for {cell entry} $cell_ends {
    lassign $entry master class ends
    puts $handle "$cell $master $class [join $ends ,]"
}
close $handle

# VERDICT
set figures "[llength [dict keys $end_class]] chain ends, [dict size $untimed] untimed under $mode"
if {$bound ne "" && $hold_cells > $bound} {
    fail "$hold_cells hold cells, above the bound of $bound ($figures)"
}
puts "PASS hold_cells: $hold_cells hold cells, [join [lmap class $classes { format "%s %d" $class [dict get $class_cells $class] }] {, }]; $figures ([expr {[clock seconds] - $started}] s)"
