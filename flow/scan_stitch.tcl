# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the cfg_clk flops, each in serpentine order over the placement.
set core_chains 7
set band 5.4

proc clock_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
                return [clock_source [$input getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}
proc serpentine {insts band dbu} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {int($y / ($band * $dbu))}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
proc output_net {block inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    $output getNet
}

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $source]} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
}

set core_flops [serpentine [dict get $domains clk] $band $dbu]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $domains cfg_clk] $band $dbu]

foreach members $chains chain {0 1 2 3 4 5 6 7} {
    if {[llength $members] < 2} {
        error "scan chain $chain has [llength $members] flops"
    }
    # A chain never ends on a synchronizer's first stage, whose output may still be settling at the scan output.
    if {[string match *stage1* [[lindex $members end] getName]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set previous [$scan_in getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output's port buffer takes the last flop in place of its tie cell.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
    }
    if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer to take the chain"
    }
    set tie_net [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
    puts "SCAN chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
