source [file join [file dirname [info script]] setup.tcl]
foreach lib $::env(FLOW_FAST_LIBS) {
    if {$lib ni $::env(FLOW_LIBS)} {
        read_liberty $lib
    }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] report.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set rules $platform/rcx_patterns.rules
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# MODES BY CORNER
# The scenes and port delays of the released layout's ECO stage, whose clock tree is unchanged.
set scenes {slow func ss FLOW_LIBS fast func ff FLOW_FAST_LIBS shift_slow shift ss FLOW_LIBS shift_fast shift ff FLOW_FAST_LIBS}
foreach {scene mode corner libraries} $scenes {
    set_mode ${mode}_$corner
    read_sdc $::env(ECO_SDC_DIR)/eco_${mode}_$corner.sdc
    define_scene $scene -mode ${mode}_$corner -liberty $::env($libraries)
}
set corners {slow fast shift_slow shift_fast}

# START
# Every cell of the start keeps its place: all but the fillers are locked, and their places are compared at the end.
set start_places [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fillers} continue
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master \
        [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "FIXED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
}
extract_for_timing $rules
report_stage start

# Hold slack of each endpoint under a margin, in both modes at FF, with its pin.
proc hold_ends {margin} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay min -scenes {fast shift_fast} -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
            dict set ends $name [list $slack $pin]
        }
    }
    return $ends
}
set hold_margin 13
set start_hold [hold_ends $hold_margin]

# Setup slack of each endpoint under the VT swap's margin at SS, at the start.
set setup_margin 25
set start_setup [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set start_setup [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

# PATCH
# The changed cones, copied from the resynthesised netlist by flow/eco_cones.py.
begin_layout_edits
source $::env(ECO_PATCH)
puts "ECO patch: [llength $eco_new_cells] cells, [llength $eco_new_registers] registers, [llength $eco_endpoints] endpoints rewired"

# SCAN FLOPS
# New registers take the scan twin of their flop, with the scan enable of the nearest scan flop, and join the chain
# link nearest to them, in order of x. A link from a flop's QN straight to the next flop's SI is cut.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_scan_flop {x y} {
    set best {}
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $::start_places [$inst getName]]} continue
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# New cells start at the mean place of the cells that they connect to, over their nets of a few pins where they have
# such nets, so that a gate on a counter bit stays at its flop and not half way to the decode that feeds all bits.
# Cells joined only to new ones follow in the next pass.
proc connected_center {inst placed} {
    set xs {}
    set ys {}
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend nets $net
        }
    }
    set small [lmap net $nets {expr {[llength [$net getITerms]] <= 8 ? $net : [continue]}}]
    if {[llength $small] > 0} {
        set nets $small
    }
    foreach net $nets {
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [center $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set count [llength $xs]
    return [list [expr {round([::tcl::mathop::+ {*}$xs] / double($count))}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / double($count))}]]
}

set placed $start_places
set new_insts [lmap name $eco_new_cells {$block findInst $name}]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} continue
        set place [connected_center $inst $placed]
        if {$place ne {}} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO cell [$inst getName] connects to no placed cell"
    }
}

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_registers {}
foreach name $eco_new_registers {
    set old [$block findInst $name]
    set location [$old getLocation]
    set nets [dict create]
    foreach term [$old getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $old
    set inst [odb::dbInst_create $block $scan_master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    lassign [center $inst] x y
    set neighbour [nearest_scan_flop $x $y]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend scan_registers [list $x $inst $neighbour]
}

# CLOCK OF THE NEW REGISTERS, PART 1
# The patch hangs each new register on the clock leaf of a neighbour under the same clock gate, which would double some
# leaves' loads and their slew. Until the new cells have their legal places, each new register keeps only the net that
# feeds its neighbour's leaf buffer, and its clock pin stays open, so the start's leaves keep their pins; the part 2
# below gives it a leaf from its place.
set clock_sources [dict create]
foreach entry $scan_registers {
    lassign $entry x inst
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver {}
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend clock_sources [[[$driver findITerm A] getNet] getName] $inst
    $clock_pin disconnect
}

# Chain link: the start flop nearest to the new registers whose QN drives the next flop's SI directly.
if {[llength $scan_registers] > 0} {
    set scan_registers [lsort -integer -index 0 $scan_registers]
    lassign [center [lindex $scan_registers 0 1]] x y
    set link {}
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_places [$inst getName]]} continue
        set scan_net [[$inst findITerm QN] getNet]
        if {$scan_net eq "NULL"} continue
        foreach term [$scan_net getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [dict exists $start_places [[$term getInst] getName]]} {
                lassign [center $inst] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < $best_distance} {
                    set link [list $inst $term]
                    set best_distance $distance
                }
            }
        }
    }
    lassign $link link_from link_to
    set link_net [[$link_from findITerm QN] getNet]
    $link_to disconnect
    set previous $link_net
    foreach entry $scan_registers {
        set inst [lindex $entry 1]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $link_to connect $previous
    puts "ECO scan: [llength $scan_registers] registers between [$link_from getName] and [[$link_to getInst] getName]"
}

