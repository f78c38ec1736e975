set top $::env(TOP)

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
puts "READBACK START"
read_verilog $::env(READBACK_NETLIST)
link_design $top
read_spef $::env(READBACK_SPEF)

# ANNOTATION
# An output that drives nothing (a full adder's unused carry) has no wire and so no SPEF entry. Such drivers are
# counted and pass, and any driver whose net has a load but no parasitics fails the view.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    if {[regexp {^\s+(\S+)} $line -> pin]} {
        if {$section eq "unannotated"} { lappend unannotated $pin } else { lappend partial $pin }
    }
}
set drivers 0
foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} { incr drivers }
}

set unloaded {}
set loaded {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded "$name (not found)"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    # A pin left open in the netlist has no net: it drives nothing.
    if {$net eq "" || $net eq "NULL"} {
        lappend unloaded $name
        continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} { lappend loaded $name } else { lappend unloaded $name }
}
set masters {}
foreach name $unloaded {
    dict incr masters [get_property [get_cells -of_objects [get_pins $name]] ref_name]/[get_property [get_pins $name] lib_pin_name]
}
set annotated [expr {$drivers - [llength $unannotated] - [llength $partial]}]
puts [format "SPEF %d of %d driven nets annotated (%.2f%%), %d unannotated, %d partly annotated" $annotated $drivers \
    [expr {100.0 * $annotated / $drivers}] [llength $unannotated] [llength $partial]]
puts "SPEF unannotated drivers without load: $masters"

if {[llength $loaded] || [llength $partial]} {
    puts "FAIL spef: [llength $loaded] loaded nets without parasitics and [llength $partial] partly annotated, first: [lindex [concat $loaded $partial] 0]"
    exit 1
}
puts "PASS spef: every loaded net annotated, [llength $unloaded] unloaded drivers without parasitics"
