# Timing ECO round on a routed database, for revisions B and C

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set round $::env(ECO_ROUND)
set revision $::env(ECO_REV)
set first_round [string match ${revision}1 $round]
set start [clock seconds]

# Constraints of the revision that the round makes
set ::clock_tree_built 1
set ::env(XBAR_REV) $revision
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]

proc report_corner_slack {title} {
    puts $title
    foreach corner {slow fast} {
        puts [format "%s corner: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
                  [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
                  [worst_slack -corner $corner -min]]
    }
    puts "Slew violations [sta::max_slew_violation_count], capacitance violations\
          [sta::max_capacitance_violation_count]"
}

# Parasitics from an extraction in another session
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_corner_slack "Before round $round"

# Worst paths
# Repair aims 20 ps above zero, because its estimate of the nets that it
# changes was up to 30 ps better than their extraction after routing (run
# eco-b1).
set setup_margin 20.0
set hold_margin $::env(ECO_HOLD_MARGIN)
proc setup_ends {margin} {
    return [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}
set failing [setup_ends 0]
puts "Setup endpoints failing at the slow corner: [llength $failing]"
foreach end [lrange $failing 0 19] {
    puts [format "  %7.1f  %s -> %s" [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
if {[llength $failing] > 0} {
    report_checks -path_delay max -corner slow -to [get_property [lindex $failing 0] endpoint] \
        -fields {slew cap fanout input_pin} -digits 1
}

source $::env(FLOW_DIR)/eco_common.tcl
freeze_clock_network
set block [ord::get_db_block]

# Clock wires held as routed
# The trunk spacing rule stays on its nets. The detailed router would still
# rip up a clock wire to clear a violation next to it, so every clock wire is
# marked fixed for this session and released before the database is written.
source $::env(FLOW_DIR)/clock_wires.tcl
freeze_clock_wires

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Cells and connections as routed
set before [dict create]
set counted 0
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] \
        [list [$master getName] [list {*}[$inst getLocation] [$inst getOrient]] [pin_nets $inst]]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr counted
    if {![$master isBlock]} {
        incr standard_cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

# Instance limit
# The rounds together may touch 4% of the start revision's instances, fill,
# tap and decap cells left out. A cell touched in several rounds counts once,
# so the earlier rounds' lists are read, and the start's count is this
# database's less the cells that they added and plus those that they removed.
set touched [dict create]
set origin $counted
set earlier {}
if {[env_var_exists_and_non_empty ECO_EARLIER_CHANGES]} {
    set earlier $::env(ECO_EARLIER_CHANGES)
}
foreach file $earlier {
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] earlier_round name change
        if {$change ne "rewired"} {
            dict set touched $name 1
        }
        if {$change eq "added" && [dict exists $before $name]} {
            incr origin -1
        } elseif {$change eq "removed"} {
            incr origin
        }
    }
    close $stream
}
set limit [expr {int(0.04 * $origin)}]
puts "Instances of the start revision without fill, tap and decap cells: $origin, limit $limit,\
      touched in earlier rounds: [dict size $touched]"

# Vt swap on the worst paths
# Each pass takes the worst path below the margin that still has an LVT cell,
# and moves every LVT cell on it to its SLVT twin. A twin has the same pins and
# outline, so its wires stay as routed. SLVT stays within the specification's
# cap of 25% of the standard cells.
set slvt_limit 25.0
proc slvt_twin {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        return ""
    }
    set name [get_name $cell]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]
        || [get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin]} {
            return ""
        }
    }
    return $twin
}

set swaps 0
set tried [dict create]
set repaired [expr {[worst_slack -corner slow -max] < 0}]
while {$repaired} {
    set candidates {}
    foreach end [setup_ends $setup_margin] {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {[$pin is_driver] && ![dict exists $tried [get_full_name $inst]]
                && [set twin [slvt_twin $inst]] ne ""} {
                lappend candidates $inst $twin
            }
        }
        if {[llength $candidates] > 0} {
            break
        }
    }
    if {[llength $candidates] == 0
        || 100.0 * ($slvt_cells + [llength $candidates] / 2) / $standard_cells > $slvt_limit} {
        break
    }
    foreach {inst twin} $candidates {
        dict set tried [get_full_name $inst] 1
        if {[replace_cell $inst $twin]} {
            incr slvt_cells
            incr swaps
        }
    }
}
puts [format "Vt swaps: %d, SLVT now %.2f%% of %d standard cells" $swaps \
          [expr {100.0 * $slvt_cells / $standard_cells}] $standard_cells]
