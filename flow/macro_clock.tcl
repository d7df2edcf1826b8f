# Macro clock pins onto the register tree

set block [ord::get_db_block]

# Whether a net is reached from the clk port through buffers and inverters
# only, so that a macro hung on it sees the ungated clock
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Leaf nets of the clk tree, by the flops they clock
set leaf_flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [clock_root $net] eq "clk"} {
        lappend leaf_flops [list [$inst getLocation] $net]
    }
}
puts "Flops on ungated clk leaves: [llength $leaf_flops]"

# Each macro gets a clock buffer at its pin edge, fed from the net above the
# leaf of its nearest flop on the ungated tree. Hung on the leaf directly, the
# two pins of a VC buffer macro (25 fF each) and the wire to them gave the
# leaf's far flops a clock slew of 150 ps at the slow corner.
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]

# A VC buffer's two clock pins take 50 fF and a retry buffer's one 25 fF. A
# BUFx4 took about 52 ps at the fast corner to drive the two, against 29 ps
# for a leaf buffer with its registers, so the sizes follow the load.
set buffer_masters [dict create 1 [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] \
                        2 [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]]
set index 0
dict for {name iterms} $macro_pins {
    set macro [[lindex $iterms 0] getInst]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach flop $leaf_flops {
        lassign $flop location net
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq ""} {
        error "no clk leaf found for $name"
    }

    # One level above the leaf
    # The macro's buffer then takes the place of the leaf buffer, so the macro
    # is clocked with its registers and not one buffer after them. That buffer
    # cost every macro input about 15 ps more hold at the fast corner.
    set feed ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$feed eq "" || $feed eq "NULL"} {
        error "the clk leaf [$best getName] of $name has no buffer above it"
    }

    # Buffer just outside the pin edge, legalized with the repair cells
    set box [$macro getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - round(3.0 * $dbu)}]
    } else {
        set buffer_x [expr {[$box xMax] + round(1.0 * $dbu)}]
    }
    set buffer [odb::dbInst_create $block [dict get $buffer_masters [llength $iterms]] macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    foreach iterm $iterms {
        $iterm connect $macro_net
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins on %s, above %s, through %s, nearest flop %.1f um away" $name \
        [llength $iterms] [$feed getName] [$best getName] [$buffer getName] [expr {$best_distance / 1000.0}]]
    incr index
}
