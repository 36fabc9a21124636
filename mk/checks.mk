# Markeb-TXF own checks

FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECKS_BUILD ?= build/checks
export FLOW_HOME

# Databases
# The floorplan for the utilization target, the final database for the scan netlist, and the
# latest stage in flow order, with its parasitics once routed, for the tree, the share and the IR
# map. The kit has one set of extraction rules, so the slow corner's file serves every corner.
CHECKS_STAGES ?= 2_floorplan 3_pdn 3_taps 4_scan 5_place 6_cts 7_route 9_eco 6_final
CHECKS_FLOORPLAN_DB ?= $(FLOW_BUILD)/2_floorplan.odb
CHECKS_FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
CHECKS_DB ?= $(lastword $(foreach stage,$(CHECKS_STAGES),$(wildcard $(FLOW_BUILD)/$(stage).odb)))
CHECKS_SPEF ?= $(if $(filter %/6_final.odb,$(CHECKS_DB)),$(wildcard $(FLOW_BUILD)/6_final_slow.spef))
CHECKS_CASES = $(CHECKS_BUILD)/cases
CHECKS_RUN = $(OPENROAD) -no_init -exit

.PHONY: checks checks-fails clock_tree slvt_share utilization ir_map scan_shift
.PHONY: clock_tree-fails slvt_share-fails utilization-fails ir_map-fails scan_shift-fails

checks: clock_tree slvt_share utilization ir_map scan_shift

checks-fails: clock_tree-fails slvt_share-fails utilization-fails ir_map-fails scan_shift-fails

# Insertion delay, skew and slew of the clock trees at every corner and mode
clock_tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	CHECK_DB=$(CHECKS_DB) CHECK_SPEF="$(CHECKS_SPEF)" CHECK_OUT=$(CHECKS_BUILD)/clock_tree \
	  $(CHECKS_RUN) scripts/clock_tree.tcl

# SLVT share of the standard cells
slvt_share:
	CHECK_DB=$(CHECKS_DB) $(CHECKS_RUN) scripts/slvt_share.tcl

# Utilization, judged at the floorplan and reported on the latest stage
utilization:
	CHECK_DB=$(CHECKS_FLOORPLAN_DB) CHECK_STAGE=floorplan $(CHECKS_RUN) scripts/utilization.tcl
	CHECK_DB=$(CHECKS_DB) $(CHECKS_RUN) scripts/utilization.tcl

# Static IR map at 1.25 times peak power
ir_map:
	CHECK_DB=$(CHECKS_DB) CHECK_SPEF="$(CHECKS_SPEF)" CHECK_OUT=$(CHECKS_BUILD) \
	  $(CHECKS_RUN) -threads 4 scripts/ir_map.tcl

# Shift through every scan chain of the final netlist
scan_shift:
	CHECK_DB=$(CHECKS_FINAL_DB) CHECK_OUT=$(CHECKS_BUILD)/scan_shift bash scripts/scan_shift.sh

# Run a check on a bad input and require it to fail with the given words
# Arguments: check name, log name, command, words in its FAIL line
define expect_failure
	@if $(3) > $(CHECKS_CASES)/$(2).log 2>&1; then \
	  echo "$(1): passed the bad input of $(2)"; exit 1; \
	fi
	@grep "^$(1): FAIL" $(CHECKS_CASES)/$(2).log | grep -q "$(4)" || \
	  { tail -5 $(CHECKS_CASES)/$(2).log; echo "$(1): failed on $(2) for another reason"; exit 1; }
	@grep "^$(1): FAIL" $(CHECKS_CASES)/$(2).log
	@echo "$(1): failed on $(2), as it must"
endef

# Fail the tree check on a register delayed by twelve buffers, or on a database without a tree
CLOCK_TREE_CASE_DB ?= $(CHECKS_DB)
clock_tree-fails:
	@mkdir -p $(CHECKS_CASES)/clock_tree
	CASE_IN=$(CLOCK_TREE_CASE_DB) CASE_OUT=$(CHECKS_CASES)/clock_late_sink.odb $(CHECKS_RUN) tests/cases/clock_late_sink.tcl
	$(call expect_failure,clock_tree,clock_late_sink,CHECK_DB=$(CHECKS_CASES)/clock_late_sink.odb CHECK_OUT=$(CHECKS_CASES)/clock_tree $(CHECKS_RUN) scripts/clock_tree.tcl,skew\|no clock tree)

# Fail the share on a copy with every cell swapped to SLVT
slvt_share-fails:
	@mkdir -p $(CHECKS_CASES)
	CASE_IN=$(CHECKS_DB) CASE_OUT=$(CHECKS_CASES)/slvt_swap.odb $(CHECKS_RUN) tests/cases/slvt_swap.tcl
	$(call expect_failure,slvt_share,slvt_swap,CHECK_DB=$(CHECKS_CASES)/slvt_swap.odb $(CHECKS_RUN) scripts/slvt_share.tcl,SLVT)

# Fail the floorplan target on a copy with half the cells removed
utilization-fails:
	@mkdir -p $(CHECKS_CASES)
	CASE_IN=$(CHECKS_FLOORPLAN_DB) CASE_OUT=$(CHECKS_CASES)/utilization_thin.odb $(CHECKS_RUN) tests/cases/utilization_thin.tcl
	$(call expect_failure,utilization,utilization_thin,CHECK_DB=$(CHECKS_CASES)/utilization_thin.odb CHECK_STAGE=floorplan $(CHECKS_RUN) scripts/utilization.tcl,at the floorplan)

# Fail the IR map on a copy whose VDD grid lost its M8 and M9 straps
ir_map-fails:
	@mkdir -p $(CHECKS_CASES)/ir_map
	CASE_IN=$(CHECKS_DB) CASE_OUT=$(CHECKS_CASES)/ir_thin_grid.odb $(CHECKS_RUN) tests/cases/ir_thin_grid.tcl
	$(call expect_failure,ir_map,ir_thin_grid,CHECK_DB=$(CHECKS_CASES)/ir_thin_grid.odb CHECK_OUT=$(CHECKS_CASES)/ir_map $(CHECKS_RUN) -threads 4 scripts/ir_map.tcl,VDD)

# Fail the scan shift on netlist copies with one flop's scan input moved, or its scan enable tied low
scan_shift-fails:
	@mkdir -p $(CHECKS_CASES)
	printf 'read_db {%s}\nwrite_verilog {%s}\n' $(CHECKS_FINAL_DB) $(CHECKS_CASES)/final.v > $(CHECKS_CASES)/write_netlist.tcl
	$(CHECKS_RUN) $(CHECKS_CASES)/write_netlist.tcl > $(CHECKS_CASES)/write_netlist.log
	python3 tests/cases/scan_break.py input $(CHECKS_CASES)/final.v $(CHECKS_CASES)/scan_break_input.v
	$(call expect_failure,scan_shift,scan_break_input,SCAN_NETLIST=$(CHECKS_CASES)/scan_break_input.v CHECK_OUT=$(CHECKS_CASES)/scan_input bash scripts/scan_shift.sh,reaches)
	python3 tests/cases/scan_break.py enable $(CHECKS_CASES)/final.v $(CHECKS_CASES)/scan_break_enable.v
	$(call expect_failure,scan_shift,scan_break_enable,SCAN_NETLIST=$(CHECKS_CASES)/scan_break_enable.v CHECK_OUT=$(CHECKS_CASES)/scan_enable bash scripts/scan_shift.sh,wrong bits)
