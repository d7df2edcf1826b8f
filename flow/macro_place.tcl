# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

# Macro origins go on a 2.16 um grid in y, where the site rows (0.27 um) and
# the M4 tracks (0.048 um) meet, so that every macro pin lies on a track. The
# x origin stays on the site grid.
set y_grid 2.16
set x_grid 0.054
set pipeline_band 14.0
set channel 15.0
set transmit_band 15.0
set min_channel 14.0

proc grid_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc grid_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Find the macros and the port that each one serves. The port is the first
# index in the instance path (gen_port[p] and the like).
set buffers {}
set retry {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeregfile_64x64 fakeram_256x128}} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> port] || $port > 3} {
        utl::error FLW 911 "No port index in macro path $name"
    }
    if {$master eq "fakeregfile_64x64"} {
        if {[string match -nocase *high* $name]} {
            set half high
        } elseif {[string match -nocase *low* $name]} {
            set half low
        } else {
            utl::error FLW 912 "VC buffer macro $name is neither the low nor the high half"
        }
        dict set buffers $port $half $inst
    } else {
        dict set retry $port $inst
    }
}
foreach port {0 1 2 3} {
    foreach half {low high} {
        if {![dict exists $buffers $port $half]} {
            utl::error FLW 913 "VC buffer macro of port $port, $half half, not found"
        }
    }
    if {![dict exists $retry $port]} {
        utl::error FLW 914 "Retry buffer macro of port $port not found"
    }
}

proc place {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 915 [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# West band
# Per input port, from south to north, the two VC buffer halves face each
# other across a channel, with the input pipeline between the first one and
# the pins. The low half is mirrored so that its pins face east.
set buffer_width 8.36
set buffer_height 28.0
set west_x [grid_up [expr {$core_x0 + $pipeline_band}] $x_grid]
set east_x [grid_up [expr {$west_x + $buffer_width + $channel}] $x_grid]
set west_band_end [expr {$east_x + $buffer_width}]
foreach port {0 1 2 3} {
    set centre [expr {$core_y0 + ($port + 0.5) * $core_height / 4}]
    set y [expr {round(($centre - $buffer_height / 2) / $y_grid) * $y_grid}]
    place [dict get $buffers $port low] $west_x $y MY
    place [dict get $buffers $port high] $east_x $y R0
}
set buffer_gap [expr {$core_height / 4 - $buffer_height - $y_grid}]

# East band
# Two columns of retry buffers with their pins facing across a channel, ports
# 0 and 1 on the south edge and ports 2 and 3 on the north edge, then the
# transmit output registers between the second column and the pins. The
# outer ports (0 and 3) take the column next to the pins.
set retry_width 16.72
set retry_height 84.0
set outer_x [grid_down [expr {$core_x1 - $transmit_band - $retry_width}] $x_grid]
set inner_x [grid_down [expr {$outer_x - $channel - $retry_width}] $x_grid]
set south_y [grid_up $core_y0 $y_grid]
set north_y [grid_down [expr {$core_y1 - $retry_height}] $y_grid]
place [dict get $retry 0] $outer_x $south_y R0
place [dict get $retry 1] $inner_x $south_y MY
place [dict get $retry 2] $inner_x $north_y MY
place [dict get $retry 3] $outer_x $north_y R0

# Channel check
set centre_width [expr {$inner_x - $west_band_end}]
set retry_gap [expr {$north_y - $south_y - $retry_height}]
foreach {what width} [list "between VC buffer ports" $buffer_gap \
        "between the retry buffer rows" $retry_gap "of the centre" $centre_width] {
    utl::info FLW 916 [format "Channel %s: %.2f um" $what $width]
    if {$width < $min_channel} {
        utl::error FLW 917 [format "Channel %s is %.2f um, under %.1f um" $what $width $min_channel]
    }
}
