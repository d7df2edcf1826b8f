# Procedures that the scan stitching steps and the placed-design check share

set ::column_width 6.0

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

# The clock port that reaches a flop's or latch's clock pin, and the first
# clock gate on the way, through any buffers or inverters
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $gate]
        }
        if {$kind ne "pin"} {
            return {}
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set iterm [$cell findITerm CLK]
            continue
        }
        set inputs {}
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

proc centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Entries {item x y} along columns from west to east, alternately up and down
proc serpentine {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry item x y
        set column [expr {int($x / $::column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    set items {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend items [lindex $entry 2]
    }
    return $items
}
