lassign $argv def_file cap_pct
proc verdict {ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] slvt_share: $detail"
    exit [expr {!$ok}]
}
if {![file readable $def_file]} { verdict 0 "no DEF at '$def_file'" }
if {![string is double -strict $cap_pct]} { verdict 0 "no cap given" }

# COMPONENTS
# Tap, fill and decap cells are left out because they carry no logic, and macros because they have no Vt.
set declared -1
set listed 0
set cells 0
set slvt 0
set unread {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {$declared < 0} {
        regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {[regexp {^\s*-} $line]} { lappend unread $line }
        continue
    }
    incr listed
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {$vt eq "SL"} { incr slvt }
}
close $handle

if {$declared < 0} { verdict 0 "no COMPONENTS section in $def_file" }
if {$listed != $declared || [llength $unread]} {
    verdict 0 "read $listed of $declared components[expr {[llength $unread] ? ", first unread: [lindex $unread 0]" : ""}]"
}
if {$cells == 0} { verdict 0 "no standard cell in $def_file" }
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $cap_pct}] [format "%.1f%% (%d of %d standard cells, cap %s%%)" $share $slvt $cells $cap_pct]