report_corner_slack "After the Vt swaps"

# Long wires on the worst paths
# Placement left some of the allocator's fanout buffers far from part of their
# loads. In run eco-b1, one 32-load net took 50 ps to reach a load 48 um away,
# on 28 of the 35 worst paths. Such far loads get a buffer of their own at
# their centre, so that the long wire carries one input instead of a cluster.
# Wire delays come from the extracted parasitics. The build leaves the step out
# (threshold 0): once the changed nets were estimated with their wires, its
# buffers took round c1 from -16.6 to -41.1 ps and round c2 from -12.0 to
# -26.8 ps (run eco-c), since the long wire stays, now to the buffer, and the
# buffer adds its own delay. Release 1.5's revision B ran it at 20 ps.
set long_wire $::env(ECO_LONG_WIRE)
set cluster_radius 15.0
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc stage_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# A round that starts with no miss leaves the long wires alone. In run
# b-power-1 rounds b2 and b3 began at +13.8 and +1.1 ps, buffered far loads on
# paths inside the margin anyway, and ended 12.7 and 7.6 ps worse once routed.
set long_wire_buffers 0
set split_nets [dict create]
set far_nets {}
set ends {}
if {$long_wire > 0 && [llength $failing] > 0} {
    foreach end [setup_ends $setup_margin] {
        lappend ends [get_full_name [get_property $end endpoint]]
    }
}
foreach end_name $ends {
    set path [find_timing_paths -path_delay max -corner slow -to [get_pins $end_name]]
    set pins [lreverse [[$path path] pins]]
    set driver ""
    set stages {}
    foreach pin $pins {
        set leaf [expr {[string first / [get_full_name $pin]] > 0}]
        if {$driver ne "" && ![$pin is_driver] && $leaf} {
            set delay [expr {[stage_arrival $pin] - [stage_arrival $driver]}]
            if {$delay > $long_wire} {
                lappend stages [get_full_name $driver] [get_full_name $pin] $delay
            }
        }
        set driver [expr {[$pin is_driver] && $leaf ? $pin : ""}]
    }
    foreach {driver_name load_name delay} $stages {
        set driver_iterm [sta::sta_to_db_pin [get_pins $driver_name]]
        set net [$driver_iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [dict exists $split_nets [$net getName]]
            || [dict exists $::clock_nets [$net getName]]} {
            continue
        }
        set far [pin_xy [sta::sta_to_db_pin [get_pins $load_name]]]
        set near [pin_xy $driver_iterm]
        set cluster {}
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set xy [pin_xy $iterm]
            if {[distance $xy $far] < $cluster_radius && [distance $xy $near] > $cluster_radius} {
                lappend cluster [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set x [expr {$x + [lindex $xy 0]}]
                set y [expr {$y + [lindex $xy 1]}]
            }
        }
        set count [llength $cluster]
        if {$count < 2} {
            continue
        }
        set name "eco_${round}_far_${long_wire_buffers}"
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -load_pins [get_pins $cluster] \
            -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $name -net_name ${name}_net
        dict set split_nets [$net getName] 1
        incr long_wire_buffers
        set buffer [[[sta::sta_to_db_pin [get_pins [lindex $cluster 0]]] getNet] getFirstOutput]
        lappend far_nets [[$buffer getNet] getName]
        puts [format "Net %s: %.1f ps of wire to %s, %d far loads moved behind %s" \
                  [$net getName] $delay $load_name $count [[$buffer getInst] getName]]
    }
}
puts "Long-wire buffers: $long_wire_buffers"

