# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
# One set of RC rules serves both corners, and each corner reads the SPEF by
# itself. Read once, the fast corner's hold comes out several ps off.
proc extract_both_corners {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

extract_both_corners 5_4_eco_before
puts "Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Fill comes out to make room, and the router then takes only the nets
# whose pins the repair moved or added.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Cells as routed, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Output ports driven straight by a flop
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set port_net [odb::dbNet_create $block port_net_$name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x [expr {$y - round(4.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "Port buffer on [$bterm getName]"
}

repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 2 -skip_buffer_removal
repair_timing -hold -hold_margin 2 -allow_setup_violations

# Only new and resized cells move, so that every other wire stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the repair added or changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "Cells added or changed: $changed"
global_route -end_incremental

# Detailed route again, only after a change
# Read back from the routed database, the old wires gave the detailed router
# over a million violations in its first pass, even with guides kept only on
# the changed nets (runs eco-1 and eco-2). So every signal wire is removed and
# the block is routed again from the incremental global route's guides.
if {$changed > 0} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "Signal wires removed: $removed"
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
        -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction below, which rewrites every
# wire in its ordered form. The GDS of run clean-a1, made from an extracted
# database, missed 12 pieces of wire, and the extraction is the one step here
# that rewrites wires. Without a change the routed database goes on as the
# route stage left it.
if {$changed > 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_both_corners 5_4_eco_after
puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
