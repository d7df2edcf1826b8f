# Gate netlists of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# Logic netlist
# Fill, decap and tap cells carry no signal, so they are left out of the
# netlist that timing and simulation read.
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEW_OUT)

# Supply netlist for LVS, with every cell
write_verilog -include_pwr_gnd $::env(VIEW_OUT_PG)
