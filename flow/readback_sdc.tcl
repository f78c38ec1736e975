set top $::env(TOP)
source [file join [file dirname [info script]] port_slack.tcl]

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
puts "READBACK START"
read_verilog $::env(READBACK_NETLIST)
link_design $top
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# CHECKS
# Every warning of the timer from here on fails the view: an unconstrained endpoint, a clock that reaches no
# register, a loop, or a name in the constraints that matches nothing.
check_setup -verbose
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "SDC %s setup WNS %.1f hold WNS %.1f ps, %d clocks" [file tail $::env(READBACK_SDC)] $setup $hold \
    [llength [all_clocks]]]
report_port_slack $::env(READBACK_MODE) $::env(READBACK_CORNER)
puts "PASS sdc: [file tail $::env(READBACK_SDC)] read with the netlist and parasitics"
