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

# Each pin joins the leaf net of its nearest flop
foreach entry $::macro_clock_pins {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] found x y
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
        error "no clk leaf found for [[$iterm getInst] getName]"
    }

    $iterm connect $best
    puts [format "%s/%s on %s, nearest flop %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

