# Scan chain stitching by clock gate group

source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set chain_count 8

proc term_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock and by clock gate
# Each gate's flops stay together, at the group's centre, so that after the
# tree most hops join two flops of one gate. An ungated flop is a unit of its
# own.
set gated [dict create]
set units [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source $inst] clock gate
    lassign [centre $inst] x y
    if {![dict exists $units $clock]} {
        utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', which has no chain"
    } elseif {$gate ne ""} {
        dict lappend gated [list $clock $gate] [list $inst $x $y]
    } else {
        dict lappend units $clock [list [list $inst] $x $y]
    }
}
dict for {key members} $gated {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $members]
    dict lappend units [lindex $key 0] [list [serpentine $members] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set orders [dict create]
foreach clock {clk axi_clk} {
    set order {}
    foreach group [serpentine [dict get $units $clock]] {
        lappend order {*}$group
    }
    dict set orders $clock $order
}
set clk_order [dict get $orders clk]
set axi_order [dict get $orders axi_clk]

# Chains of equal length
# Chain 7 takes the axi_clk flops first, then a lockup latch and the last clk
# flops of the order. The latch is open while axi_clk is low, so it holds the
# last axi_clk flop's bit for half a period after each rising edge, whatever
# the skew between the two trees.
set total [expr {[llength $clk_order] + [llength $axi_order]}]
set members [dict create]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    if {$chain == $chain_count - 1} {
        set length [expr {$length - [llength $axi_order]}]
    }
    dict set members $chain [lrange $clk_order $first [expr {$first + $length - 1}]]
    incr first $length
}
if {$first != [llength $clk_order] || [llength $axi_order] == 0} {
    utl::error FLW 932 "[llength $clk_order] clk and [llength $axi_order] axi_clk scan flops do not fill $chain_count chains"
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "chain position clock instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stages [dict get $members $chain]
    if {$chain == $chain_count - 1} {
        set last_axi [lindex $axi_order end]
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$last_axi findITerm CLK] getNet]
        lassign [$last_axi getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        set stages [concat $axi_order [list $lockup] $stages]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 933 "Scan ports of chain $chain are missing"
    }

    # Chain input, through a buffer of its own at the pin
    # The flow's port buffers came before the chains, when the scan inputs
    # drove nothing, so without it a port could drive a flop's scan input.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    [$buffer findITerm Y] connect $net
    lassign [$scan_in getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x [expr {$pin_y - round(4.0 * $dbu)}]
    $buffer setPlacementStatus PLACED

    # Stage to stage
    set position 0
    foreach stage $stages {
        set is_lockup [string match DLL* [[$stage getMaster] getName]]
        [$stage findITerm [expr {$is_lockup ? "D" : "SI"}]] connect $net
        set output [$stage findITerm [expr {$is_lockup ? "Q" : "QN"}]]
        set net [term_net $output "scan_link_${chain}_$position"]
        set clock [lindex [clock_source $stage] 0]
        puts $report "$chain $position $clock [$stage getName]"
        incr position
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

    # Chain output, through a buffer of its own just inside the north edge
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [$scan_out getFirstPinLocation] found pin_x pin_y
    $buffer setLocation $pin_x [expr {$pin_y - round(4.0 * $dbu)}]
    $buffer setPlacementStatus PLACED

    utl::info FLW 934 "Scan chain $chain: $position stages"
}
close $report
