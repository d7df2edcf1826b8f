# Clock tree completion and timing repair

set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/clock_gate_taps.tcl
source $::env(FLOW_DIR)/axi_clock_align.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/clock_rules.tcl

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

source $::env(FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement

# Setup only
# Hold is repaired after global routing, whose estimate is close enough to
# extraction for margins of a few ps. The placement estimate is not
# (specification, section Area).
repair_timing_helper -setup -max_buffer_percent 30

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
