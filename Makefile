# Erriapus-XBAR build

SHELL := /bin/bash

# Tool locations of the machine image, for shells that do not set them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

XBAR_REV ?= a
NUM_CORES ?= 8
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# The platform list of barred cells is replaced whole here, because the
# platform overwrites DONT_USE_CELLS. DFFHQx4 is added since it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK_HOME = build/flow
RESULTS = $(WORK_HOME)/results/asap7/xbar/$(XBAR_REV)
REPORTS = $(WORK_HOME)/reports/asap7/xbar/$(XBAR_REV)
STAMPS = $(WORK_HOME)/stamps/$(XBAR_REV)
CHECKS = build/checks/$(XBAR_REV)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
    XBAR_REV=$(XBAR_REV) FLOW_VARIANT=$(XBAR_REV) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Stage inputs
RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = $(RTL) flow/config.mk flow/xbar_flow.sdc constraints/xbar_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/post_place.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/clock_gates.tcl flow/clock_gate_taps.tcl flow/axi_clock_align.tcl \
    flow/macro_clock.tcl flow/clock_rules.tcl flow/post_cts.tcl flow/scan_order.tcl
GRT_INPUTS = flow/post_grt.tcl flow/hold_repair.tcl
FINAL_INPUTS = flow/layer_rc.tcl

