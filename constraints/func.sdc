# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test controls are held inactive, so both resets pass their synchronizers and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set test_port_budget 500
source [file join [file dirname [info script]] interfaces.sdc]
