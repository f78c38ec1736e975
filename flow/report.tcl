# STAGE SUMMARY
# One line per corner and one for the cells, in a form that the run records and runs.rst take over as they are.
proc report_stage {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach check {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $check]}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]
        }
        puts [format "STAGE %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $stage $corner {*}$figures]
    }

    set cells 0
    set fast_cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast_cells }
        if {[string match BUF* [$master getName]]} { incr buffers }
    }
    puts [format "STAGE %s cells %d buffers %d SLVT %.1f%%" $stage $cells $buffers [expr {100.0 * $fast_cells / $cells}]]
    report_design_area
}
