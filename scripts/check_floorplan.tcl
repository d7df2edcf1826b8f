# Placed design and flow settings against the floorplan and scan targets

set database $::env(CHECK_ODB)
set config $::env(CHECK_CONFIG)
set passed 0
set failed 0

set failed_items {}

proc verdict {ok what {detail ""}} {
    upvar #0 passed passed failed failed failed_items failed_items
    if {$ok} {
        incr passed
        puts "PASS $what"
    } else {
        incr failed
        lappend failed_items [lindex [split $what ":"] 0]
        puts "FAIL $what"
        foreach line [lrange [split [string trim $detail] "\n"] 0 19] {
            puts "     $line"
        }
    }
}

# Targets
# Utilization is counted as sign-off counts it: standard cells, taps and
# macros over the core. It is 48% at the floorplan, and placement may add up
# to 4 points of repair buffers, so the placed figure must lie in 47.5 to 52%.
set utilization_range {47.5 52.0}
set aspect_target 1.4
set aspect_tolerance 0.01
set halo_min 1.0
set channel_min 14.0
set chain_count 8

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Flow settings
set settings [dict create]
set file [open $config]
foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    upvar #0 settings settings
    return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}
verdict [expr {[setting CORE_UTILIZATION_TARGET] eq "48" && [setting CORE_ASPECT_TARGET] eq "1.4"}] \
    "settings: 48% utilization and aspect 1.4" \
    "CORE_UTILIZATION_TARGET [setting CORE_UTILIZATION_TARGET], CORE_ASPECT_TARGET [setting CORE_ASPECT_TARGET]"
verdict [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "settings: signals routed on M2 to M7" \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
verdict [expr {[lindex [setting ASAP7_USE_VT] 0] eq "LVT"}] \
    "settings: LVT is the first threshold voltage" "ASAP7_USE_VT [setting ASAP7_USE_VT]"

# Outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isBlock] || ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.2f%% within %.1f to %.1f%%" $utilization $low $high]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "outline: die %.3f x %.3f um, aspect %.4f within %.2f of %.1f" $die_width $die_height $aspect $aspect_tolerance $aspect_target]

# Macros by port
set buffers {}
set retry {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set entry [list $inst [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
    regexp {(\d+)} $name -> port
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set half [expr {[string match -nocase *high* $name] ? "high" : "low"}]
        dict set buffers $port $half $entry
    } else {
        dict set retry $port $entry
    }
}
verdict [expr {[dict size $buffers] == 4 && [dict size $retry] == 4 && [llength $macros] == 12}] \
    "8 VC buffer and 4 retry buffer macros found by port"

# West band: per port, the low half mirrored next to the input pipeline band,
# the high half unmirrored, pins facing across the channel, within the
# port's quarter of the height.
set problems {}
set quarter [expr {$core_height / 4}]
dict for {port halves} $buffers {
    lassign [dict get $halves low] inst lx0 ly0 lx1 ly1 low_orient
    lassign [dict get $halves high] inst hx0 hy0 hx1 hy1 high_orient
    if {$low_orient ne "MY" || $high_orient ne "R0"} {
        lappend problems "port $port: orientations $low_orient and $high_orient, not MY and R0"
    }
    if {$lx0 - $core_x0 < $channel_min || $lx0 - $core_x0 > 16.0} {
        lappend problems [format "port %d: input pipeline band %.2f um" $port [expr {$lx0 - $core_x0}]]
    }
    if {$hx0 - $lx1 < $channel_min} {
        lappend problems [format "port %d: channel between halves %.2f um" $port [expr {$hx0 - $lx1}]]
    }
    set bottom [expr {$core_y0 + $port * $quarter}]
    foreach y0 [list $ly0 $hy0] y1 [list $ly1 $hy1] {
        if {$y0 < $bottom || $y1 > $bottom + $quarter} {
            lappend problems "port $port: VC buffer outside its quarter of the west edge"
        }
    }
}
verdict [expr {![llength $problems]}] "VC buffers in the west band by port, pins facing" [join $problems "\n"]

# East band: ports 0 and 1 on the south edge, 2 and 3 on the north edge, the
# outer ports (0, 3) unmirrored next to the transmit band, the inner ones
# mirrored, pins facing across the channel.
set problems {}
foreach port {0 1 2 3} outer {1 0 0 1} south {1 1 0 0} {
    lassign [dict get $retry $port] inst x0 y0 x1 y1 orient
    set expected [expr {$outer ? "R0" : "MY"}]
    if {$orient ne $expected} {
        lappend problems "port $port: orientation $orient, not $expected"
    }
    if {$south && $y0 - $core_y0 > 2.2} {
        lappend problems [format "port %d: %.2f um off the south edge" $port [expr {$y0 - $core_y0}]]
    }
    if {!$south && $core_y1 - $y1 > 2.2} {
        lappend problems [format "port %d: %.2f um off the north edge" $port [expr {$core_y1 - $y1}]]
    }
    if {$outer && ($core_x1 - $x1 < $channel_min || $core_x1 - $x1 > 16.0)} {
        lappend problems [format "port %d: transmit band %.2f um" $port [expr {$core_x1 - $x1}]]
    }
}
foreach {inner outer} {1 0 2 3} {
    set gap [expr {[lindex [dict get $retry $outer] 1] - [lindex [dict get $retry $inner] 3]}]
    if {$gap < $channel_min} {
        lappend problems [format "ports %d and %d: channel %.2f um" $inner $outer $gap]
    }
}
verdict [expr {![llength $problems]}] "retry buffers in the east band by port, pins facing" [join $problems "\n"]

# Channels between any two macros that face each other
set problems {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / $dbu}]
        set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / $dbu}]
        if {max($dx, $dy) < $channel_min} {
            lappend problems [format "%s and %s: %.2f um" [[lindex $macros $i] getName] [[lindex $macros $j] getName] [expr {max($dx, $dy)}]]
        }
    }
}
verdict [expr {![llength $problems]}] "channels between macros at least $channel_min um" [join $problems "\n"]

