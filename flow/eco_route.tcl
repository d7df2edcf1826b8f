# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set start [clock seconds]

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]

proc report_corner_slack {title} {
    puts $title
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s corner: worst setup slack %.2f ps, worst hold slack %.2f ps" $corner \
                  [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                  [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    report_tns
}

# Parasitics from the extraction session
# The extraction runs in a session of its own because it drops the router's
# patches from every wire it reads, and the detailed router below would then
# see a million violations in the old wires. Each corner reads the SPEF by
# itself. Read once, the fast corner's hold came out several ps off.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corner_slack "Before repair"

source $::env(FLOW_DIR)/eco_common.tcl
freeze_clock_network
set block [ord::get_db_block]

# Trunk spacing rule kept
# The rule covers M3 to M7 only (clock_rules.tcl). The tree builder's own rule
# also covered M1 and M2, where the router could not hold it at the pins once
# it read its wires back (run eco-4), and it had to be taken off here.
set trunk_rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr trunk_rule_nets
    }
}
puts "Nets with the trunk spacing rule: $trunk_rule_nets"

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Cells and connections as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# Repair
# Extraction here gives sign-off's slack. The hold margins are what revision
# B's rounds take from each kind of endpoint, by resizing and Vt swaps on the
# allocator's paths and by rerouting: up to 6.9 ps at data and enable inputs,
# 3.9 ps at macro inputs and 1.6 ps at scan inputs (specification, section
# Revision B).
source $::env(FLOW_DIR)/hold_repair.tcl
set setup_margin 5
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
release_clock_cells
set raised [set_hold_margins 2.0 7.0 4.0]
repair_timing -hold -hold_margin 2.0 -setup_margin $setup_margin
clear_hold_margins $raised

# Only new and resized cells move, so that every other wire stays valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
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

# Cells that the repair touched
# A cell whose pins moved to other nets (pin swapping) counts as rewired.
set added {}
set resized {}
set moved {}
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $before $name] master location pins
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {$location ne [$inst getLocation]} {
        lappend moved $name
    } elseif {$pins ne [pin_nets $inst]} {
        lappend rewired $name
    }
}
set removed {}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

foreach {title names} [list Added $added Resized $resized Moved $moved \
                           Rewired $rewired Removed $removed] {
    puts "$title cells: [llength $names]"
    foreach name $names {
        puts "    $name"
    }
}

set reroute [nets_to_reroute $before $added $resized $moved $removed $rewired]
check_clock_nets [dict keys $reroute]
remove_wires [dict keys $reroute]
puts "Nets to reroute: [dict size $reroute]"
foreach net_name [lsort [dict keys $reroute]] {
    puts "    $net_name"
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved]
                   + [llength $rewired] + [llength $removed]}]

global_route -end_incremental

if {$changed > 0} {
    set reroute [route_changed_nets $reroute -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1]
}
release_clock_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and SDC are written before any extraction below. Without a
# change the routed database goes on as the route stage left it.
if {$changed > 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts [format "Repair stage: %.1f min, cells changed %d, nets rerouted %d" \
          [expr {([clock seconds] - $start) / 60.0}] $changed [dict size $reroute]]

# Timing after the repair, from a fresh extraction of the written wires
if {$changed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
    read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_after.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_after.spef
    report_corner_slack "After repair"
}
