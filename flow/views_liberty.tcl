# Timing model of the block at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Functional mode without port drivers and loads
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model leaves out the derates and uncertainty of the constraints, so
# the chip applies its own to the block's arcs.
write_timing_model -library_name xbar_$::env(VIEW_CORNER) -cell_name xbar $::env(VIEW_LIB)
