# Trunk spacing after a revision's ECO rounds

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_wires.tcl
source $::env(FLOW_DIR)/trunk_spacing.tcl
set block [ord::get_db_block]

# Nets beside a trunk
set names {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend names [$net getName]
    }
}
set pairs [trunk_close_shapes $names]
puts "Shapes of other nets closer to a trunk than its rule: [llength $pairs]"

# Reroute beside blockages
# Clock wires are held as routed, as in the rounds.
if {[llength $pairs] > 0} {
    freeze_clock_wires
    remove_fillers
    set rerouted [clear_trunk_spacing $pairs {
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_trunk_drc.rpt \
            -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    }]
    release_clock_wires
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set left [trunk_close_shapes $rerouted]
    if {[llength $left] > 0} {
        error "Rerouted nets stay closer to a trunk than its rule: $left"
    }
    puts "Nets rerouted beside a trunk: [llength $rerouted]"
}

write_db $::env(RESULTS_DIR)/6_eco_trunk.odb

# Timing of the rerouted nets
# The extraction drops the router's patches from the wires in memory, so it
# comes after the database is written.
if {[llength $pairs] > 0} {
    set ::clock_tree_built 1
    set ::env(XBAR_REV) $::env(ECO_REV)
    read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco_trunk.spef
    read_spef -corner slow $::env(RESULTS_DIR)/6_eco_trunk.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_eco_trunk.spef
    foreach corner {slow fast} {
        puts [format "%s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
                  [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
}
