# Project checks beyond sign-off, each with a damaged input that it must reject

.PHONY: own-checks check-scan check-scan-bad check-vt check-vt-bad check-util check-util-bad
.PHONY: check-skew check-skew-bad check-four-state check-four-state-bad
.PHONY: check-clock-wires check-clock-wires-bad check-clock-rule check-clock-rule-bad

OPENROAD_CHECK = openroad -exit -no_init -no_splash
BAD = $(CHECKS)/bad

# Databases
# The newest stage that exists is checked. A missing one names the stage
# that the check needs, and the check fails on it.
latest = $(or $(lastword $(wildcard $(addprefix $(RESULTS)/,$(1)))),$(RESULTS)/$(firstword $(1)))
CHECK_LATEST_ODB ?= $(call latest,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
CHECK_TREE_ODB ?= $(call latest,4_cts.odb 5_route.odb 6_final.odb)
CHECK_FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb

own-checks: check-scan check-scan-bad check-vt check-vt-bad check-util check-util-bad \
    check-skew check-skew-bad check-four-state check-four-state-bad check-clock-rule check-clock-rule-bad

# Scan shift through every chain
check-scan:
	@mkdir -p $(CHECKS)
	NUM_CORES=$(NUM_CORES) scripts/scan_shift_sim.sh $(CHECK_LATEST_ODB) $(CHECKS)/scan

check-scan-bad:
	@mkdir -p $(BAD)
	CHECK_ODB=$(CHECK_LATEST_ODB) BAD_NETLIST=$(BAD)/scan_netlist.v \
	    $(OPENROAD_CHECK) scripts/scan_shift_bad.tcl > $(BAD)/scan_damage.log 2>&1
	@if NUM_CORES=$(NUM_CORES) scripts/scan_shift_sim.sh $(CHECK_LATEST_ODB) $(BAD)/scan \
	    $(BAD)/scan_netlist.v > $(BAD)/scan.log 2>&1; then \
	    echo "check-scan-bad: FAIL scan_shift passed a netlist with chain 3 broken"; exit 1; \
	fi
	@grep -q '^scan_shift: FAIL .*1 of 8 chains wrong' $(BAD)/scan.log && \
	    grep -Eq '^chain 3: .* [1-9][0-9]* wrong' $(BAD)/scan.log || \
	    { tail -5 $(BAD)/scan.log; echo "check-scan-bad: FAIL scan_shift failed for another reason"; exit 1; }
	@echo "check-scan-bad: PASS scan_shift rejects chain 3 with its last stage bypassed ($$(grep -m1 '^chain 3: .* wrong' $(BAD)/scan.log))"

# Threshold-voltage mix
check-vt:
	@mkdir -p $(CHECKS)
	@set -o pipefail; CHECK_ODB=$(CHECK_LATEST_ODB) $(OPENROAD_CHECK) scripts/vt_mix.tcl 2>&1 | tee $(CHECKS)/vt_mix.log

check-vt-bad:
	@mkdir -p $(BAD)
	CHECK_ODB=$(CHECK_LATEST_ODB) BAD_ODB=$(BAD)/vt_mix.odb \
	    $(OPENROAD_CHECK) scripts/vt_mix_bad.tcl > $(BAD)/vt_mix_damage.log 2>&1
	@if CHECK_ODB=$(BAD)/vt_mix.odb $(OPENROAD_CHECK) scripts/vt_mix.tcl > $(BAD)/vt_mix.log 2>&1; then \
	    echo "check-vt-bad: FAIL vt_mix passed a copy with half the LVT cells made SLVT"; exit 1; \
	fi
	@grep -q '^vt_mix: FAIL SLVT' $(BAD)/vt_mix.log || \
	    { tail -5 $(BAD)/vt_mix.log; echo "check-vt-bad: FAIL vt_mix failed for another reason"; exit 1; }
	@echo "check-vt-bad: PASS vt_mix rejects the swapped copy ($$(grep '^vt_mix:' $(BAD)/vt_mix.log))"

# Utilization at the floorplan
check-util:
	@mkdir -p $(CHECKS)
	@set -o pipefail; CHECK_ODB=$(CHECK_FLOORPLAN_ODB) $(OPENROAD_CHECK) scripts/utilization.tcl 2>&1 | tee $(CHECKS)/utilization.log

check-util-bad:
	@mkdir -p $(BAD)/utilization
	CHECK_ODB=$(CHECK_FLOORPLAN_ODB) BAD_ODB=$(BAD)/utilization/2_floorplan.odb \
	    $(OPENROAD_CHECK) scripts/utilization_bad.tcl > $(BAD)/utilization_damage.log 2>&1
	@if CHECK_ODB=$(BAD)/utilization/2_floorplan.odb $(OPENROAD_CHECK) scripts/utilization.tcl > $(BAD)/utilization.log 2>&1; then \
	    echo "check-util-bad: FAIL utilization passed a floorplan without one retry buffer macro"; exit 1; \
	fi
	@grep -q '^utilization: FAIL [0-9.]*%' $(BAD)/utilization.log || \
	    { tail -5 $(BAD)/utilization.log; echo "check-util-bad: FAIL utilization failed for another reason"; exit 1; }
	@echo "check-util-bad: PASS utilization rejects the damaged floorplan ($$(grep '^utilization:' $(BAD)/utilization.log))"

# Clock arrival at the port registers
# The script needs the platform's Liberty for both corners, so it runs in the
# flow's environment.
check-skew:
	@mkdir -p $(CHECKS)
	@CHECK_ODB=$(CHECK_TREE_ODB) SKEW_REPORT=$(CHECKS)/port_skew.rpt \
	    $(ORFS) run RUN_SCRIPT=scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew > $(CHECKS)/port_skew.log 2>&1; \
	    status=$$?; \
	    sed -n '/^database /,/^port_skew:/{/^port_skew:/!p}' $(CHECKS)/port_skew.log; \
	    grep '^port_skew:' $(CHECKS)/port_skew.log || echo "port_skew: FAIL no verdict, see $(CHECKS)/port_skew.log"; \
	    exit $$status

check-skew-bad:
	@mkdir -p $(BAD)
	@test -f $(CHECK_TREE_ODB) || { echo "check-skew-bad: FAIL $(CHECK_TREE_ODB) not found"; exit 1; }
	CHECK_ODB=$(CHECK_TREE_ODB) BAD_ODB=$(BAD)/port_skew.odb \
	    $(OPENROAD_CHECK) scripts/port_skew_bad.tcl > $(BAD)/port_skew_damage.log 2>&1
	@if CHECK_ODB=$(BAD)/port_skew.odb SKEW_REPORT=$(BAD)/port_skew.rpt \
	    $(ORFS) run RUN_SCRIPT=scripts/port_skew.tcl RUN_LOG_NAME_STEM=port_skew_bad > $(BAD)/port_skew.log 2>&1; then \
	    echo "check-skew-bad: FAIL port_skew passed a copy with a delay line on a port register's clock"; exit 1; \
	fi
	@grep -q '^port_skew: FAIL [0-9]* register arrivals out of limit' $(BAD)/port_skew.log || \
	    { grep '^port_skew:' $(BAD)/port_skew.log; echo "check-skew-bad: FAIL port_skew failed for another reason"; exit 1; }
	@echo "check-skew-bad: PASS port_skew rejects the delayed register ($$(grep '^port_skew:' $(BAD)/port_skew.log))"

# No unknown control output after reset
check-four-state:
	@mkdir -p $(CHECKS)
	@set -o pipefail; scripts/four_state_sim.sh 2>&1 | tee $(CHECKS)/four_state.log

# The bench runs on a copy of the sources in which the reset of axi_bvalid is
# removed, so the script itself runs unchanged.
check-four-state-bad:
	@rm -rf $(BAD)/four_state && mkdir -p $(BAD)/four_state/scripts $(BAD)/four_state/tb
	@cp -r design.json rtl $(BAD)/four_state/
	@cp -r tb/four_state $(BAD)/four_state/tb/
	@cp scripts/four_state_sim.sh $(BAD)/four_state/scripts/
	@sed -i '/if (axi_rst) begin/,/end else begin/{/axi_bvalid *<= *1.b0;/d}' $(BAD)/four_state/rtl/axi_regs.sv
	@if cmp -s rtl/axi_regs.sv $(BAD)/four_state/rtl/axi_regs.sv; then \
	    echo "check-four-state-bad: FAIL the reset of axi_bvalid was not found to remove"; exit 1; \
	fi
	@if $(BAD)/four_state/scripts/four_state_sim.sh > $(BAD)/four_state.log 2>&1; then \
	    echo "check-four-state-bad: FAIL four_state_sim passed with axi_bvalid left without reset"; exit 1; \
	fi
	@grep -q '^unknown axi_bvalid' $(BAD)/four_state.log || \
	    { tail -5 $(BAD)/four_state.log; echo "check-four-state-bad: FAIL four_state_sim failed for another reason"; exit 1; }
	@echo "check-four-state-bad: PASS four_state_sim rejects axi_bvalid without reset ($$(grep -m1 '^unknown' $(BAD)/four_state.log))"

# A later revision's clock wires against revision A's, net by net
check-clock-wires:
	@test "$(XBAR_REV)" != a || { echo "check-clock-wires: FAIL it compares revision B or C with A: run it with XBAR_REV=b or c"; exit 1; }
	@mkdir -p $(CHECKS)
	@for rev in a $(XBAR_REV); do \
	    odb=$(WORK_HOME)/results/asap7/xbar/$$rev/6_final.odb; \
	    test -s $$odb || { echo "check-clock-wires: FAIL $$odb is missing"; exit 1; }; \
	    CLOCK_WIRES_ODB=$$odb CLOCK_WIRES_OUT=$(CHECKS)/clock_wires_$$rev.txt \
	        $(ORFS) run RUN_SCRIPT=scripts/clock_wires_dump.tcl RUN_LOG_NAME_STEM=clock_wires_$$rev \
	        > $(CHECKS)/clock_wires_$$rev.log 2>&1 || { echo "check-clock-wires: FAIL dump of $$rev"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/clock_wires_compare.py $(CHECKS)/clock_wires_a.txt $(CHECKS)/clock_wires_$(XBAR_REV).txt \
	    > $(CHECKS)/clock_wires.rpt; status=$$?; tail -1 $(CHECKS)/clock_wires.rpt; exit $$status

# The damaged copy of A's shapes lacks one via of the first clock net.
check-clock-wires-bad: check-clock-wires
	@mkdir -p $(BAD)
	@awk '!done && $$2 == "via" {done = 1; next} {print}' $(CHECKS)/clock_wires_a.txt > $(BAD)/clock_wires_a.txt
	@if $(PYTHON_EXE) scripts/clock_wires_compare.py $(CHECKS)/clock_wires_a.txt $(BAD)/clock_wires_a.txt \
	    > $(BAD)/clock_wires.rpt; then \
	    echo "check-clock-wires-bad: FAIL the comparison passed a net with a via removed"; exit 1; \
	fi
	@grep -q '^clock_wires: FAIL 1 nets changed' $(BAD)/clock_wires.rpt || \
	    { tail -1 $(BAD)/clock_wires.rpt; echo "check-clock-wires-bad: FAIL the comparison failed for another reason"; exit 1; }
	@echo "check-clock-wires-bad: PASS the comparison rejects a clock net with a via removed"

# Trunk spacing rule in the final database
# Every trunk net must carry the rule, and no other net's wire may come closer
# to a trunk than the rule's spacing.
OPENROAD_PYTHON = openroad -python -exit -no_splash
check-clock-rule:
	@mkdir -p $(CHECKS)
	@test -s $(RESULTS)/6_final.odb || { echo "check-clock-rule: FAIL $(RESULTS)/6_final.odb is missing"; exit 1; }
	@$(OPENROAD_PYTHON) scripts/clock_rule_spacing.py $(RESULTS)/6_final.odb $(CHECKS)/clock_rule.rpt \
	    > $(CHECKS)/clock_rule.log 2>&1; status=$$?; tail -1 $(CHECKS)/clock_rule.rpt; exit $$status

# The damaged copy has one trunk net without the rule and a new wire beside
# another trunk at the layer's own spacing.
check-clock-rule-bad:
	@mkdir -p $(BAD)
	@$(OPENROAD_PYTHON) scripts/clock_rule_spacing_bad.py $(RESULTS)/6_final.odb $(BAD)/clock_rule.odb \
	    > $(BAD)/clock_rule_damage.log 2>&1 || { cat $(BAD)/clock_rule_damage.log; echo "check-clock-rule-bad: FAIL no damaged copy"; exit 1; }
	@if $(OPENROAD_PYTHON) scripts/clock_rule_spacing.py $(BAD)/clock_rule.odb $(BAD)/clock_rule.rpt \
	    > $(BAD)/clock_rule.log 2>&1; then \
	    echo "check-clock-rule-bad: FAIL the check passed a trunk without its rule and a wire beside a trunk"; exit 1; \
	fi
	@grep -q '^close: .* clock_rule_probe ' $(BAD)/clock_rule.rpt && \
	    grep -q '^clock_rule_spacing: FAIL .*, 1 trunk nets without the rule' $(BAD)/clock_rule.rpt || \
	    { tail -1 $(BAD)/clock_rule.rpt; echo "check-clock-rule-bad: FAIL the check failed for another reason"; exit 1; }
	@echo "check-clock-rule-bad: PASS the check rejects a trunk without its rule and a wire beside a trunk"
