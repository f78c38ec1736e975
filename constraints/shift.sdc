# CLOCKS
# The tester drives one 100 MHz shift clock into both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands both reset pins straight to the flops, so the tester owns reset.
set_case_analysis 1 [get_ports test_mode]

set test_port_budget 5000
source [file join [file dirname [info script]] interfaces.sdc]
