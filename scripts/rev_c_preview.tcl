# Revision C preview: a routed database at revision C's clock, on sign-off's
# parasitics, at the slow, typical and fast corners

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

set ::clock_tree_built 1
set ::env(XBAR_REV) $::env(TIMING_REV)
read_sdc $::env(XBAR_ROOT)/constraints/xbar_func.sdc
set_propagated_clock [all_clocks]
foreach {corner spef} [list slow $::env(SPEF_SLOW) typical $::env(SPEF_TYPICAL) fast $::env(SPEF_FAST)] {
    read_spef -corner $corner $spef
}

# The report is gathered in a string, because report_checks is captured
# path by path and captures do not nest.
set report ""
proc say {text} {
    append ::report $text \n
}

source $::env(XBAR_ROOT)/scripts/endpoint_slack.tcl

proc paths_below {corner kind slack} {
    return [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $slack -sort_by_slack]
}

# Failing endpoints by unit, by start and end unit, and those within 50 ps
proc endpoint_summary {corner kind} {
    set near [paths_below $corner $kind 50.0]
    set failing {}
    set total 0.0
    set units [dict create]
    set pairs [dict create]
    foreach path $near {
        set slack [get_property $path slack]
        if {$slack >= 0} {
            continue
        }
        lappend failing $path
        set total [expr {$total + $slack}]
        set start [unit_of [get_full_name [get_property $path startpoint]]]
        set end [unit_of [get_full_name [get_property $path endpoint]]]
        dict incr units $end
        dict incr pairs "$start -> $end"
    }
    set worst [expr {[llength $near] > 0 ? [format %.1f [get_property [lindex $near 0] slack]] : "none"}]
    say [format "%s %s: WNS %s ps, TNS %.1f ps, failing endpoints %d, endpoints below +50 ps %d" \
              $corner $kind $worst $total [llength $failing] [llength $near]]
    if {[llength $failing] > 0} {
        say "  failing endpoints by unit:"
        foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
            say [format "    %5d  %s" $count $unit]
        }
        say "  failing endpoints by start and end unit:"
        foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
            say [format "    %5d  %s" $count $pair]
        }
    }
    return $failing
}

# One path, cell by cell
# Each driver gives its cell, threshold voltage, drive, delay, slew, fanout,
# load and the wire delay to the next pin of the path, from report_checks.
proc path_cells {end_pin} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -to $end_pin \
        -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
    set text [sta::redirect_string_end]
    say $text
    set rows {}
    set driver ""
    set after_data 0
    set section launch
    set edge ""
    set launch ""
    set capture ""
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set section capture
            continue
        }
        # Clock arrival at the capturing register: its clock pin's time less
        # the clock edge
        if {$section eq "capture"} {
            if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \(rise edge\)} $line match delay time]} {
                set edge $time
            } elseif {$edge ne "" && [regexp {([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line match time pin master]} {
                set capture [expr {$time - $edge}]
            } elseif {[regexp {data required time} $line]} {
                break
            }
            continue
        }
        # An output pin's line also gives its net's fanout and load.
        if {![regexp {^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
                  $line match fanout cap slew delay time pin master]} {
            continue
        }
        # The launch register's clock pin starts the data path. A clock
        # gate's clock pin on the way there does not.
        if {![string match ICG* $master] && [regexp {/(CLK|clk)$} $pin]} {
            set launch $time
            set after_data 1
            set rows {}
            set driver ""
            continue
        }
        if {!$after_data} {
            continue
        }
        if {$driver ne "" && [dict get $driver pin] ne $pin} {
            dict set driver wire $delay
            lappend rows $driver
            set driver ""
        }
        if {[get_property [get_pins $pin] direction] eq "output"} {
            set vt [expr {[string match *_SL $master] ? "SLVT" : [string match *_L $master] ? "LVT" : [string match *_R $master] ? "RVT" : "-"}]
            regexp {x([0-9a-z]+)_ASAP7} $master match size
            if {![info exists size]} {
                set size -
            }
            lassign [net_facts $pin] spread scan
            set driver [dict create pin $pin master $master vt $vt size $size delay $delay slew $slew \
                            fanout $fanout cap $cap wire 0.0 spread $spread scan $scan]
            unset -nocomplain size
        }
    }
    if {$driver ne ""} {
        lappend rows $driver
    }
    return [list $launch $capture $rows]
}

# Spread of a driver's net (half the perimeter around its pins), and whether
# it also carries a scan link
proc net_facts {pin_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set boxes {}
    set scan no
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin]]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set scan yes
        }
    }
    set xs [lsort -integer [lmap box $boxes {lindex $box 0}]]
    set ys [lsort -integer [lmap box $boxes {lindex $box 1}]]
    set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
                          / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [format %.1f $spread] $scan]
}

