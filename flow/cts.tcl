set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $results/place.odb
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
# Case analysis holds scan_en and test_mode, which buffer_ports then skips, so their buffers go in by hand.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_port -net_name ${port}_core
}

# DESIGN RULES
# The same case analysis would keep scan_en's fanout of every flop and clock gate on one net.
estimate_parasitics -placement
repair_design_with_constant_ports
detailed_placement

# MACRO CLOCK GATES
# Each macro port has a clock gate of its own. The gates stay on clk, so the tree balances the macros' clock pins
# with the flops, and each takes a leaf buffer's drive: the RTL's ICGx1 drove the 25 fF clock pin with a 308 ps slew.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        [$gate getInst] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    }
}

# CLOCK GATES AT THEIR REGISTERS
# Placement leaves a gate where its enable logic pulls it. Each gate moves to the middle of its registers and takes a
# leaf buffer's drive, so the tree sees the delay behind it as that of a short branch and balances it against the free
# leaves. Copies of the gates for each placement cluster, which put them at the flops' depth, met skew and hold with
# fewer cells but cost 2.5 to 7 mW of clock power, because every copy's clock pin toggles on each edge.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set moved 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set sinks [lmap term [[[$gate findITerm GCLK] getNet] getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $sinks] <= 1} continue
    set x 0
    set y 0
    foreach term $sinks {
        lassign [[$term getInst] getLocation] term_x term_y
        incr x $term_x
        incr y $term_y
    }
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    incr moved
}
puts "CLOCK gates: $moved moved to their registers"
detailed_placement

# CLOCK TREES
# clk enters at the middle of the south edge and cfg_clk at its west end. The skew bound keeps the builder from
# spending skew on timing, and the trees stay in LVT as the flops do.
clock_tree_with_skew_limit 30 -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again, leaf by leaf, so that most links join two flops on one leaf net and need no hold
# cell. The walk goes down the tree through buffers and clock gates, nearest branch first, so that consecutive leaves
# also share their clock path down to a common parent and the derates on that part are credited back.
proc nearest {insts x y} {
    set best 0
    for {set index 0} {$index < [llength $insts]} {incr index} {
        lassign [[lindex $insts $index] getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$index == 0 || $distance < $shortest} {
            set best $index
            set shortest $distance
        }
    }
    return $best
}
proc leaf_order {net x y} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend branches $inst
        }
    }
    set order {}
    while {[llength $flops]} {
        set index [nearest $flops $x $y]
        lappend order [lindex $flops $index]
        lassign [[lindex $flops $index] getLocation] x y
        set flops [lreplace $flops $index $index]
    }
    while {[llength $branches]} {
        set index [nearest $branches $x $y]
        set below [leaf_order [[[lindex $branches $index] getFirstOutput] getNet] $x $y]
        set branches [lreplace $branches $index $index]
        if {[llength $below]} {
            lappend order {*}$below
            lassign [[lindex $below end] getLocation] x y
        }
    }
    return $order
}

set ordered {}
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    lappend ordered [leaf_order [$bterm getNet] $x $y]
}
lassign $ordered core_flops register_flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set reached [expr {[llength $core_flops] + [llength $register_flops]}]
if {$reached != $scan_flops} {
    error "the clock trees reach $reached of $scan_flops scan flops"
}

set core_chains 7
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains $register_flops

# Chain ends, found before any link is taken apart
set chain_inputs {}
set chain_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    lappend chain_inputs $net

    # The buffer that takes the chain is the first one back from the port whose input has other loads.
    set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    while 1 {
        set input [[$buffer findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {[$input getITermCount] != 2 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
    }
    lappend chain_outputs $buffer
}

# Old links
set old_nets {}
foreach inst [concat $core_flops $register_flops] {
    lappend old_nets [[[$inst findITerm SI] getNet] getName]
    [$inst findITerm SI] disconnect
}
foreach buffer $chain_outputs {
    lappend old_nets [[[$buffer findITerm A] getNet] getName]
    [$buffer findITerm A] disconnect
}

foreach members $chains chain {0 1 2 3 4 5 6 7} input $chain_inputs buffer $chain_outputs {
    # A chain never ends on a synchronizer's first stage, whose output may still be settling at the scan output.
    set last [expr {[llength $members] - 1}]
    while {[string match *stage1* [[lindex $members $last] getName]]} {
        incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous $input
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$buffer findITerm A] connect $previous
    puts "SCAN chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Buffers and inverters left without a load from the old links
# Nets go by name here, because one net can come up twice and is destroyed the first time.
set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set driver [$net getFirstOutput]
    if {[$net getITermCount] > ($driver ne "NULL")} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        lappend old_nets [[[$inst findITerm A] getNet] getName]
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "SCAN old links: $removed buffers and inverters removed"

# CONSTRAINTS AFTER THE TREE
# Reading the constraints again with the tree built propagates the clocks and moves the port budgets to the mean
# arrival at the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage tree

# TIMING REPAIR
# The platform bars every sub-unit cell, the HB delay cells too. Hold repair may use those, because one of them
# replaces several buffers on a scan link. The hold margin grows from 5 ps here to 8 ps on global routes and 13 ps on
# the routed layout, where the estimates err least, so that few cells go in for slack that routing gives back.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_design
repair_timing -setup
unset_dont_use $delay_cells
repair_hold_to 5

# SHIFT MODE HOLD
# In shift mode the reset pins reach the flops straight through the synchronizers, and those paths are timed only
# with the shift constraints loaded. The functional constraints then come back for the last setup pass, which keeps
# 20 ps in hand: the hold cells on global routes took up to 22 ps from paths that met with less.
read_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold_to 5
set_dont_use $delay_cells
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/cts_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/cts_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_limits.rpt

# SAVE
write_db $results/cts.odb
write_def $results/cts.def
