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
# One line for each group: the worst setup and hold slack of the paths that start at its inputs or end at its
# outputs, in ps, or none where no constrained path is found. scene limits the search in a session of several.
proc report_port_slack {mode corner {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {group direction ports} $::port_groups {
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set objects [get_ports $ports]
        if {[llength $objects] == 0} {
            error "port group $group matches no port"
        }
        set figures {}
        foreach check {max min} {
            set worst none
            foreach end [find_timing_paths $side $objects -path_delay $check -group_path_count 1 {*}$options] {
                set slack [expr {1e12 * [$end slack]}]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne "none"} {
                set worst [format %.2f $worst]
            }
            lappend figures $worst
        }
        puts [format "PORT %s %s %s setup %s hold %s" $mode $corner $group {*}$figures]
    }
}