# Scan links off the critical registers
# Where a register that starts a path below +50 ps drives the next flop's scan
# input from the same output as its logic, over 5 um or more, that scan input
# moves behind a BUFx2 of its own at the register. The functional net then
# carries the buffer's input in place of the link's wire, and the chain's order
# stays as it is. A shorter link costs about as much as the buffer's input
# (run rev-c-preview: 14 of 19 such links are under 5 um). The registers are
# on clock nets and held for the repair, so they are released for the
# insertion.
set scan_link_min 5.0
set scan_buffers 0
if {$::env(ECO_SCAN_LINKS) && [llength $failing] > 0} {
    set registers [dict create]
    foreach end [setup_ends 50.0] {
        set start_pin [get_property $end startpoint]
        if {![get_property $start_pin is_port]} {
            set cell [get_cells -of_objects $start_pin]
            dict set registers [get_full_name $cell] $cell
        }
    }
    release_clock_cells
    dict for {name cell} $registers {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set net [[sta::sta_to_db_pin $output] getNet]
            if {$net eq "NULL" || [dict exists $split_nets [$net getName]]} {
                continue
            }
            set from [pin_xy [sta::sta_to_db_pin $output]]
            set links {}
            set others 0
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                if {[get_property $load lib_pin_name] ne "SI"} {
                    incr others
                } elseif {[distance $from [pin_xy [sta::sta_to_db_pin $load]]] >= $scan_link_min} {
                    lappend links $load
                }
            }
            if {[llength $links] == 0 || $others == 0} {
                continue
            }
            set buffer "eco_${round}_scan_${scan_buffers}"
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $links \
                -location $from -buffer_name $buffer -net_name ${buffer}_net
            dict set split_nets [$net getName] 1
            set link_net [[sta::sta_to_db_pin [lindex $links 0]] getNet]
            lappend far_nets [$link_net getName]
            incr scan_buffers
            puts "Scan link of $name moved behind [[[$link_net getFirstOutput] getInst] getName]"
        }
    }
    foreach inst $::frozen_cells {
        $inst setDoNotTouch 1
    }
}
puts "Scan link buffers: $scan_buffers"

# Parasitics of changed nets
# With no source set, repair keeps the extracted parasitics of a net that it
# changes, which no longer fit its pins. Changed nets are estimated from
# placement instead, with the signal wire resistance raised by half, which
# matched extraction on average over the 200 worst endpoints of run eco-b1.
# Every other net keeps its extracted parasitics.
#
# The estimator gives a net pin loads but no wire until it has estimated the
# whole block once: in round c1 of run eco-c the changed nets carried 0 fF of
# wire, and the estimate was 41 ps better than extraction at the worst
# endpoint. The rounds therefore estimate the block once and read the
# extraction back over it. Release 1.5's revision B ran without that.
set_wire_rc -signal -resistance 4.85e-2 -capacitance 1.73e-1
if {$::env(ECO_ESTIMATE_WIRES)} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
}
est::set_parasitics_src placement
foreach net_name [concat [dict keys $split_nets] $far_nets] {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} $net_name]]
}
report_corner_slack "After the long-wire buffers"

# Legalization
# Every start cell keeps its place, as [frozen] placement in the sign-off
# configuration demands. A cell that grew stays at its origin if the sites it
# now needs are free, and otherwise goes back to its old size. Only new cells
# are then placed.
proc legalize {before} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set undone {}
    while {1} {
        set grown {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [[$inst getMaster] getWidth]
                > [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth]} {
                lappend grown $inst
            }
        }
        set boxes {}
        set blocked {}
        foreach cell $grown {
            set box [$cell getBBox]
            lappend boxes $cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            if {[$box xMax] > [$core xMax]} {
                lappend blocked $cell
            }
        }
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            foreach {cell x_min y_min x_max y_max} $boxes {
                if {$cell ne $inst && $x_min < $x1 && $x0 < $x_max && $y_min < $y1 && $y0 < $y_max} {
                    lappend blocked $cell
                }
            }
        }
        if {[llength $blocked] == 0} {
            break
        }
        foreach cell [lsort -unique $blocked] {
            $cell swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$cell getName]] 0]]
            $cell setDoNotTouch 1
            lappend undone $cell
        }
    }
    if {[llength $undone] > 0} {
        puts "Resizes undone for lack of room: [lmap inst $undone {$inst getName}]"
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$::env(ECO_ESTIMATE_WIRES)} {
        estimate_changed_nets $before
    }
    return $undone
}

