# Scan chains ordered by clock group and arrival, once the tree is built

source $::env(FLOW_DIR)/scan_common.tcl
set ::block [ord::get_db_block]
set block $::block
set chain_count 8

# Arrival bins at the fast corner
# A scan hop holds there without a delay cell while its capture clock comes at
# most about 10 ps after its launch clock: the flop's clock-to-output less the
# scan input's hold, the uncertainty and the repair margin.
set ::bin_width 10.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The gate above a register, or for an ungated register its leaf buffer
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [driver_of $net]
    if {$leaf eq "NULL"} {
        return "port"
    }
    if {[string match ICG* [[$leaf getMaster] getName]]} {
        return [$leaf getName]
    }
    set input [$leaf findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set above [driver_of [$input getNet]]
        if {$above ne "NULL" && [string match ICG* [[$above getMaster] getName]]} {
            return [$above getName]
        }
    }
    return [$leaf getName]
}

# Early arrival, which the fast corner gives
proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# Scan loads of a net, through buffers
proc scan_stages {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI" || ([string match DLL* $cell] && $pin eq "D")} {
                lappend found $iterm
            } elseif {[string match BUF* $cell] && ![string match scan_out_buffer_* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc stage_output {inst} {
    $inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
}

# Links as stitched after placement
proc trace_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set stages {}
    while {1} {
        set loads [scan_stages $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            utl::error FLW 941 "Chain $chain: a scan link reaches [llength $loads] scan inputs"
        }
        set inst [[lindex $loads 0] getInst]
        lappend stages $inst
        set net [[stage_output $inst] getNet]
    }
    return $stages
}

proc link_length {stages} {
    set length 0.0
    for {set i 1} {$i < [llength $stages]} {incr i} {
        lassign [centre [lindex $stages [expr {$i - 1}]]] x0 y0
        lassign [centre [lindex $stages $i]] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Groups in bins of falling arrival, each bin in serpentine order, and each
# group's flops in serpentine order
proc order_flops {flops} {
    set groups [dict create]
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend groups [clock_group $inst] [list $inst $x $y [clock_arrival $inst]]
    }
    set latest -1e9
    set summary {}
    dict for {group members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        foreach entry $members {
            lassign $entry inst x y arrival
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_arrival [expr {$sum_arrival + $arrival}]
        }
        set count [llength $members]
        set arrival [expr {$sum_arrival / $count}]
        set latest [expr {max($latest, $arrival)}]
        lappend summary [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival]
    }
    set bins [dict create]
    foreach entry $summary {
        lassign $entry group x y arrival
        dict lappend bins [expr {int(($latest - $arrival) / $::bin_width)}] [list $group $x $y]
    }
    set order {}
    foreach bin [lsort -integer [dict keys $bins]] {
        foreach group [serpentine [dict get $bins $bin]] {
            set entries {}
            foreach entry [dict get $groups $group] {
                lappend entries [lrange $entry 0 2]
            }
            lappend order {*}[serpentine $entries]
        }
    }
    return [list $order [dict size $groups] [dict size $bins]]
}

# Stitch again
proc link_net {inst} {
    set output [stage_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[incr ::new_links]"]
        $output connect $net
    }
    return $net
}

set ::new_links 0
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report "chain position clock group instance"
set before_total 0.0
set after_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stages [trace_chain $chain]
    set tail_buffer [$block findInst scan_out_buffer_$chain]
    if {$tail_buffer eq "NULL" || [llength $stages] == 0} {
        utl::error FLW 942 "Chain $chain has no stages or no output buffer"
    }

    # The lockup latch of chain 7 stays between its two clocks' parts
    set parts {}
    set part {}
    foreach inst $stages {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend parts $part [list $inst]
            set part {}
        } else {
            lappend part $inst
        }
    }
    lappend parts $part
    set ordered {}
    set summary {}
    foreach part $parts {
        if {[llength $part] == 1 && [string match DLL* [[[lindex $part 0] getMaster] getName]]} {
            lappend ordered {*}$part
            continue
        }
        lassign [order_flops $part] order group_count bin_count
        lappend ordered {*}$order
        lappend summary "[llength $part] flops in $group_count groups and $bin_count bins"
    }

    # The first link keeps the port's buffer
    set head [[[lindex $stages 0] findITerm [expr {[string match DLL* [[[lindex $stages 0] getMaster] getName]] ? "D" : "SI"}]] getNet]
    foreach inst $stages {
        set input [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
        $input disconnect
    }
    set net $head
    set position 0
    foreach inst $ordered {
        set is_lockup [string match DLL* [[$inst getMaster] getName]]
        [$inst findITerm [expr {$is_lockup ? "D" : "SI"}]] connect $net
        set net [link_net $inst]
        set group [expr {$is_lockup ? "lockup" : [clock_group $inst]}]
        puts $report "$chain $position [format %.1f [clock_arrival $inst]] $group [$inst getName]"
        incr position
    }
    set tail_input [$tail_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $net

    set before [link_length $stages]
    set after [link_length $ordered]
    set before_total [expr {$before_total + $before}]
    set after_total [expr {$after_total + $after}]
    utl::info FLW 943 [format "Scan chain %d: %d stages, %s, links %.0f um (%.0f um before)" \
                           $chain $position [join $summary " + "] $after $before]
}
close $report

# Buffers that drove only scan links before
set removed 0
for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
utl::info FLW 944 [format "Scan links %.0f um (%.0f um before), %d buffers left without loads removed" \
                       $after_total $before_total $removed]
