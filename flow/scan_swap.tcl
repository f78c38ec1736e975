# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and keeps its name; the scan enable joins scan_en, and the scan
# inputs are joined at stitching. The odb swap refuses masters with more pins, so each flop is made anew.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_L)$} [[$inst getMaster] getName] -> drive library]} {
        lappend flops [list $inst SDFH${drive}_$library]
    }
}
foreach item $flops {
    lassign $item inst twin_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "SCAN swapped [llength $flops] flops"