# SCAN CHAINS
# The start's chains as its stitch step printed them, the chain that took the new registers found by following it to
# its scan output. The scan checks read these lines.
proc chain_output {inst} {
    for {set step 0} {$step < 100000} {incr step} {
        set nets [list [[$inst findITerm QN] getNet]]
        set next {}
        while {[llength $nets] > 0 && $next eq {}} {
            set nets [lassign $nets net]
            foreach port [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
                    return $chain
                }
            }
            foreach load [$net getITerms] {
                set pin [[$load getMTerm] getName]
                if {$pin eq "SI"} {
                    set next [$load getInst]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
                    lappend nets [[[$load getInst] findITerm Y] getNet]
                }
            }
        }
        if {$next eq {}} {
            error "scan chain from [$inst getName] has no next flop"
        }
        set inst $next
    }
    error "scan chain from [$inst getName] does not end"
}

set stitched [open $::env(ECO_STITCH_LOG)]
set chains [dict create]
foreach line [split [read $stitched] \n] {
    if {[regexp {^SCAN chain (\d+): (\d+) flops, (\S+) to (\S+)$} $line -> chain length first last]} {
        dict set chains $chain [list $length $first $last]
    }
}
close $stitched
if {[dict size $chains] == 0} {
    error "no scan chains in $::env(ECO_STITCH_LOG)"
}
if {[llength $scan_registers] > 0} {
    set chain [chain_output [$link_to getInst]]
    lassign [dict get $chains $chain] length first last
    dict set chains $chain [list [expr {$length + [llength $scan_registers]}] $first $last]
}
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] length first last
    puts "SCAN chain $chain: $length flops, $first to $last"
}

# LOADS ON START NETS
# A start net that feeds several cells of the patch, a reset or a decoded address for one, would carry them on its own
# paths, so those loads take a buffer of their own at their mean place.
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [$net getSigType] ne "SIGNAL"} continue
    set pins {}
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && ![dict exists $start_places [$inst getName]]} {
            lappend pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $pins] < 4} continue
    set location [list [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs]) / $micron}] \
        [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys]) / $micron}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name eco1_load -net_name eco1_load]
    puts "ECO loads: [llength $pins] new loads of $name behind [get_full_name $buffer]"
}

# DEAD LOGIC
# Nets that lost a load are followed back: a gate whose outputs drive nothing goes, and its inputs are looked at next.
set removed {}
set work $eco_released_nets
while {[llength $work] > 0} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq {}} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set other_loads 0
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
            incr other_loads [llength [[$term getNet] getITerms]]
        }
    }
    if {$other_loads > 0} continue
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [[$term getNet] getName]
        }
    }
    lappend removed [list [$driver getName] [$master getName] $name]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend work {*}$inputs
}
puts "ECO dead logic: [llength $removed] cells removed"
foreach entry $removed {
    lassign $entry name master net
    puts "ECO removed $name $master: its output $net drives nothing"
}