# A stage runs again when the content of its inputs, or the stamp of the stage
# before it, has changed. Dates are not used, because every checkout is laid
# anew. Arguments: stage, flow targets, inputs, stage before, result, and the
# settings that the flow targets pass on, where a change of them must count.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(if $(4),$(STAMPS)/$(4).hash) $(3); echo '$(XBAR_REV) $(DONT_USE_CELLS)$(if $(6), $(6))'; } | sha1sum | cut -c1-40 ); \
	if [ -f $(5) ] && [ -f $(STAMPS)/$(1).hash ] && [ "$$(cat $(STAMPS)/$(1).hash)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	    rm -f $(STAMPS)/$(1).hash && $(ORFS) $(2) && echo $$hash > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: all synth floorplan place cts grt route eco final gds signoff model bench
.PHONY: ci ci-signoff ci-flow check-flow check-floorplan early image clean-flow timing-rev-b timing-rev-c
.PHONY: area-split setup-corr rc-fit eco-b eco-c eco-start eco-round1 eco-round2 eco-round3 eco-trunk eco-revision
.PHONY: eco-error signoff-a signoff-b signoff-c odb-compare odb-compare-bad

all: place

# Flow stages
synth:
	$(call stage,synth,do-yosys-canonicalize do-yosys do-1_synth,$(SYNTH_INPUTS),,$(RESULTS)/1_synth.odb)

floorplan: synth
	$(call stage,floorplan,do-floorplan,$(FLOORPLAN_INPUTS),synth,$(RESULTS)/2_floorplan.odb)

place: floorplan
	$(call stage,place,do-place,$(PLACE_INPUTS),floorplan,$(RESULTS)/3_place.odb)

cts: place
	$(call stage,cts,do-cts,$(CTS_INPUTS),place,$(RESULTS)/4_cts.odb)

grt: cts
	$(call stage,grt,do-grt,$(GRT_INPUTS),cts,$(RESULTS)/5_1_grt.odb)

route: grt
	$(call stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,grt,$(RESULTS)/5_route.odb)

# Repair on the routed database
# It reads 5_3_fillcell.odb, which the route stage leaves as it was, and its
# result stands in for 5_route.odb, which the final stage reads. The first
# session only extracts and writes the SPEF, because the extraction drops the
# router's patches from the wires it reads. The second repairs and reroutes.
ECO_INPUTS = flow/eco_extract.tcl flow/eco_route.tcl flow/eco_common.tcl flow/hold_repair.tcl
ECO_SESSIONS = run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
    && $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco

eco: route
	$(call stage,eco,$(ECO_SESSIONS),$(ECO_INPUTS),route,$(RESULTS)/5_4_eco.odb)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

final: eco
	$(call stage,final,do-finish,$(FINAL_INPUTS),eco,$(RESULTS)/6_final.odb)

gds: final
	$(call stage,gds,do-gds,,final,$(RESULTS)/6_final.gds)

# Revisions B and C
# Timing ECO rounds on the previous revision's signed-off database: B on A's,
# with XBAR_REV=b, and C on B's, with XBAR_REV=c. A session of its own extracts
# the start database. Each round then reads the parasitics that the session
# before it extracted, and the lists of cells that the earlier rounds changed.
# After the last round, nets too close to a clock trunk are routed again in a
# session of their own (flow/eco_trunk.tcl), and the result goes through the
# final stage and the GDS like a routed database. Each round also mends hold
# below +2 ps, moves the scan links of critical registers behind buffers, and
# writes its slacks before and after routing.
ECO_INPUTS_ROUND = flow/eco_round.tcl flow/eco_common.tcl flow/clock_wires.tcl flow/xbar_flow.sdc \
    constraints/xbar_func.sdc
ECO_START_b = $(WORK_HOME)/results/asap7/xbar/a/6_final.odb
ECO_START_c = $(WORK_HOME)/results/asap7/xbar/b/6_final.odb
ECO_SETTINGS = ECO_REV=$(XBAR_REV) ECO_HOLD_MARGIN=4 ECO_HOLD_FLOOR=2 ECO_SCAN_LINKS=1 ECO_LONG_WIRE=0 \
    ECO_ESTIMATE_WIRES=1 \
    ECO_SLACK_DIR=$(abspath $(REPORTS))/6_eco_$$round_slack
ECO_START = $(ECO_START_$(XBAR_REV))
ECO_FIRST_SPEF = $(RESULTS)/6_eco_$(XBAR_REV)0.spef

# Arguments: round number, database and parasitics that it starts from, and
# the rounds before it
eco_round = run RUN_SCRIPT=flow/eco_round.tcl RUN_LOG_NAME_STEM=6_eco_$(XBAR_REV)$(1) \
    ECO_ROUND=$(XBAR_REV)$(1) ECO_START=$(2) ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(3) \
    $(subst $$round,$(XBAR_REV)$(1),$(ECO_SETTINGS)) \
    $(if $(4),ECO_EARLIER_CHANGES='$(foreach n,$(4),$(REPORTS)/6_eco_$(XBAR_REV)$(n)_changes.csv)')

eco-start:
	@test "$(XBAR_REV)" = b -o "$(XBAR_REV)" = c || { echo "the ECO rounds make revision B or C: run them with XBAR_REV=b or c"; exit 1; }
	@test -f $(ECO_START) || { echo "$(ECO_START) is missing: build the revision before it first"; exit 1; }
	$(call stage,eco_$(XBAR_REV)0,run RUN_SCRIPT=flow/eco_start_extract.tcl RUN_LOG_NAME_STEM=6_eco_$(XBAR_REV)0_extract \
	    ECO_START=$(ECO_START) ECO_SPEF=$(ECO_FIRST_SPEF),flow/eco_start_extract.tcl $(ECO_START),,$(ECO_FIRST_SPEF))

eco-round1: eco-start
	$(call stage,eco_$(XBAR_REV)1,$(call eco_round,1,$(ECO_START),$(ECO_FIRST_SPEF)),$(ECO_INPUTS_ROUND),eco_$(XBAR_REV)0,$(RESULTS)/6_eco_$(XBAR_REV)1.odb,$(ECO_SETTINGS))

eco-round2: eco-round1
	$(call stage,eco_$(XBAR_REV)2,$(call eco_round,2,$(RESULTS)/6_eco_$(XBAR_REV)1.odb,$(RESULTS)/6_eco_$(XBAR_REV)1.spef,1),$(ECO_INPUTS_ROUND),eco_$(XBAR_REV)1,$(RESULTS)/6_eco_$(XBAR_REV)2.odb,$(ECO_SETTINGS))

# A round that starts with no miss and no path near a long wire changes
# nothing, so the third then costs only its load and extraction.
eco-round3: eco-round2
	$(call stage,eco_$(XBAR_REV)3,$(call eco_round,3,$(RESULTS)/6_eco_$(XBAR_REV)2.odb,$(RESULTS)/6_eco_$(XBAR_REV)2.spef,1 2),$(ECO_INPUTS_ROUND),eco_$(XBAR_REV)2,$(RESULTS)/6_eco_$(XBAR_REV)3.odb,$(ECO_SETTINGS))

eco-trunk: eco-round3
	$(call stage,eco_$(XBAR_REV)_trunk,run RUN_SCRIPT=flow/eco_trunk.tcl RUN_LOG_NAME_STEM=6_eco_trunk ECO_REV=$(XBAR_REV) \
	    ECO_START=$(RESULTS)/6_eco_$(XBAR_REV)3.odb,flow/eco_trunk.tcl flow/trunk_spacing.tcl flow/clock_wires.tcl,eco_$(XBAR_REV)3,$(RESULTS)/6_eco_trunk.odb)

eco-revision: eco-trunk
	cp $(RESULTS)/6_eco_trunk.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/6_eco_$(XBAR_REV)3.sdc $(RESULTS)/5_route.sdc
	$(call stage,eco_$(XBAR_REV)_final,do-finish,$(FINAL_INPUTS),eco_$(XBAR_REV)_trunk,$(RESULTS)/6_final.odb)
	$(call stage,eco_$(XBAR_REV)_gds,do-gds,,eco_$(XBAR_REV)_final,$(RESULTS)/6_final.gds)

eco-b:
	$(MAKE) --no-print-directory XBAR_REV=b eco-revision

eco-c:
	$(MAKE) --no-print-directory XBAR_REV=c eco-revision

# Error of each round's estimate against its own extraction, by endpoint
eco-error:
	@for round in 1 2 3; do \
	    dir=$(REPORTS)/6_eco_$(XBAR_REV)$${round}_slack; \
	    echo "Round $(XBAR_REV)$$round"; \
	    $(PYTHON_EXE) scripts/eco_error.py $$dir | tee $$dir/eco_error.txt || exit 1; \
	done

# Sign-off
# Revision A is signed off first. Revision B is then made from A's final
# database and signed off, and revision C from B's, whatever the verdicts
# before them, so that a miss of one does not hide the others. The own checks
# run whatever the verdict, and any failure fails the target. The main figures
# go to runs/signoff.csv.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory XBAR_REV=a signoff-a || status=1; \
	$(MAKE) --no-print-directory XBAR_REV=b signoff-b || status=1; \
	$(MAKE) --no-print-directory XBAR_REV=c signoff-c || status=1; \
	exit $$status

signoff-a: gds
	@status=0; \
	$(SIGNOFF) run signoff/xbar.toml -j $(NUM_CORES) -D rev=a --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# The floorplan and the RTL are A's, so utilization and the four-state run are
# not repeated for B and C.
ECO_OWN_CHECKS = check-scan check-scan-bad check-vt check-vt-bad check-skew check-skew-bad \
    check-clock-rule check-clock-rule-bad check-clock-wires check-clock-wires-bad

signoff-b: eco-b
	@status=0; \
	$(SIGNOFF) run signoff/xbar-b.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) || status=1; \
	exit $$status

