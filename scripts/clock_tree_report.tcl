set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set skew_bound [expr {[info exists ::env(CLOCK_SKEW_BOUND_PS)] ? $::env(CLOCK_SKEW_BOUND_PS) : ""}]
set failures {}
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "FAIL clock_tree_$corner: $name ($::env($name)) is missing or empty"
        exit 1
    }
}

foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$lef.lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A clock net without parasitics would read as a short wire, so every net of the clock network must be annotated.
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set clock_nets [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[[$term getInst] getMaster] getName]]} continue
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {[dict exists $clock_nets [string map {\\ {}} [string trim $line]]]} { incr unannotated }
}
if {![regexp {Found \d+ unannotated} $annotation]} {
    lappend failures "the parasitic annotation report could not be read"
}
if {$unannotated > 0} {
    lappend failures "$unannotated clock nets have no parasitics"
}

# BRANCHES
# Each clock pin is traced back through buffers and inverters to the clock gate, if any, that drives its branch. The
# derates are taken off, so the figures are the tree's own insertion delays.
unset_timing_derate
proc branch_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} { return free }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return undriven }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "logic [$inst getName]" }
        set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        set net [$input getNet]
    }
    return undriven
}
proc sink_class {iterm branch} {
    if {[[[$iterm getInst] getMaster] isBlock]} { return macro }
    if {$branch eq "free"} { return free }
    if {[string match *stage_gate* $branch]} { return stage }
    return gate
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {rclk wclk} { lappend sinks [$inst findITerm $pin] }
    } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
        lappend sinks [$inst findITerm CLK]
    }
}

set rows {}
set unclocked 0
set untraced 0
foreach iterm $sinks {
    set name [$iterm getName]
    set pin [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk" ni $clocks} {
        if {"cfg_clk" ni $clocks} { incr unclocked }
        continue
    }
    set branch [branch_of $iterm]
    if {$branch eq "undriven" || [string match "logic *" $branch]} {
        incr untraced
        puts "untraced $name: $branch"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        incr unclocked
        continue
    }
    lappend rows [list $name $branch [sink_class $iterm $branch] $arrival [get_property $pin arrival_min_rise]]
}
if {$unclocked > 0} { lappend failures "$unclocked register clock pins have no clock" }
if {$untraced > 0} { lappend failures "$untraced clock pins could not be traced to clk or a clock gate" }
set macro_pins [llength [lsearch -all -exact -index 2 $rows macro]]
if {$macro_pins != 14} { lappend failures "$macro_pins macro clock pins on clk, not 14" }
if {[llength $rows] == 0} {
    puts "FAIL clock_tree_$corner: no clock pins on clk"
    exit 1
}

# FIGURES
proc summary {rows} {
    set values [lmap row $rows { lindex $row 3 }]
    set count [llength $values]
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::max {*}$values]
}
set output [open $report_file w]
puts $output "# branch class pins min_ps mean_ps max_ps, then pin branch latency_ps (rise, late and early)"
foreach branch [lsort -unique [lmap row $rows { lindex $row 1 }]] {
    set members [lsearch -all -inline -exact -index 1 $rows $branch]
    puts $output [format "branch %s %s %d %.1f %.1f %.1f" $branch [lindex $members 0 2] {*}[summary $members]]
}
foreach row $rows {
    puts $output [format "pin %s %s %.1f %.1f" [lindex $row 0] [lindex $row 1] [lindex $row 3] [lindex $row 4]]
}
close $output

foreach class {free gate stage macro} {
    set members [lsearch -all -inline -exact -index 2 $rows $class]
    if {[llength $members] == 0} continue
    set branches [llength [lsort -unique [lmap row $members { lindex $row 1 }]]]
    puts [format "CLOCK %s %s branches %d pins %d latency min %.1f mean %.1f max %.1f ps" $corner $class $branches {*}[summary $members]]
}
lassign [summary [lsearch -all -inline -exact -not -index 2 $rows macro]] count low mean high
puts [format "CLOCK %s flops pins %d latency min %.1f mean %.1f max %.1f skew %.1f ps" $corner $count $low $mean $high [expr {$high - $low}]]
lassign [summary $rows] count low mean high
set skew [expr {$high - $low}]
set sorted [lsort -real -index 3 $rows]
puts [format "CLOCK %s all pins %d latency min %.1f mean %.1f max %.1f skew %.1f ps, earliest %s, latest %s" $corner $count \
    $low $mean $high $skew [lindex $sorted 0 0] [lindex $sorted end 0]]

if {$skew_bound ne "" && $skew > $skew_bound} {
    lappend failures [format "skew %.1f ps over all clk pins is above %s ps" $skew $skew_bound]
}
if {[llength $failures]} {
    puts "FAIL clock_tree_$corner: [join $failures {; }]"
    exit 1
}
puts [format "PASS clock_tree_%s: skew %.1f ps over %d clk pins, macros' %d included%s" $corner $skew $count $macro_pins \
    [expr {$skew_bound eq "" ? "" : " (at most $skew_bound)"}]]
