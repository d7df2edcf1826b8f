# Clock trunk spacing against other nets

# The detailed router keeps a new wire only at the layer's own spacing from a
# fixed trunk. In run b-power-2 three nets that round b1 rerouted came to 18 nm
# of a trunk on M3, where the rule asks for 36. Such a net is routed again
# beside a blockage over that part of the trunk, widened by the rule's spacing
# less the layer's, so that the layer's spacing to the blockage gives the
# rule's to the trunk.
proc trunk_rule_spacing {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule clock_trunk]
    set spacing [dict create]
    if {$rule eq "NULL"} {
        return $spacing
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
            dict set spacing [$layer getName] [list [$layer_rule getSpacing] [$layer getSpacing]]
        }
    }
    return $spacing
}

proc wire_shapes {net layers} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {[dict exists $layers $layer]} {
                    set box [$shape getBox]
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set point [$path_shape cget -point]
            set x [$point x]
            set y [$point y]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [dict exists $layers [$layer getName]]} {
                    lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        }
    }
    return $shapes
}

proc box_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
    set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
    return [expr {hypot($dx, $dy)}]
}

# Pairs {trunk net, other net, layer, trunk box, other box} closer than the rule
proc trunk_close_shapes {net_names} {
    set block [ord::get_db_block]
    set spacing [trunk_rule_spacing]
    set bucket 1000
    set index [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
            continue
        }
        foreach shape [wire_shapes $net $spacing] {
            lassign $shape layer x1 y1 x2 y2
            set reach [lindex [dict get $spacing $layer] 0]
            for {set bx [expr {($x1 - $reach) / $bucket}]} {$bx <= ($x2 + $reach) / $bucket} {incr bx} {
                for {set by [expr {($y1 - $reach) / $bucket}]} {$by <= ($y2 + $reach) / $bucket} {incr by} {
                    dict lappend index "$layer $bx $by" [list [$net getName] $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set pairs {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        foreach shape [wire_shapes $net $spacing] {
            lassign $shape layer x1 y1 x2 y2
            set other [list $x1 $y1 $x2 $y2]
            set seen [dict create]
            for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
                for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                    if {![dict exists $index "$layer $bx $by"]} {
                        continue
                    }
                    foreach trunk [dict get $index "$layer $bx $by"] {
                        if {[dict exists $seen $trunk]} {
                            continue
                        }
                        dict set seen $trunk 1
                        set trunk_box [lrange $trunk 1 4]
                        if {[box_gap $trunk_box $other] < [lindex [dict get $spacing $layer] 0]} {
                            lappend pairs [list [lindex $trunk 0] $name $layer $trunk_box $other]
                        }
                    }
                }
            }
        }
    }
    return $pairs
}

# The router reads blockages only when it first reads the design in a
# session, so this must run before any other detailed route of the session.
proc clear_trunk_spacing {pairs route_command} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set spacing [trunk_rule_spacing]
    set blockages {}
    set nets [dict create]
    foreach pair $pairs {
        lassign $pair trunk_name net_name layer_name trunk_box other_box
        puts "    $net_name beside $trunk_name on $layer_name"
        dict set nets $net_name 1
        lassign [dict get $spacing $layer_name] rule_spacing layer_spacing
        lassign $trunk_box tx1 ty1 tx2 ty2
        lassign $other_box ox1 oy1 ox2 oy2
        set reach 1000
        set width [expr {$rule_spacing - $layer_spacing}]
        set x1 [expr {max($tx1, $ox1 - $reach) - $width}]
        set y1 [expr {max($ty1, $oy1 - $reach) - $width}]
        set x2 [expr {min($tx2, $ox2 + $reach) + $width}]
        set y2 [expr {min($ty2, $oy2 + $reach) + $width}]
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2]
    }
    global_route -start_incremental
    foreach net_name [dict keys $nets] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    uplevel #0 $route_command
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    return [dict keys $nets]
}