# PLACE AND ROUTE THE EDIT
# The router places the new cells next to their start places, takes out the fillers where they need room, and
# routes the nets whose pins changed. The rows in the macros' halo bands and beyond the notch hold fillers alone,
# so blockages keep the new cells out of them until the repair is done.
set fill_row_blockages {}
foreach row [$block getRows] {
    if {[string match FILL_ROW_* [$row getName]]} {
        set box [$row getBBox]
        lappend fill_row_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Start cells and the start nets that the edit left as they were are kept from here to the end of the repair, so
# that repair can only size the new cells and add cells on the new and edited nets. The clear's decode drives every
# bit of a counter, so its nets are buffered before the edit is placed.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set kept_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [lsort [lmap term [$net getITerms] {$term getId}]]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
repair_design
finish_layout_edits $results/eco_drc.rpt $rules

# CLOCK OF THE NEW REGISTERS, PART 2
# From their legal places, the new registers form groups of at most eight within 8 um in x and in y. A group joins
# the start's leaf of the same source that has a pin within 10 um of the group's mean place, if that leaf then drives
# at most 12 registers; otherwise the group gets a leaf buffer of its own, a copy of the source's nearest leaf buffer,
# at its mean place. Each new buffer loads the source net, whose every leaf it makes later: in the layout of run 24,
# five new buffers grouped by x alone took that net from 24 to 33 fF, the start's registers under the counters' clock
# gate up to 12 ps later at SS and the new registers 4 ps later still, which set the block's clock skew.
begin_layout_edits
set clock_buffers {}
set group_span [expr {8 * $micron}]
set join_reach [expr {10 * $micron}]
proc group_box {members} {
    set xs [lmap inst $members {lindex [center $inst] 0}]
    set ys [lmap inst $members {lindex [center $inst] 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc mean_place {members} {
    set xs [lmap inst $members {lindex [center $inst] 0}]
    set ys [lmap inst $members {lindex [center $inst] 1}]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
dict for {source insts} $clock_sources {
    set source_net [$block findNet $source]
    # The start's leaves on this source: each leaf net with its buffer and the places of its pins.
    set leaves [dict create]
    foreach term [$source_net getITerms] {
        set buffer [$term getInst]
        if {![$term isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set leaf_net [[$buffer findITerm Y] getNet]
        if {$leaf_net eq "NULL"} continue
        dict set leaves [$leaf_net getName] [list $buffer [lmap leaf_term [$leaf_net getITerms] {center [$leaf_term getInst]}]]
    }
    # Groups by complete linkage: the pair whose joint box is smallest joins first.
    set groups [lmap inst $insts {list $inst}]
    while {1} {
        set best {}
        set best_size 1e18
        for {set i 0} {$i < [llength $groups]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                set members [concat [lindex $groups $i] [lindex $groups $j]]
                if {[llength $members] > 8} continue
                lassign [group_box $members] x0 y0 x1 y1
                if {$x1 - $x0 > $group_span || $y1 - $y0 > $group_span} continue
                if {$x1 - $x0 + $y1 - $y0 < $best_size} {
                    set best [list $i $j]
                    set best_size [expr {$x1 - $x0 + $y1 - $y0}]
                }
            }
        }
        if {$best eq {}} break
        lassign $best i j
        set joined [concat [lindex $groups $i] [lindex $groups $j]]
        set groups [lreplace [lreplace $groups $j $j] $i $i]
        lappend groups $joined
    }
    foreach members $groups {
        lassign [mean_place $members] x y
        set target {}
        set target_distance 1e18
        set nearest_buffer {}
        set buffer_distance 1e18
        dict for {leaf_name leaf} $leaves {
            lassign $leaf buffer pins
            lassign [center $buffer] bx by
            if {abs($bx - $x) + abs($by - $y) < $buffer_distance} {
                set nearest_buffer $buffer
                set buffer_distance [expr {abs($bx - $x) + abs($by - $y)}]
            }
            if {[llength $pins] - 1 + [llength $members] > 12} continue
            foreach pin $pins {
                set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
                if {$distance <= $join_reach && $distance < $target_distance} {
                    set target $leaf_name
                    set target_distance $distance
                }
            }
        }
        set names [join [lmap inst $members {$inst getName}] { }]
        if {$target ne {}} {
            set net [$block findNet $target]
            $net setDoNotTouch 0
            foreach inst $members {
                [$inst findITerm CLK] connect $net
            }
            lassign [dict get $leaves $target] buffer pins
            dict set leaves $target [list $buffer [concat $pins [lmap inst $members {center $inst}]]]
            puts [format "ECO clock: %d new registers join the start's leaf %s on %s, %.1f um from it: %s" \
                [llength $members] $target $source [expr {$target_distance / $micron}] $names]
            continue
        }
        set serial [llength $clock_buffers]
        $source_net setDoNotTouch 0
        set buffer [odb::dbInst_create $block [$nearest_buffer getMaster] eco1_clock_leaf$serial]
        set net [odb::dbNet_create $block eco1_clock_leaf_net$serial]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $net
        foreach inst $members {
            [$inst findITerm CLK] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        puts "ECO clock: [llength $members] new registers on [$buffer getName], a copy of [$nearest_buffer getName] on $source: $names"
    }
}
finish_layout_edits $results/eco_drc.rpt $rules

proc new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_places [$inst getName]] && [[$inst getMaster] getName] ni $::fillers} {
            lappend cells [get_cells -quiet [$inst getName]]
        }
    }
    return $cells
}
report_checks -path_delay max -scenes slow -through [new_cells] -group_path_count 20 -format end \
    > $results/eco_edit_setup_ends.rpt
report_checks -path_delay max -scenes slow -through [new_cells] -fields {slew cap fanout} -digits 1 \
    > $results/eco_edit_setup.rpt

# REPAIR OF THE NEW PATHS
# The hold margin is the released ECO stage's 13 ps. An endpoint that the edit took below it, or further below it,
# also gets its input net released for repair: the new registers load the counters' clock leaf, which now reaches
# them a few ps later.
dict for {name entry} [hold_ends $hold_margin] {
    lassign $entry slack pin
    if {[dict exists $start_hold $name] && $slack >= [lindex [dict get $start_hold $name] 0] - 0.5} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        puts [format "ECO hold repair may change net %s, at %s with %.1f ps" [$net getName] $name $slack]
    }
}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_routed_hold 13 $rules $results/eco_drc.rpt
set_dont_use $delay_cells
report_stage repair
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# A clear's gate lies in series with a counter's carry chain, which was among the longest paths of the start. The
# LVT cells of the worst path under the margin take their SLVT twins, which have the same outline and pins, so no cell
# or wire moves. Paths through new cells are taken, and start paths that the edit took under the margin by the new
# loads on their nets: in run 28 the patch's loads on the core reset's buffer tree took an output from 63 to 19 ps
# in this stage's timer. A start path that was under the margin at the start, and is no worse, is left.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
set swapped 0
for {set round 0} {$round < 100} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    set end [lindex $ends 0]
    set insts {}
    set through_new 0
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        # A port of the block gives no cell, or the top cell with an empty name.
        if {$cell eq "" || [get_full_name $cell] eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            # The timer's name of a cell can differ from the database's by its escapes.
            set inst [sta::sta_to_db_inst $cell]
        }
        if {$inst eq "NULL"} {
            error "ECO setup: no database cell for [get_full_name $cell]"
        }
        if {$inst ni $insts} {
            lappend insts $inst
        }
        if {![dict exists $start_places [$inst getName]]} {
            set through_new 1
        }
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {!$through_new && [dict exists $start_setup $endpoint] && $slack >= [dict get $start_setup $endpoint] - 0.5} {
        puts [format "ECO setup: %s at %.1f ps passes no new cell and was there at the start, so it is left" \
            $endpoint $slack]
        break
    }
    set batch 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $master] || [string match SDFH* $master]} continue
        set twin [$db findMaster "[string range $master 0 end-1]SL"]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr batch
        }
    }
    puts [format "ECO setup: %s at %.1f ps, %d cells to SLVT" $endpoint [get_property $end slack] $batch]
    if {$batch == 0} break
    incr swapped $batch
}
report_stage vt_swap
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start_places [$inst getName]] 4]
    }
}