say "Revision $::env(TIMING_REV) constraints on $::env(REPORT_ODB)"
say "Parasitics: slow $::env(SPEF_SLOW), typical $::env(SPEF_TYPICAL), fast $::env(SPEF_FAST)"
foreach corner {slow typical fast} {
    say [format "\n%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
              [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
              [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner {slow typical fast} {
    say ""
    endpoint_summary $corner max
    endpoint_summary $corner min
}

# Scan links on the registers that start paths below +50 ps
# A link from the same output as the register's logic loads its paths. Its
# length is from the output pin to the next flop's scan input.
set starts [dict create]
foreach path [paths_below slow max 50.0] {
    dict lappend starts [get_full_name [get_property $path startpoint]] [get_property $path slack]
}
say "\nRegisters starting setup paths below +50 ps at the slow corner: [dict size $starts]"
set direct 0
foreach {start slacks} $starts {
    set pin [get_pins -quiet $start]
    if {$pin eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set link "no scan input on its outputs"
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                set from [$output getBBox]
                set to [$load getBBox]
                set length [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / 1000.0}]
                set link [format "scan link %.1f um to %s" $length [[$load getInst] getName]]
                incr direct
            }
        }
    }
    say [format "  %-56s %3d endpoints, worst %6.1f ps, %s" $start [llength $slacks] \
             [tcl::mathfunc::min {*}$slacks] $link]
}
say "Registers whose own output carries the scan link: $direct"

# Ten worst setup paths at the slow corner
# Names and slacks are taken first, because each report_checks below starts a
# search that frees the path ends found before it.
set worst {}
foreach path [lrange [paths_below slow max 1e9] 0 9] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
}
set index 0
foreach item $worst {
    lassign $item slack start end
    incr index
    say [format "\n== Path %d: slack %.1f ps, %s -> %s" $index $slack $start $end]
    lassign [path_cells $end] launch capture rows
    say [format "   clock arrival at launch %.1f ps, at capture %.1f ps, difference %.1f ps" \
              $launch $capture [expr {$capture - $launch}]]
    set cells 0
    set slvt 0
    set cell_delay 0.0
    set wire_delay 0.0
    say [format "   %-60s %-26s %-5s %5s %6s %6s %4s %6s %6s %7s %4s" pin cell vt size delay slew fo load wire \
             spread scan]
    foreach row $rows {
        dict with row {
            say [format "   %-60s %-26s %-5s %5s %6s %6s %4s %6s %6s %7s %4s" $pin $master $vt $size $delay \
                      $slew $fanout $cap $wire $spread $scan]
            incr cells
            if {$vt eq "SLVT"} {
                incr slvt
            }
            set cell_delay [expr {$cell_delay + $delay}]
            set wire_delay [expr {$wire_delay + $wire}]
        }
    }
    say [format "   summary: %d cells (%d SLVT), cell delay %.1f ps, wire delay %.1f ps" \
              $cells $slvt $cell_delay $wire_delay]
}
set stream [open $::env(REPORT_FILE) w]
puts -nonewline $stream $report
close $stream
puts "Report written to $::env(REPORT_FILE)"
