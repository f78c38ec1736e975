set top $::env(TOP)
set out $::env(SYNTH_OUT)
set stages $::env(SYNTH_STAGES)

# LIBRARIES
# LVT comes first, so flops and clock buffers take it; the macros' typical view comes last because the first sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# Only DFFHQN flops have a scan twin (SDFH), and scan flops come in after the floorplan.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# READ
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# SLVT twins are priced at a fifth more area than LVT, which keeps them near 16% of cells and leaves room for repair under the 32% cap.
set_layout_estimate -figures {leak_price 0.2}
synthesize -stages $stages
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.txt
write_netlist -flat $out