# After legalization every net goes back to its extracted parasitics, and only
# the nets on a cell that the round added, resized or moved are estimated again,
# from the cells' places. Repair's own Vt swaps leave their wires as routed, but
# repair estimates their nets from placement, and in the second and third tries
# of run eco-c that put the worst endpoint at +20.3 and +20.6 ps where a fresh
# session with this estimate gave -14.1 and -3.1 ps and extraction -19.3 and
# -7.6 ps.
proc estimate_changed_nets {before} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        # A Vt swap keeps the pins and outline, so its wires stay as extracted.
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master place pins
            regsub {_ASAP7_75t_(L|SL)$} $master "" base
            regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] "" now
            if {$base eq $now && $place eq [list {*}[$inst getLocation] [$inst getOrient]]
                && $pins eq [pin_nets $inst]} {
                continue
            }
        }
        foreach {pin net_name} [pin_nets $inst] {
            if {![dict exists $::clock_nets $net_name]} {
                dict set nets $net_name 1
            }
        }
    }
    foreach net_name [dict keys $nets] {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} $net_name]]
    }
    puts "Nets estimated again after legalization: [dict size $nets]"
}

# Sizing and buffering
# Only for the paths that the swaps left below the margin. Buffer removal is
# never used, because it would remove a start cell. The first round sizes up
# and buffers. Clones and the downsizing of side loads rewire or resize cells
# that the paths share with others, so they are kept for the later rounds, on
# what the first left. Pin swaps are not used, since one moved a critical load
# to a slower pin in run eco-b1. A resize that finds no room at the
# cell's origin is undone, and the cell is held while the repair runs again,
# so that it looks for another move on the same path.
#
# The repair stops on a net whose routed wire the global router can't read
# back as a tree reaching every pin (RSZ-0074), or whose loads it fails to
# split (RSZ-3006). Such a net is kept out of the repair and the repair runs
# again.
if {$first_round} {
    set setup_moves {-sequence sizeup,buffer -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_last_gasp}
} else {
    set setup_moves {-sequence sizedown,sizeup,buffer,clone,split -skip_pin_swap}
}

proc repair_setup_once {block margin moves} {
    set unreadable {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            repair_timing -setup -setup_margin $margin -max_passes 50 -skip_buffer_removal {*}$moves
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt > 20 || !([regexp {RSZ-0074\].* and net '([^']+)'} $text match net_name]
                                || [regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $text match net_name])} {
            error "Setup repair failed: $message"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            error "Setup repair failed again on net $net_name"
        }
        $net setDoNotTouch 1
        lappend unreadable $net
        puts "Net $net_name is left out of the repair"
    }
    foreach net $unreadable {
        $net setDoNotTouch 0
    }
}

set held {}
if {$repaired} {
    for {set pass 1} {$pass <= 4 && [worst_slack -corner slow -max] < $setup_margin} {incr pass} {
        # Legalization changes nets that repair then finds unestimated (EST-0104).
        # A later pass that stops so leaves the round with what the earlier gave.
        if {[catch {repair_setup_once $block $setup_margin $setup_moves} message]} {
            if {$pass == 1 || ![string match *EST-0104* $message]} {
                error $message
            }
            puts "Setup repair pass $pass stopped: $message"
            break
        }
        set undone [legalize $before]
        set held [concat $held $undone]
        report_corner_slack "After sizing and buffering, pass $pass"
        # Revision C estimates the changed nets again after legalization, and
        # repairs again while that estimate is below the margin.
        if {[llength $undone] == 0
            && !($::env(ECO_ESTIMATE_WIRES) && [worst_slack -corner slow -max] < $setup_margin)} {
            break
        }
    }
}

# Hold, where it falls below the floor
# Revision A leaves about +2.4 ps at FF, so once a round's changes take an
# endpoint below +2 ps it repairs every endpoint below its margin, which
# covers the estimate's error on hold.
release_clock_cells
set hold_floor $::env(ECO_HOLD_FLOOR)
if {[worst_slack -corner fast -min] < $hold_floor || [worst_slack -corner slow -min] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_margin
    report_corner_slack "After hold repair"
}
foreach inst [concat $held [legalize $before]] {
    $inst setDoNotTouch 0
}
check_placement -verbose

# Cells that the round touched
# A swap changes only the Vt, a resize the drive or function. A cell whose pins
# moved to other nets counts as rewired, which sign-off does not count.
proc vt_base {master} {
    regsub {_ASAP7_75t_(L|SL|R|SRAM)$} $master "" base
    return $base
}
set changes [dict create added {} swapped {} resized {} moved {} removed {} rewired {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {![[$inst getMaster] isFiller]} {
            dict lappend changes added $name
        }
        continue
    }
    lassign [dict get $before $name] master place pins
    set now [[$inst getMaster] getName]
    if {$place ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict lappend changes moved $name
    }
    if {$master ne $now && [vt_base $master] eq [vt_base $now]} {
        dict lappend changes swapped $name
    } elseif {$master ne $now} {
        dict lappend changes resized $name
    } elseif {$pins ne [pin_nets $inst]} {
        dict lappend changes rewired $name
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        dict lappend changes removed $name
    }
}

