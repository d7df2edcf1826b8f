# Timing repair on the global route estimate

source $::env(FLOW_DIR)/hold_repair.tcl

proc legalize_and_route {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew, capacitance and setup
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
legalize_and_route
repair_timing_helper -setup
legalize_and_route

# Hold by class
# The margins were set from the 99th percentile of how much the estimate with
# fitted layer values overstated hold slack against extraction on release
# 1.3's routed database, for each kind of endpoint. The flow's estimate uses
# the platform's values, whose 99th percentiles on revision A's final database
# were 4.5, 10.7 and 12.0 ps (specification, section Area). The endpoints
# beyond the margins are repaired on extracted parasitics in the repair stage.
unset_dont_use [get_lib_cells $::hold_cells]
set raised [set_hold_margins 5.0 8.0 10.0]
# Without a setup margin of its own, hold repair spends setup down to zero.
repair_timing -hold -hold_margin 5.0 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
resize_hold_buffers 5.0
clear_hold_margins $raised
legalize_and_route

report_worst_slack -max
report_worst_slack -min