foreach blockage $fill_row_blockages {
    odb::dbBlockage_destroy $blockage
}

# FILL
# The start's rows of fillers are in place, and a second round would add rows beyond their open edges.
set ::env(FILL_EDGE_ROWS) 0
source [file join [file dirname [info script]] fill.tcl]

# ROUTER VIOLATIONS
set violations 0
if {[file exists $results/eco_drc.rpt]} {
    set report [open $results/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "ROUTE router violations $violations"

# CHANGES AGAINST THE START
set moved 0
set resized 0
set added {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "ECO moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "ECO resized $name $master to [[$inst getMaster] getName]"
    }
}
set classes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $start_places [$inst getName]] || $master in $fillers} continue
    regsub {x[0-9p]+.*$} $master {} kind
    dict incr classes $kind
    lappend added [$inst getName]
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort [lmap term [$net getITerms] {$term getId}]]} {
        incr rerouted
    }
}
set listing [open $results/eco_added.txt w]
puts $listing [join $added \n]
close $listing
puts "ECO cells added [llength $added] ([join [lmap {kind count} $classes {format "%s %d" $kind $count}] {, }])"
puts "ECO cells removed [llength $removed], moved $moved, resized $resized"
puts "ECO nets with changed pins $rerouted"
if {$moved > 0} {
    error "ECO $moved start cells moved"
}

# SAVE
write_db $results/eco.odb
write_def $results/eco.def

# EXTRACTED TIMING
extract_for_timing $rules
report_stage eco1
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $results/eco_setup_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $results/eco_hold_ends.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $results/eco_setup.rpt
report_checks -path_delay min -scenes {fast shift_fast} -through [new_cells] -digits 1 > $results/eco_new_hold.rpt
report_checks -path_delay max -scenes slow -through [new_cells] -digits 1 > $results/eco_new_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_limits.rpt

# PORT SLACK
source [file join [file dirname [info script]] port_slack.tcl]
foreach {scene mode corner libraries} $scenes {
    report_port_slack $mode $corner $scene
}
