# PORT GROUPS
set port_groups {}
set groups_file [open [file join [file dirname [info script]] port_groups.txt]]
gets $groups_file
while {[gets $groups_file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set ports [lassign $line group direction]
    if {$direction ni {input output} || ![llength $ports]} {
        error "port_groups.txt: cannot read '$line'"
    }
    lappend port_groups $group $direction $ports
}
close $groups_file

# WORST SLACK BY GROUP
# One line for each group with its worst setup and hold slack in ps, or none. As in the sign-off's report, each
# endpoint counts with its worst path only: an input group takes the endpoints whose worst path starts at one of its
# ports, an output group its own ports. A path from an input that a worse one to the same endpoint hides is left out.
# scene limits the search in a session of several.
proc report_port_slack {mode corner {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set members {}
    foreach {group direction ports} $::port_groups {
        set objects [get_ports $ports]
        if {[llength $objects] == 0} {
            error "port group $group matches no port"
        }
        foreach port $objects {
            dict set members $direction [get_full_name $port] $group
        }
    }

    foreach check {max min} {
        set worst($check) {}
        foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1 {*}$options] {
            foreach {direction pin} [list input [get_property $end startpoint] output [get_property $end endpoint]] {
                set name [get_full_name $pin]
                if {![dict exists $members $direction $name]} continue
                set group [dict get $members $direction $name]
                set slack [expr {1e12 * [$end slack]}]
                if {![dict exists $worst($check) $group] || $slack < [dict get $worst($check) $group]} {
                    dict set worst($check) $group $slack
                }
            }
        }
    }

    foreach {group direction ports} $::port_groups {
        set figures {}
        foreach check {max min} {
            if {[dict exists $worst($check) $group]} {
                lappend figures [format %.2f [dict get $worst($check) $group]]
            } else {
                lappend figures none
            }
        }
        puts [format "PORT %s %s %s setup %s hold %s" $mode $corner $group {*}$figures]
    }
}