signoff-c: eco-c
	@status=0; \
	$(SIGNOFF) run signoff/xbar-c.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) || status=1; \
	exit $$status

# Sign-off's timing of one round's database, with its own output folder
signoff-round-%:
	$(SIGNOFF) run signoff/xbar-$(XBAR_REV).toml -j $(NUM_CORES) -D stage=6_eco_$(XBAR_REV)$* \
	    --only slack,equiv --out build/signoff_$(XBAR_REV)$*

early: place
	$(SIGNOFF) run signoff/xbar.toml -j $(NUM_CORES) -D rev=$(XBAR_REV) --early $(RESULTS)/3_place.odb --out build/signoff_early

bench:
	$(SIGNOFF) run signoff/xbar.toml -j $(NUM_CORES) --only design,bench --out build/signoff_bench

model:
	$(MAKE) -C model

# Continuous integration
# The testbench runs and the flow through placement go side by side, because
# placement keeps only about two threads busy.
# The configurations of revisions B and C are read too, since their layouts
# come only from make signoff.
ci:
	$(SIGNOFF) validate signoff/xbar-b.toml
	$(SIGNOFF) validate signoff/xbar-c.toml
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-signoff ci-flow
	$(MAKE) --no-print-directory early

ci-signoff:
	$(SIGNOFF) run signoff/xbar.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	    --out build/signoff_ci