proc place_of {master place} {
    lassign $place x y orient
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [list $master [expr {double($x) / $microns}] [expr {double($y) / $microns}] $orient]
}
set csv [open $::env(REPORTS_DIR)/6_eco_${round}_changes.csv w]
puts $csv "round,instance,change,master_before,x_before,y_before,orient_before,master_after,x_after,y_after,orient_after"
dict for {change names} $changes {
    puts "[string totitle $change] cells: [llength $names]"
    foreach name $names {
        puts "    $name"
        set was {"" "" "" ""}
        if {[dict exists $before $name]} {
            set was [place_of {*}[lrange [dict get $before $name] 0 1]]
        }
        set is {"" "" "" ""}
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set is [place_of [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]]]
        }
        puts $csv [join [list $round $name $change {*}$was {*}$is] ,]
        if {$change ne "rewired"} {
            dict set touched $name 1
        }
    }
}
close $csv
puts "Instances touched in all rounds so far: [dict size $touched] of $limit allowed"
if {[dict size $touched] > $limit} {
    error "The rounds touch [dict size $touched] instances, more than 4% of $origin"
}

set reroute [nets_to_reroute $before [dict get $changes added] [dict get $changes resized] \
                 [dict get $changes moved] [dict get $changes removed] [dict get $changes rewired]]
check_clock_nets [dict keys $reroute]

# Endpoints in the fanout of some nets, by their names in the timer, which
# does not escape brackets as the database does. A register, clock gate, latch
# or macro input ends the walk.
proc fanout_endpoints {net_names} {
    set block [ord::get_db_block]
    set seen [dict create]
    set ends [dict create]
    set queue {}
    foreach name $net_names {
        lappend queue [$block findNet $name]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF|ICG|DLL|fake)} [[$inst getMaster] getName]]} {
                dict set ends [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set ends [$bterm getName] 1
            }
        }
    }
    return [dict keys $ends]
}

# Slack under the round's estimate, compared after routing with the round's own
# extraction (scripts/eco_error.py), and the endpoints in the fanout of a
# changed net, where the two can differ
set slack_dir ""
if {[env_var_exists_and_non_empty ECO_SLACK_DIR]} {
    set slack_dir $::env(ECO_SLACK_DIR)
    source $::env(XBAR_ROOT)/scripts/endpoint_slack.tcl
    file mkdir $slack_dir
    write_slacks $slack_dir/setup_estimated.txt max slow
    write_slacks $slack_dir/hold_estimated.txt min fast
    set stream [open $slack_dir/changed_endpoints.txt w]
    foreach name [fanout_endpoints [dict keys $reroute]] {
        puts $stream $name
    }
    close $stream
}
remove_wires [dict keys $reroute]
puts "Nets to reroute: [dict size $reroute]"
foreach net_name [lsort [dict keys $reroute]] {
    puts "    $net_name"
}

global_route -end_incremental

if {[dict size $reroute] > 0} {
    set reroute [route_changed_nets $reroute -output_drc $::env(REPORTS_DIR)/6_eco_${round}_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/6_eco_${round}_maze.log \
                     -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
}

release_clock_wires
release_clock_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database, SDC and DEF are written before the extraction below, which
# drops the router's patches from the wires in memory.
write_db $::env(RESULTS_DIR)/6_eco_${round}.odb
write_sdc $::env(RESULTS_DIR)/6_eco_${round}.sdc
write_def $::env(RESULTS_DIR)/6_eco_${round}.def
set count 0
dict for {change names} $changes {
    if {$change ne "rewired"} {
        incr count [llength $names]
    }
}
puts [format "Round %s: %.1f min, instances touched %d, nets rerouted %d" $round \
          [expr {([clock seconds] - $start) / 60.0}] $count [dict size $reroute]]

# Timing after the round, from a fresh extraction of the written wires, which
# also serves the next round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_${round}.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_${round}.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_${round}.spef
report_corner_slack "After round $round"
if {$slack_dir ne ""} {
    write_slacks $slack_dir/setup_extracted.txt max slow
    write_slacks $slack_dir/hold_extracted.txt min fast
}