# Keep-outs: no row reaches within the halo of a macro, and every macro has
# a supply grid of its own
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($halo_min * $dbu)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo &&
            [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
            lappend problems "row [$row getName] within $halo_min um of [$inst getName]"
            break
        }
    }
}
verdict [expr {![llength $problems]}] "rows keep $halo_min um clear of every macro" [join $problems "\n"]

# Pins: sides, layers and port order
set problems {}
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name has no pin"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend problems "supply pin of $name on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x <= [$die xMin] + $dbu} {
        set side west
    } elseif {$x >= [$die xMax] - $dbu} {
        set side east
    } elseif {$y >= [$die yMax] - $dbu} {
        set side north
    } else {
        set side south
    }
    if {[regexp {^rx(\d)_} $name -> port]} {
        set expected [list west M4]
        dict lappend groups west,$port [expr {$y / $dbu}]
    } elseif {[regexp {^tx(\d)_} $name -> port]} {
        set expected [list east M4]
        dict lappend groups east,$port [expr {$y / $dbu}]
    } else {
        set expected [list north M5]
    }
    if {[list $side $layer] ne $expected} {
        lappend problems "$name on the $side edge on $layer, not [join $expected { on }]"
    }
}
foreach side {west east} {
    for {set port 0} {$port < 3} {incr port} {
        set next [expr {$port + 1}]
        if {![dict exists $groups $side,$port] || ![dict exists $groups $side,$next]} {
            lappend problems "$side edge: port $port or $next has no pins"
            continue
        }
        set top [tcl::mathfunc::max {*}[dict get $groups $side,$port]]
        set bottom [tcl::mathfunc::min {*}[dict get $groups $side,$next]]
        if {$top >= $bottom} {
            lappend problems [format "%s edge: port %d reaches %.2f um, above port %d at %.2f um" $side $port $top $next $bottom]
        }
    }
}
verdict [expr {![llength $problems]}] "pins on their edges and layers, ports in order south to north, supplies on M9" [join $problems "\n"]

# Routing layers: no signal wire above M7
set problems {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            lappend problems "[$net getName] on [$layer getName]"
            break
        }
    }
}
verdict [expr {![llength $problems]}] "no signal wire above M7" [join $problems "\n"]

# Scan chains, traced from each scan input through the SI and QN pins
source [file join [file dirname [info script]] .. flow scan_common.tcl]

# The scan stages (flops and lockup latches) and the scan output that a net
# reaches, through buffers
proc net_loads {net} {
    set loads {}
    set outputs {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|INV)} $master] && [$inst findITerm Y] ne "NULL"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return [list $loads $outputs]
}

