# Constraints of one mode as the tool reads them on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# The port budgets name the register nearest the mean clock arrival, which
# is chosen here at the slow corner with extracted wires.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_OUT)
