# TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register-file macros have a typical view only, so their arcs carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
# Late side of the same typical-only derate.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which follows the tree once it is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

# TRACK STREAM
set track_in [get_ports {trk_valid trk_data[*] trk_sector[*] trk_eoe}]
set_input_delay {*}$core_clock -max 400 $track_in
set_input_delay {*}$core_clock -min 0 $track_in
set_output_delay {*}$core_clock -max 400 [get_ports trk_ready]
set_output_delay {*}$core_clock -min 0 [get_ports trk_ready]

# VERTEX STREAM
set vertex_in [get_ports {vtx_valid vtx_z[*] vtx_last}]
set_input_delay {*}$core_clock -max 350 $vertex_in
set_input_delay {*}$core_clock -min 0 $vertex_in
set_output_delay {*}$core_clock -max 350 [get_ports vtx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vtx_ready]

# CANDIDATE STREAM
set_input_delay {*}$core_clock -max 500 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cand_ready]
set candidate_out [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_clock -max 500 $candidate_out
set_output_delay {*}$core_clock -min 0 $candidate_out

# REGISTER PORT
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 3600 $register_in
set_input_delay {*}$register_clock -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 3600 $register_out
set_output_delay {*}$register_clock -min 0 $register_out

# TEST PORTS
# Chains 0 to 6 shift on clk and chain 7 on cfg_clk.
set core_test_in [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $test_port_budget $core_test_in
set_input_delay {*}$core_clock -min 0 $core_test_in
set_input_delay {*}$register_clock -max $test_port_budget [get_ports {cfg_rst_n scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {cfg_rst_n scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $test_port_budget $core_test_out
set_output_delay {*}$core_clock -min 0 $core_test_out
set_output_delay {*}$register_clock -max $test_port_budget [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# RESET CROSSINGS
set core_reset_first [get_pins -hierarchical {*u_core_reset*u_sync*stage1*/D}]
set register_reset_first [get_pins -hierarchical {*u_port_reset*u_sync*stage1*/D}]
set access_reset_first [get_pins -hierarchical {*u_access_reset*u_sync*stage1*/D}]
# rst_n is asynchronous to clk. Its only functional path ends at the first synchronizer stage, and one core period bounds that wire.
# The bound counts from the pin's input delay, which is the test budget of the mode, so the budget is added to it.
set_max_delay [expr {$test_port_budget + 1000}] -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# A hold check at a synchronizer's first stage has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
# cfg_rst_n is asynchronous to cfg_clk and ends at its own synchronizer, bounded like rst_n.
set_max_delay [expr {$test_port_budget + 1000}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to $register_reset_first
# No hold check at the first stage of the cfg_rst_n synchronizer, as for rst_n.
set_false_path -hold -from [get_ports cfg_rst_n] -to $register_reset_first
# cfg_rst_n also enters clk through a synchronizer of its own, which holds off the core's register access, bounded like rst_n.
set_max_delay [expr {$test_port_budget + 1000}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to $access_reset_first
# No hold check at the first stage of that synchronizer, as for rst_n.
set_false_path -hold -from [get_ports cfg_rst_n] -to $access_reset_first

# REGISTER PORT CROSSINGS
set request_pending [get_cells -hierarchical {*u_port.request_pending*}]
set request_held [get_cells -hierarchical {*u_port.request_write* *u_port.request_address* *u_port.request_wdata*}]
set request_first [get_pins -hierarchical {*u_request_sync*stage1*/D}]
set acknowledge [get_cells -hierarchical {*u_registers.core_ack*}]
set acknowledge_first [get_pins -hierarchical {*u_ack_sync*stage1*/D}]
set read_held [get_cells -hierarchical {*u_registers.core_rdata*}]
# The pending flag enters clk through a two-flop synchronizer. One core period keeps its wire short and its skew against the held fields small.
set_max_delay 1000 -ignore_clock_latency -from $request_pending -to $request_first
# No hold check on the asynchronous pending flag.
set_false_path -hold -from $request_pending -to $request_first
# Address, write flag and data load on the cfg_clk edge that raises the pending flag and hold until the acknowledge returns. The core takes them two clk cycles after the edge at which the flag's first synchronizer stage takes the flag, so their 1.5 ns bound from the same launch leaves 0.5 ns for clock skew between that stage and the registers that take them.
set_max_delay 1500 -ignore_clock_latency -from $request_held -to [get_clocks clk]
# The held request fields do not change while the core reads them, so hold is no concern.
set_false_path -hold -from $request_held -to [get_clocks clk]
# The acknowledge level returns to cfg_clk through a two-flop synchronizer, bounded like the pending flag.
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_first
# No hold check on the asynchronous acknowledge level.
set_false_path -hold -from $acknowledge -to $acknowledge_first
# Read data load on the clk edge that raises the acknowledge and hold until the request falls. The port takes them two cfg_clk cycles after the edge at which the acknowledge's first synchronizer stage takes it, so the 2 ns bound from the same launch leaves 14 ns.
set_max_delay 2000 -ignore_clock_latency -from $read_held -to [get_clocks cfg_clk]
# The held read data do not change while cfg_clk reads them, so hold is no concern.
set_false_path -hold -from $read_held -to [get_clocks cfg_clk]