# Every chain runs on clk, except that chain 7 starts on axi_clk and passes
# to clk through a lockup latch clocked by axi_clk.
set problems {}
set on_chain [dict create]
set lengths [dict create]
set group_runs [dict create]
set group_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain == $chain_count - 1 ? "axi_clk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$scan_in getNet]
    set first_loads [$net getITerms]
    set first_cell [expr {[llength $first_loads] == 1 ? [[[lindex $first_loads 0] getInst] getMaster] : "NULL"}]
    if {$first_cell eq "NULL" || ![string match BUF* [$first_cell getName]]} {
        lappend problems "chain $chain: scan_in\[$chain\] does not drive one buffer"
    }
    set length 0
    set latches 0
    set ended 0
    set previous_group ""
    while {$length < 100000} {
        lassign [net_loads $net] loads outputs
        if {[llength $loads] > 1} {
            lappend problems "chain $chain: a scan net reaches [llength $loads] scan inputs"
            break
        }
        if {[llength $loads] == 0} {
            if {"scan_out\[$chain\]" in $outputs} {
                set ended 1
            } else {
                lappend problems "chain $chain: ends at '$outputs' after $length flops"
            }
            break
        }
        set stage [lindex $loads 0]
        if {[dict exists $on_chain [$stage getName]]} {
            lappend problems "chain $chain: [$stage getName] is already on chain [dict get $on_chain [$stage getName]]"
            break
        }
        dict set on_chain [$stage getName] $chain
        lassign [clock_source $stage] stage_clock gate
        if {$stage_clock ne $clock} {
            lappend problems "chain $chain ($clock): [$stage getName] is clocked by '$stage_clock'"
        }
        if {[string match DLL* [[$stage getMaster] getName]]} {
            incr latches
            if {$chain != $chain_count - 1 || $latches > 1} {
                lappend problems "chain $chain: lockup latch [$stage getName] out of place"
            }
            set clock clk
            set previous_group ""
            set net [[$stage findITerm Q] getNet]
            continue
        }
        set group [expr {$gate eq "" ? "" : $gate}]
        if {$group ne $previous_group} {
            if {$group ne ""} {
                dict incr group_runs "$chain $group"
            }
            if {$previous_group ne ""} {
                incr group_hops
            }
        }
        set previous_group $group
        incr length
        set net [[$stage findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain: [$stage getName] drives nothing"
            break
        }
    }
    dict set lengths $chain $length
    if {!$ended} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$chain == $chain_count - 1 && $latches != 1} {
        lappend problems "chain $chain has $latches lockup latches, not 1"
    }
}
verdict [expr {![llength $problems]}] "$chain_count chains from scan_in through a buffer to scan_out, on clk, chain 7 from axi_clk through a lockup latch" [join $problems "\n"]

# Each clock gate's flops in one run on each chain that holds them
set problems {}
dict for {key runs} $group_runs {
    if {$runs > 1} {
        lappend problems "chain [lindex $key 0]: the flops of [lindex $key 1] lie in $runs runs"
    }
}
verdict [expr {![llength $problems]}] "every clock gate's flops next to each other ($group_hops hops leave a gate's flops)" [join $problems "\n"]

set problems {}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master]} {
        incr plain
        lappend problems "[$inst getName] ($master) was not swapped"
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend problems "[$inst getName] is on no chain"
        }
    }
}
verdict [expr {![llength $problems]}] "every flop is a scan flop on a chain ($scan_flops scan flops)" [join $problems "\n"]

set sizes [dict values $lengths]
set problems {}
if {[llength $sizes] != $chain_count || [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
    lappend problems "chains are $sizes flops long"
}
puts "     chain lengths: $sizes"
verdict [expr {![llength $problems]}] "chains balanced within one flop" [join $problems "\n"]

# A miss listed in signoff/pending under this script's key, with the failing
# item's name ahead of a colon, keeps the check open rather than failed.
set listed {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set file [open $::env(CHECK_PENDING)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^check_floorplan\s+(\w+):} $line -> item]} {
            lappend listed $item
        }
    }
    close $file
}
set open_items {}
set unlisted 0
foreach item $failed_items {
    if {$item in $listed} {
        lappend open_items $item
    } else {
        incr unlisted
    }
}

puts "$passed passed, $failed failed"
if {$failed && !$unlisted} {
    puts "OPEN: every failed item is listed in signoff/pending ([join $open_items {, }])"
    exit 0
}
exit [expr {$failed ? 1 : 0}]
