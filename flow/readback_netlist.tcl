set top $::env(TOP)

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
puts "READBACK START"
read_verilog $::env(READBACK_NETLIST)
link_design $top

# PHYSICAL CELLS
# Masters that the cell LEFs class as spacers or well taps have no logic and must be gone from the netlist.
set physical {}
foreach path $::env(FLOW_LEFS) {
    set lef [open $path]
    while {[gets $lef line] >= 0} {
        regexp {^MACRO\s+(\S+)} $line -> master
        if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line]} { lappend physical $master }
    }
    close $lef
}
puts "NETLIST physical-only masters in the kit: [llength $physical]"

set removed {}
set logical 0
set routed [open $::env(READBACK_DEF)]
while {[gets $routed line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
}
while {[gets $routed line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {$master in $physical} { dict incr removed $master } else { incr logical }
    }
}
close $routed
dict for {master count} $removed { puts "NETLIST removed $master $count" }

# COUNT
set instances [llength [get_cells *]]
set left [llength [get_cells -quiet -filter "ref_name =~ FILLER* || ref_name =~ TAPCELL*" *]]
puts "NETLIST $instances instances, DEF $logical non-physical components, [tcl::mathop::+ 0 {*}[dict values $removed]] removed"
if {$left} {
    puts "FAIL netlist: $left fill or tap cells left in the netlist"
    exit 1
}
if {$instances != $logical} {
    puts "FAIL netlist: $instances instances against $logical non-physical components in the DEF"
    exit 1
}
puts "PASS netlist: $instances instances linked, equal to the DEF's non-physical components"
