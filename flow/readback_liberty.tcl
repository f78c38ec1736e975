set top $::env(TOP)

puts "READBACK START"
read_liberty $::env(READBACK_LIB)
set library [get_name [lindex [get_libs *] 0]]
set cell [get_lib_cells -quiet $library/$top]
if {$cell eq ""} {
    puts "FAIL liberty: no cell $top in $library"
    exit 1
}

# PORTS FROM THE DEF
set ports {}
set routed [open $::env(READBACK_DEF)]
while {[gets $routed line] >= 0 && ![string match "PINS *" $line]} {}
while {[gets $routed line] >= 0 && ![string match "END PINS*" $line]} {
    if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+DIRECTION\s+(\w+)} $line -> name direction]} {
        dict set ports $name $direction
    }
}
close $routed

# ARCS
set roles {}
foreach arcs [$cell timing_arc_sets] {
    dict lappend roles [[$arcs to] name] [$arcs role]
}
set missing {}
set inputs 0
set checked 0
set unchecked {}
set outputs 0
set clocked 0
set trees {}
dict for {name direction} $ports {
    if {[$cell find_liberty_port $name] eq "NULL"} {
        lappend missing $name
        continue
    }
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "INPUT" && $name ni {VDD VSS}} {
        incr inputs
        if {"setup" in $found && "hold" in $found} {
            incr checked
        } elseif {[lsearch -glob $found "*clock tree*"] >= 0} {
            lappend trees $name
        } else {
            lappend unchecked $name
        }
    } elseif {$direction eq "OUTPUT"} {
        incr outputs
        if {"Reg Clk to Q" in $found} { incr clocked }
    }
}
puts "LIBERTY $library: [dict size $ports] ports, [expr {[dict size $ports] - [llength $missing]}] found as pins"
puts "LIBERTY inputs with setup and hold $checked of $inputs, clocks with insertion delay: $trees, neither: $unchecked"
puts "LIBERTY outputs with a clock arc $clocked of $outputs"

if {[llength $missing]} {
    puts "FAIL liberty: [llength $missing] ports without a pin, first: [lindex $missing 0]"
    exit 1
}
puts "PASS liberty: $library has every one of the [dict size $ports] ports"
