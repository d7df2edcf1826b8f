# Timing repair on the built clock tree

# The SDC is read again with the tree in place, so that port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
