# Steps that the repair stage and revision B's rounds share

# Clock network frozen
# Clock nets, and every cell with a pin on one, stay out of the repair, so that
# no flop, clock gate or clock buffer changes and no clock net needs routing
# again. Hold repair can't buffer a load on a marked cell (RSZ-3009), so the
# caller releases the cells before it and only the clock nets stay marked. No
# mark is left in the database. Sets ::clock_nets, ::frozen_nets and
# ::frozen_cells.
proc freeze_clock_network {} {
    set ::clock_nets [dict create]
    set ::frozen_nets {}
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        dict set ::clock_nets [$net getName] 1
        if {![$net isDoNotTouch]} {
            lappend ::frozen_nets $net
        }
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isDoNotTouch]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    set ::frozen_cells [lsort -unique $cells]
    foreach object [concat $::frozen_nets $::frozen_cells] {
        $object setDoNotTouch 1
    }
    puts "Clock nets frozen: [dict size $::clock_nets], cells on them: [llength $::frozen_cells]"
}

proc release_clock_cells {} {
    foreach inst $::frozen_cells {
        $inst setDoNotTouch 0
    }
}

proc release_clock_nets {} {
    foreach net $::frozen_nets {
        $net setDoNotTouch 0
    }
}

# A cell's signal pins and their nets
proc pin_nets {inst} {
    set pairs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pairs [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pairs
}

# Nets whose pins changed or moved
# Every net of an added, resized or moved cell counts, before and after the
# change, and every net that a removed cell was on, where it still exists. A
# rewired cell adds only the nets that its changed pins left or joined, so that
# a flop behind a new hold buffer keeps its clock net. A cell swapped to its
# other Vt keeps its pins and wires. In 'before' each cell has its pin nets as
# the third field.
proc nets_to_reroute {before added resized moved removed rewired} {
    set block [ord::get_db_block]
    set reroute [dict create]
    foreach name [concat $added $resized $moved] {
        foreach {pin net_name} [pin_nets [$block findInst $name]] {
            dict set reroute $net_name 1
        }
    }
    foreach name [concat $resized $moved $removed] {
        foreach {pin net_name} [lindex [dict get $before $name] 2] {
            if {[$block findNet $net_name] ne "NULL"} {
                dict set reroute $net_name 1
            }
        }
    }
    foreach name $rewired {
        set old_pins [lindex [dict get $before $name] 2]
        set new_pins [pin_nets [$block findInst $name]]
        foreach {pins other} [list $old_pins $new_pins $new_pins $old_pins] {
            foreach {pin net_name} $pins {
                if {(![dict exists $other $pin] || [dict get $other $pin] ne $net_name)
                    && [$block findNet $net_name] ne "NULL"} {
                    dict set reroute $net_name 1
                }
            }
        }
    }
    return $reroute
}

proc check_clock_nets {names} {
    set touched {}
    foreach name $names {
        if {[dict exists $::clock_nets $name]} {
            lappend touched $name
        }
    }
    if {[llength $touched] > 0} {
        error "The change would reroute clock nets, which must stay as routed: $touched"
    }
}

proc remove_wires {names} {
    set block [ord::get_db_block]
    foreach net_name $names {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The net of a pin as the router prints it, instance/terminal with the
# database's escapes, or PIN/port
proc pin_net {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    if {$slash < 0 || [string match PIN/* $pin_name]} {
        set bterm [$block findBTerm [string range $pin_name [expr {$slash + 1}] end]]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Detailed route of the changed nets
# A pin that the router finds no access to stops it (DRT-1231), also on nets
# that the change did not touch. Those nets' wires are removed as well and the
# route is started again. Returns the nets routed, with those added here.
proc route_changed_nets {reroute args} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return $reroute
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$attempt > 3 || [llength $pins] == 0} {
            error "Detailed route failed: $message"
        }
        set nets {}
        foreach {match pin} $pins {
            set net [pin_net $pin]
            if {$net eq "NULL"} {
                error "Detailed route failed on pin $pin, which has no net"
            }
            lappend nets [$net getName]
        }
        set nets [lsort -unique $nets]
        check_clock_nets $nets
        remove_wires $nets
        foreach net_name $nets {
            dict set reroute $net_name 1
        }
        puts "Pins without access point on nets $nets, whose wires are removed too"
    }
}
