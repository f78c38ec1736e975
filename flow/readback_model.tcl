set top $::env(TOP)
source [file join [file dirname [info script]] port_slack.tcl]

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
puts "READBACK START"
read_liberty $::env(READBACK_LIB)

# WRAPPER
# The chip's view of the block: one instance of the model's cell, each port wired to a port of the same name.
set netlist [open $::env(READBACK_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
        lappend declarations [string trim "$direction $range$name"] $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $declarations]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    puts "FAIL model: no port declaration found in $::env(READBACK_NETLIST)"
    exit 1
}
set wrapper_file $::env(READBACK_WRAPPER)
set wrapper [open $wrapper_file w]
puts $wrapper "module ${top}_chip ([join [dict values $declarations] {, }]);"
foreach {declaration name} $declarations {
    puts $wrapper "  $declaration;"
}
puts $wrapper "  $top u_block ([join [lmap name [dict values $declarations] { format .%s(%s) $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${top}_chip

# CONSTRAINTS
# The hand-off constraints without the lines that name objects inside the block. The derates stay, because the
# model's clock-to-output arcs carry none, and on the chip they apply to the model as they do to its own cells.
set kept 0
set constraints [open $::env(READBACK_SDC)]
foreach line [split [read $constraints] \n] {
    set text [string trim $line]
    if {$text eq "" || [string match #* $text]} continue
    regexp {^(\S+)} $text -> command
    if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_input_delay set_output_delay
        set_timing_derate}
        || ($command eq "set_case_analysis" && [string match {*\[get_ports *} $text])
        || [regexp {^set \w+ (\[get_ports .*\]|-?[0-9.]+)$} $text]} {
        eval $text
        incr kept
    }
}
close $constraints
puts "MODEL [file tail $::env(READBACK_LIB)] timed in a wrapper with $kept lines of [file tail $::env(READBACK_SDC)]"

# PORT SLACK
report_port_slack $::env(READBACK_MODE) $::env(READBACK_CORNER)
puts "PASS model: [file tail $::env(READBACK_LIB)] timed at every port group"