ci-flow: place check-flow check-floorplan

# Constraints, legal macros and supplies on the placed design, in the flow's
# session and in each sign-off mode
check-flow: place
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=flow/xbar_flow.sdc CHECK_MODE=flow \
	    $(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_flow
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/xbar_func.sdc CHECK_MODE=func \
	    $(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/xbar_shift.sdc CHECK_MODE=shift \
	    $(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift

# Floorplan and scan targets on the placed design, then on a damaged copy,
# which the check must reject
check-floorplan: place
	@mkdir -p $(CHECKS)
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk CHECK_PENDING=signoff/pending \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log; \
	    test $${PIPESTATUS[0]} -eq 0
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(CHECKS)/damaged.odb \
	    openroad -exit -no_init -no_splash scripts/check_floorplan_bad.tcl > $(CHECKS)/damaged.log 2>&1
	@if CHECK_ODB=$(CHECKS)/damaged.odb CHECK_CONFIG=flow/config.mk CHECK_PENDING=signoff/pending \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHECKS)/check_damaged.log 2>&1; then \
	    echo "check_floorplan passed a damaged database"; exit 1; \
	fi
	@grep -q "FAIL VC buffers in the west band" $(CHECKS)/check_damaged.log && \
	    grep -q "rx0_flit\[5\] on the east edge" $(CHECKS)/check_damaged.log && \
	    echo "check_floorplan rejects the damaged copy (flipped macro, moved pin)"

# Picture of the placed design
image: place
	@mkdir -p $(CHECKS)
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=$(CHECKS)/xbar_placed.png \
	    $(ORFS) run RUN_SCRIPT=flow/layout_image.tcl RUN_LOG_NAME_STEM=layout_image

clean-flow:
	rm -rf $(WORK_HOME)/*/asap7/xbar/$(XBAR_REV) $(STAMPS)

# Slow-corner timing of a stage's database in functional mode
timing-%:
	@mkdir -p $(CHECKS)
	REPORT_ODB=$(RESULTS)/$(TIMING_ODB_$*) REPORT_FILE=$(CHECKS)/timing_$*.rpt \
	    $(ORFS) run RUN_SCRIPT=flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$*

TIMING_ODB_placed = 3_place.odb

# Revision B constraints on this revision's signed-off database, with
# sign-off's own parasitics, to size the timing ECO before it starts
SIGNOFF_PARASITICS = build/signoff/xbar-$(XBAR_REV)/parasitics
timing-rev-b:
	@mkdir -p $(CHECKS)
	REPORT_ODB=$(RESULTS)/6_final.odb TIMING_REV=b REPORT_FILE=$(CHECKS)/timing_rev_b.rpt \
	    SPEF_SLOW=$(SIGNOFF_PARASITICS)/SS.spef SPEF_FAST=$(SIGNOFF_PARASITICS)/FF.spef \
	    $(ORFS) run RUN_SCRIPT=scripts/rev_b_timing.tcl RUN_LOG_NAME_STEM=timing_rev_b

# Revision C constraints on this revision's signed-off database at the slow,
# typical and fast corners, with sign-off's parasitics of each, cell by cell on
# the ten worst paths (make XBAR_REV=b timing-rev-c)
timing-rev-c:
	@mkdir -p $(CHECKS)
	REPORT_ODB=$(RESULTS)/6_final.odb TIMING_REV=c REPORT_FILE=$(CHECKS)/timing_rev_c.rpt \
	    SPEF_SLOW=$(SIGNOFF_PARASITICS)/SS.spef SPEF_TYPICAL=$(SIGNOFF_PARASITICS)/TT.spef \
	    SPEF_FAST=$(SIGNOFF_PARASITICS)/FF.spef \
	    $(ORFS) CORNERS='slow typical fast' 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    run RUN_SCRIPT=scripts/rev_c_preview.tcl RUN_LOG_NAME_STEM=timing_rev_c

TIMING_ODB_cts = 4_cts.odb

TIMING_ODB_grt = 5_1_grt.odb
TIMING_ODB_routed = 5_route.odb

# Area by role and hold buffers by endpoint class on the final database, with
# the flow's estimates against sign-off's extraction. The buffers are taken out
# in a session of their own.
SPLIT = $(CHECKS)/area_split
SPLIT_RUN = SPLIT_DIR=$(abspath $(SPLIT)) SPLIT_SPEF=$(abspath $(SIGNOFF_PARASITICS))/SS.spef \
    SPLIT_FLOORPLAN=$(abspath $(WORK_HOME))/results/asap7/xbar/a/2_floorplan.odb \
    SPLIT_RC=$(abspath scripts/fitted_rc.tcl) $(ORFS) run RUN_SCRIPT=scripts/area_split.tcl
area-split:
	@mkdir -p $(SPLIT)
	SPLIT_STEP=unrepaired $(SPLIT_RUN) RUN_LOG_NAME_STEM=area_split_unrepaired
	SPLIT_STEP=timing $(SPLIT_RUN) RUN_LOG_NAME_STEM=area_split
	$(PYTHON_EXE) scripts/area_split.py $(SPLIT) | tee $(SPLIT)/area_split.txt

# Setup slack at the slow corner: the flow's estimate at global routing against
# sign-off's extraction on the final database, for the setup margin. CORR_REV
# times it at another revision's clocks.
CORR = $(CHECKS)/setup_corr$(if $(CORR_REV),_$(CORR_REV))
setup-corr:
	@mkdir -p $(CORR)
	CORR_DIR=$(abspath $(CORR)) CORR_SPEF=$(abspath $(SIGNOFF_PARASITICS))/SS.spef \
	    CORR_RC=$(abspath scripts/fitted_rc.tcl) $(ORFS) run RUN_SCRIPT=scripts/setup_corr.tcl \
	    RUN_LOG_NAME_STEM=setup_corr
	$(PYTHON_EXE) scripts/setup_corr.py $(CORR) | tee $(CORR)/setup_corr.txt

# Per-layer wire resistance and capacitance of the final database, from the
# flow's segment table, for scripts/fitted_rc.tcl
rc-fit:
	$(ORFS) write_segment_rc
	$(PYTHON_EXE) scripts/layer_rc_fit.py $(RESULTS)/6_segment_rc.csv

# Hand-off views
# They are written from the revision's final database as it stands, so make
# gds (and signoff) must have run. Sign-off's SPEF is copied when its report
# names this very database. Otherwise the block is extracted here with the
# kit's RCX rules, which have a single corner, so the SPEF view is then one
# file for all corners. The timing sessions read the SPEF view, because
# extract_parasitics alone leaves every net without parasitics in the timer.
VIEWS = build/views/$(XBAR_REV)
VIEW_WORK = build/views_work/$(XBAR_REV)
VIEW_CORNERS = SS TT FF
VIEW_ORFS_CORNER_SS = WC
VIEW_ORFS_CORNER_TT = TC
VIEW_ORFS_CORNER_FF = BC
VIEW_RUN = VIEW_ODB=$(RESULTS)/6_final.odb $(ORFS) CORNERS= run

ifneq ($(filter views%,$(MAKECMDGOALS)),)
SIGNOFF_SPEF := $(shell hash=$$(sha256sum $(RESULTS)/6_final.odb 2>/dev/null | cut -c1-64); \
    test -n "$$hash" && grep -qs "$$hash" build/signoff/xbar-$(XBAR_REV)/report.json && \
    cd $(SIGNOFF_PARASITICS) && test -s SS.spef -a -s TT.spef -a -s FF.spef && echo yes)
endif
view_spef = $(VIEWS)/$(if $(SIGNOFF_SPEF),xbar_$(1).spef,xbar.spef)
VIEW_FILES = xbar.gds xbar.lef $(foreach corner,$(VIEW_CORNERS),xbar_$(corner).lib) xbar.v xbar_pg.v \
    $(sort $(foreach corner,$(VIEW_CORNERS),$(notdir $(call view_spef,$(corner))))) xbar_func.sdc xbar_shift.sdc

VIEW_LIBERTY = $(addprefix views-liberty-,$(VIEW_CORNERS))
.PHONY: views views-prepare views-gds views-lef views-netlist views-spef views-sdc $(VIEW_LIBERTY) views-read views-read-bad

views: views-gds views-lef views-spef $(VIEW_LIBERTY) views-netlist views-sdc
	@cd $(VIEWS) && for file in $(VIEW_FILES); do \
	    test -s $$file || { echo "views: $(VIEWS)/$$file is missing or empty"; exit 1; }; done
	@cd $(VIEWS) && ls -l $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-read

# Read-back in fresh sessions, the way the chip's tools take the views
view_tool_var = $(shell $(ORFS) CORNER=$(2) print-$(1) | sed -n 's/^$(1): //p')
VIEW_READ = TECH_LEF="$(call view_tool_var,TECH_LEF,WC)" \
    VIEW_CELL_LEFS="$(call view_tool_var,SC_LEF,WC) $(call view_tool_var,ADDITIONAL_LEFS,WC)" \
    VIEW_LIBS_SS="$(call view_tool_var,LIB_FILES,WC)" \
    VIEW_LIBS_TT="$(call view_tool_var,LIB_FILES,TC)" \
    VIEW_LIBS_FF="$(call view_tool_var,LIB_FILES,BC)" \
    PYTHON_EXE=$(PYTHON_EXE) flow/views_read.sh

views-read:
	$(VIEW_READ) $(VIEWS) $(VIEW_WORK)/read

# The damaged copy has the slow Liberty view cut off in the middle of a cell,
# and one cell of the netlist with supplies has its VDD pin left open.
VIEW_BAD = $(VIEW_WORK)/bad
views-read-bad:
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	cd $(VIEW_BAD) && for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file .; done
	rm $(VIEW_BAD)/xbar_SS.lib $(VIEW_BAD)/xbar_pg.v
	head -c $$(( $$(stat -c %s $(VIEWS)/xbar_SS.lib) / 2 )) $(VIEWS)/xbar_SS.lib > $(VIEW_BAD)/xbar_SS.lib
	sed '0,/\.VDD(VDD)/s//.VDD()/' $(VIEWS)/xbar_pg.v > $(VIEW_BAD)/xbar_pg.v
	@if $(VIEW_READ) $(VIEW_BAD) $(VIEW_WORK)/read_bad > $(VIEW_WORK)/read_bad.log 2>&1; then \
	    cat $(VIEW_WORK)/read_bad.log; echo "views-read-bad: FAIL the read-back passed the damaged views"; exit 1; \
	fi
	@grep '^views_read: FAIL' $(VIEW_WORK)/read_bad.log
	@grep -q '^views_read: FAIL liberty_SS exited' $(VIEW_WORK)/read_bad.log && \
	    grep -q '^views_read: FAIL netlist_pg exited' $(VIEW_WORK)/read_bad.log || \
	    { echo "views-read-bad: FAIL the read-back missed a damaged view or failed for another reason"; exit 1; }
	@echo "views-read-bad: PASS the read-back rejects a truncated Liberty view and a cell with its VDD pin open"

# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from a copy of the functional constraints without
# port drivers and loads.
views-prepare:
	@test -s $(RESULTS)/6_final.odb || { echo "views: $(RESULTS)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	@echo "views: parasitics $(if $(SIGNOFF_SPEF),of sign-off,extracted here)"
	{ echo "# Generated by make views from constraints/xbar_func.sdc without port drivers and loads"; \
	    grep -v -E '^\s*(set_driving_cell|set_load)\s' constraints/xbar_func.sdc; } > $(VIEW_WORK)/xbar_func_model.sdc

views-gds: views-prepare
	cp $(RESULTS)/6_final.gds $(VIEWS)/xbar.gds

views-lef: views-prepare
	rm -f $(VIEWS)/xbar.lef
	VIEW_OUT=$(VIEWS)/xbar.lef $(VIEW_RUN) RUN_SCRIPT=flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef

views-spef: views-prepare
	rm -f $(VIEWS)/xbar*.spef
ifneq ($(SIGNOFF_SPEF),)
	for corner in $(VIEW_CORNERS); do cp $(SIGNOFF_PARASITICS)/$$corner.spef $(VIEWS)/xbar_$$corner.spef; done
else
	VIEW_OUT=$(VIEWS)/xbar.spef $(VIEW_RUN) RUN_SCRIPT=flow/views_spef.tcl RUN_LOG_NAME_STEM=views_spef
endif

# Each corner is timed in a session of its own, because with several corners
# loaded every model gets the slow corner's clock-to-output.
$(VIEW_LIBERTY): views-liberty-%: views-spef
	rm -f $(VIEWS)/xbar_$*.lib
	VIEW_CORNER=$* VIEW_LIB=$(VIEWS)/xbar_$*.lib VIEW_SDC=$(VIEW_WORK)/xbar_func_model.sdc \
	    VIEW_SPEF=$(call view_spef,$*) \
	    $(VIEW_RUN) CORNER=$(VIEW_ORFS_CORNER_$*) RUN_SCRIPT=flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$*

views-netlist: views-prepare
	rm -f $(VIEWS)/xbar.v $(VIEWS)/xbar_pg.v
	VIEW_OUT=$(VIEWS)/xbar.v VIEW_OUT_PG=$(VIEWS)/xbar_pg.v \
	    $(VIEW_RUN) RUN_SCRIPT=flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist

views-sdc: views-spef
	for mode in func shift; do \
	    rm -f $(VIEWS)/xbar_$$mode.sdc; \
	    VIEW_MODE_SDC=constraints/xbar_$$mode.sdc VIEW_OUT=$(VIEWS)/xbar_$$mode.sdc VIEW_SPEF=$(call view_spef,SS) \
	    $(VIEW_RUN) CORNER=WC RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done

# Two databases of one design, byte for byte and again without the detailed
# router's pin access data, whose numbering differs between identical runs
# (make odb-compare FIRST=a.odb SECOND=b.odb). The damaged copy has one cell
# moved by a site, which must count as another difference.
ODB_COMPARE = build/checks/odb_compare
odb-compare:
	@scripts/odb_compare.sh $(FIRST) $(SECOND) $(ODB_COMPARE); test $$? -le 1

odb-compare-bad:
	@mkdir -p $(ODB_COMPARE)
	ODB=$(FIRST) OUT=$(ODB_COMPARE)/moved.odb openroad -python -exit -threads 1 scripts/odb_compare_bad.py
	@scripts/odb_compare.sh $(FIRST) $(ODB_COMPARE)/moved.odb $(ODB_COMPARE)/bad; status=$$?; \
	    test $$status -eq 2 || { echo "odb-compare-bad: FAIL exit $$status for a copy with a moved cell"; exit 1; }; \
	    echo "odb-compare-bad: PASS the comparison finds the moved cell"

# Own checks beyond sign-off
include scripts/checks.mk
