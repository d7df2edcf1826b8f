# OpenROAD-flow-scripts settings for xbar on ASAP7

export DESIGN_NAME = xbar
export DESIGN_NICKNAME = xbar
export PLATFORM = asap7

XBAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XBAR_ROOT
export XBAR_REV ?= a
export FLOW_VARIANT ?= $(XBAR_REV)
export FLOW_DIR = $(XBAR_ROOT)/flow

# Sources
# The file list is the one in design.json, so that the flow, the testbench and
# sign-off read the same RTL. The SRAM models stay out: synthesis reads the
# macros' Liberty as black boxes.
DESIGN_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("$(XBAR_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(XBAR_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(FLOW_DIR)/xbar_flow.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner. Later stages time and repair the slow and
# fast corners together, and the macros' typical Liberty stands in at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages
# The first flavour gives the flops, clock buffers, ties and fill.
export ASAP7_USE_VT = LVT SLVT

# Synthesis
ifeq ($(XBAR_REV),b)
export ABC_CLOCK_PERIOD_IN_PS = 1176.4
else
export ABC_CLOCK_PERIOD_IN_PS = 1219.5
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
# The outline was sized in the floorplan hook from the synthesized area at RTL
# freeze (commit 29de329, 48% utilization, aspect 1.4) and is fixed here since.
export CORE_AREA = 2.160 2.160 150.552 210.060
export DIE_AREA = 0 0 152.712 212.220
export CORE_UTILIZATION_TARGET = 48
export CORE_ASPECT_TARGET = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Wire parasitics
# Every stage estimates wires with the platform's per-layer values (its
# setRC.tcl, which the flow's load script sources). The values fitted to
# extraction (scripts/fitted_rc.tcl, make rc-fit) are read only by the
# analyses: on revision A's final database they overstated the setup slack of
# endpoints under 100 ps by 15.5 ps on average, the platform's by -1.8 ps
# (run setup-corr).

# Repair margins
# Setup and slew on the routed and extracted block came out below the global
# route estimate by 19 ps at the slow corner and 3% (run signoff-a1), so the
# repairs before routing aim that far above the limits. On revision A's final
# database the estimate overstated the setup slack of endpoints under 100 ps by
# 24.5 ps at the 99th percentile (run setup-corr). Hold is repaired after
# global routing with margins by endpoint class (flow/post_grt.tcl).
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 10

# Clock tree
# The gates drive their groups, so the tree builder builds only the trees that
# reach the gates and the ungated registers (clock_gates.tcl). BUFx4 at the
# leaves and BUFx8 above, a BUFx12 root, no dummy loads, and the spacing rule
# of our own (clock_rules.tcl) instead of the builder's. The gates are placed
# as the builder's macro sinks, in clusters of up to 6 within 20 um.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L \
    -macro_clustering_size 6 -macro_clustering_max_diameter 20 \
    -dont_use_dummy_load -apply_ndr none

# Timing repair after the tree runs in our own hook, after the SDC is read
# again so that port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Global routing
# The stock repair after global routing is replaced by our own hook.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
