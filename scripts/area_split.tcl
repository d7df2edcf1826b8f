# Standard-cell area by role, and the hold buffers by the endpoints that they serve

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(SPLIT_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]

proc dict_value {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc area_of {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc role_of {name master} {
    set cell [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return ""
    }
    if {[string match ICG* $cell]} {
        return "clock gates"
    }
    if {[regexp {^(SDF|DFF)} $cell]} {
        return "registers"
    }
    if {[regexp {^(clkbuf_|clkload|delaybuf_|macro_clock_buffer_|axi_clk_delay_)} $name]
        || [regexp {\.u_icg_(leaf_\d+|tap)$} $name]} {
        return "tree buffers"
    }
    if {[string match hold* $name]} {
        return "hold buffers"
    }
    if {[regexp {^(input|output|port_buffer_|scan_in_buffer_|scan_out_buffer_)} $name]} {
        return "port buffers"
    }
    if {[regexp {^(place|rebuffer|wire|split|clone|max_length)\d} $name]} {
        return "repair buffers"
    }
    return "logic"
}

# Masters as synthesized, from the floorplan's database
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $::env(SPLIT_FLOORPLAN)
set first_master [dict create]
foreach inst [[[$first_db getChip] getBlock] getInsts] {
    dict set first_master [$inst getName] [[$inst getMaster] getName]
}

# Area by role
set role_count [dict create]
set role_area [dict create]
set upsized_count 0
set upsized_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set role [role_of [$inst getName] $master]
    if {$role eq ""} {
        continue
    }
    set area [area_of $master]
    dict incr role_count $role
    dict set role_area $role [expr {[dict_value $role_area $role 0.0] + $area}]
    set total_area [expr {$total_area + $area}]
    if {[dict exists $first_master [$inst getName]]} {
        set old [[ord::get_db] findMaster [dict get $first_master [$inst getName]]]
        set grown [expr {$area - [area_of $old]}]
        if {$grown > 1e-9} {
            incr upsized_count
            set upsized_area [expr {$upsized_area + $grown}]
        }
    }
}
puts "Standard-cell area by role (um2)"
foreach role {registers logic "hold buffers" "repair buffers" "port buffers" "tree buffers" "clock gates"} {
    puts [format "  %-16s %7d %9.1f" $role [dict_value $role_count $role 0] [dict_value $role_area $role 0.0]]
}
puts [format "  %-16s %7s %9.1f" total "" $total_area]
puts [format "  cells upsized by the repairs: %d, %.1f um2 more than synthesized (inside the roles above)" \
          $upsized_count $upsized_area]

# Clock group of a register
# The group is the clock gate above the register, or for an ungated register
# the tree buffer that drives its clock pin.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_group {inst} {
    set iterm [$inst findITerm CLK]
    set leaf ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} {
            break
        }
        if {$leaf eq ""} {
            set leaf [$driver getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return "gate [$driver getName]"
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            break
        }
    }
    return "branch $leaf"
}

# Hold buffers and what they serve
# A buffer's endpoints are found by walking forward through other hold
# buffers. A scan hop's launching register is found by walking back from the
# scan input through buffers.
proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

# Through other hold buffers and logic, at most 8 cells deep
proc endpoints_of {inst} {
    set found {}
    set seen [dict create]
    set todo [list [list $inst 0]]
    while {[llength $todo] > 0} {
        set todo [lassign $todo entry]
        lassign $entry current depth
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[is_endpoint $sink]} {
                    lappend found $iterm
                } elseif {$depth < 8 && ![dict exists $seen [$sink getName]]} {
                    dict set seen [$sink getName] 1
                    lappend todo [list $sink [expr {$depth + 1}]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found "port [$bterm getName]"
            }
        }
    }
    return $found
}

proc scan_launch {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return "port"
        }
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc endpoint_class {iterm} {
    if {[string match "port *" $iterm]} {
        return "other logic"
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^(wdata_in|wmask_in|wd_in)} $pin]} {
            return "macro data"
        }
        return "macro address and enable"
    }
    if {$pin eq "SI"} {
        set launch [scan_launch $iterm]
        if {$launch eq "port"} {
            return "scan hop between groups"
        }
        if {$launch ne "" && [clock_group $launch] eq [clock_group $inst]} {
            return "scan hop in one group"
        }
        return "scan hop between groups"
    }
    set name [$inst getName]
    if {[regexp {^u_regs\.} $name] && [regexp {^(SDF|DFF)} $cell]} {
        return "register file"
    }
    return "logic"
}

# Each buffer with its endpoints and their classes
proc plain_name {name} {
    string map {\\ ""} $name
}

set buffers {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set fields [list [$inst getName] [[$inst getMaster] getName] [area_of [$inst getMaster]]]
    foreach iterm [endpoints_of $inst] {
        if {[string match "port *" $iterm]} {
            lappend fields "[lindex $iterm 1]|port"
        } else {
            set pin "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            lappend fields "$pin|[endpoint_class $iterm]"
        }
    }
    lappend buffers [join $fields \t]
}
set stream [open $out_dir/hold_buffers.txt w]
puts $stream [join $buffers \n]
close $stream
puts "Hold buffers: [llength $buffers], with their endpoints in $out_dir/hold_buffers.txt"

# Hold slack of every endpoint at the fast corner
proc hold_slacks {} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 1.0e6] {
        set pin [get_property $end endpoint]
        dict set slacks [get_full_name $pin] [list [get_property $end slack] \
            [get_full_name [get_property $end startpoint]]]
    }
    return $slacks
}

proc write_slacks {file slacks} {
    set stream [open $file w]
    dict for {pin entry} $slacks {
        puts $stream "$pin\t[lindex $entry 0]\t[lindex $entry 1]"
    }
    close $stream
}

# The buffers are removed in a session of their own, because the global
# router's nets can't be merged once it has routed them.
if {$::env(SPLIT_STEP) eq "unrepaired"} {
    # Before hold repair, without margin
    set names {}
    foreach line $buffers {
        lappend names [lindex [split $line \t] 0]
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    estimate_parasitics -placement
    write_slacks $out_dir/hold_unrepaired.txt [hold_slacks]
    exit
}

# Extraction of the routed database
set spef $::env(SPLIT_SPEF)
read_spef -corner slow $spef
read_spef -corner fast $spef
set extracted [hold_slacks]
write_slacks $out_dir/hold_extracted.txt $extracted
if {$::env(SPLIT_STEP) eq "extracted"} {
    exit
}

# Flow's estimates on the same database, at placement and at global routing,
# with the platform's layer values and then with the calibrated ones
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_slacks $out_dir/hold_placement.txt [hold_slacks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
write_slacks $out_dir/hold_estimated.txt [hold_slacks]
if {[info exists ::env(SPLIT_RC)] && $::env(SPLIT_RC) ne ""} {
    source $::env(SPLIT_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    write_slacks $out_dir/hold_placement_calibrated.txt [hold_slacks]
    estimate_parasitics -global_routing
    write_slacks $out_dir/hold_estimated_calibrated.txt [hold_slacks]
}
