# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Side pins on M4 (0.048 um track pitch), top pins on M5 (0.048 um)
set track 0.048
set side_offset 0.012
set top_offset 0.012
set pin_depth 0.192

# Ports by name, expanded to bits in order, bit 0 first
proc port_bits {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            lappend found [list $base $bit $name]
        } else {
            lappend found [list $name -1 $name]
        }
    }
    set names {}
    foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
        lappend names [lindex $entry 2]
    }
    return $names
}

proc port_group {prefixes} {
    set names {}
    foreach prefix $prefixes {
        set bits [port_bits $prefix]
        if {![llength $bits]} {
            utl::error FLW 921 "No port matches $prefix"
        }
        lappend names {*}$bits
    }
    return $names
}

# Places names at the given pitch from start along one edge, which lies at
# edge_position on the other axis
proc place_row {names edge edge_position layer start pitch depth} {
    set position $start
    foreach name $names {
        if {$edge eq "north"} {
            set location [list $position $edge_position]
            set size [list 0.024 $depth]
        } else {
            set location [list $edge_position $position]
            set size [list $depth 0.024]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# West and east edges
# Each port's group fills its own quarter of the edge, port 0 at the south,
# with the pins spread evenly at a whole number of tracks.
set quarter [expr {($core_y1 - $core_y0) / 4}]
foreach side {west east} {
    foreach port {0 1 2 3} {
        if {$side eq "west"} {
            set names [port_group [list rx${port}_valid rx${port}_flit* rx${port}_credit_valid rx${port}_credit_vc*]]
        } else {
            set names [port_group [list tx${port}_valid tx${port}_flit* tx${port}_credit_valid tx${port}_credit_vc*]]
        }
        set count [llength $names]
        set pitch [expr {floor(0.9 * $quarter / $count / $track) * $track}]
        set span [expr {($count - 1) * $pitch}]
        set centre [expr {$core_y0 + ($port + 0.5) * $quarter}]
        set start [expr {$side_offset + round(($centre - $span / 2 - $side_offset) / $track) * $track}]
        set edge_position [expr {$side eq "west" ? $die_x0 : $die_x1}]
        place_row $names $side $edge_position M4 $start $pitch $pin_depth
    }
}

# North edge
# Scan inputs, the AXI4-Lite write channels, clocks and resets in the middle,
# the read channels, then scan enable and outputs, at ten tracks each.
set north [port_group {scan_in* axi_aw* axi_w* axi_b* clk rst_n axi_clk axi_rst_n axi_ar* axi_rready axi_rvalid axi_rdata* axi_rresp* scan_en scan_out*}]
set pitch [expr {10 * $track}]
set span [expr {([llength $north] - 1) * $pitch}]
set centre [expr {($die_x0 + $die_x1) / 2}]
set start [expr {$top_offset + round(($centre - $span / 2 - $top_offset) / $track) * $track}]
place_row $north north $die_y1 M5 $start $pitch $pin_depth

# Every port must now have a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        utl::error FLW 922 "Port [$bterm getName] has no pin"
    }
}
