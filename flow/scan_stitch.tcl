# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Chains per clock, in port order: chains 0 to 6 on clk and chain 7 on axi_clk
set chains_of {clk {0 1 2 3 4 5 6} axi_clk {7}}
set column_width 6.0

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# The clock port that reaches a flop's clock pin, through clock gates and
# any buffers or inverters on the way
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set gate [$driver getInst]
        set gate_master [[$gate getMaster] getName]
        if {[string match ICG* $gate_master]} {
            set iterm [$gate findITerm CLK]
            continue
        }
        set inputs {}
        foreach input [$gate getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc term_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $clock [list $inst $x $y]
}

# Order each clock's flops along a serpentine over columns of the die, from
# west to east and alternately up and down, then cut the order into equal
# parts, one a chain.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "chain clock position instance"
dict for {clock chains} $chains_of {
    set keyed {}
    foreach entry [dict get $flops $clock] {
        lassign $entry inst x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set total [llength $ordered]
    set count [llength $chains]
    if {$total < $count} {
        utl::error FLW 932 "$total scan flops on $clock for $count chains"
    }

    set first 0
    foreach chain $chains part [lrange {0 1 2 3 4 5 6 7} 0 [expr {$count - 1}]] {
        set last [expr {($part + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $ordered $first $last] {
            lappend members [lindex $entry 2]
        }
        set first [expr {$last + 1}]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 933 "Scan ports of chain $chain are missing"
        }

        # Chain input
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        [[lindex $members 0] findITerm SI] connect $net

        # Flop to flop
        for {set i 1} {$i < [llength $members]} {incr i} {
            set previous [lindex $members [expr {$i - 1}]]
            set net [term_net [$previous findITerm QN] "scan_link_${chain}_$i"]
            [[lindex $members $i] findITerm SI] connect $net
        }

        # Chain output
        # The RTL ties scan_out low, so the tie cell comes off first.
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        # Port buffer at the pin
        # The flow buffers the ports before the chains exist, so the chain end
        # gets its own buffer here, placed just inside the north edge.
        set tail [lindex $members end]
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [term_net [$tail findITerm QN] "scan_tail_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm Y] connect $port_net
        $scan_out connect $port_net
        lassign [$scan_out getFirstPinLocation] found pin_x pin_y
        $buffer setLocation $pin_x [expr {$pin_y - round(4.0 * $dbu)}]
        $buffer setPlacementStatus PLACED

        set position 0
        foreach inst $members {
            puts $report "$chain $clock $position [$inst getName]"
            incr position
        }
        utl::info FLW 934 "Scan chain $chain on $clock: [llength $members] flops"
    }
}
close $report
