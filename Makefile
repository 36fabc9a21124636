# Markeb-TXF build and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 6
CONFIG := signoff/markeb_txf.toml

.PHONY: all test ci-function ci-layout ci-stage ci-early ci-floorplan signoff handoff reset-xcheck reset-xcheck-fails bench-rules-fails unit clean

all: test

include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/handoff.mk
include mk/formal.mk

# Run the function checks and the layout checks side by side
test:
	@mkdir -p build/logs
	@echo "test: function checks and layout checks started, logs in build/logs"
	@$(MAKE) --no-print-directory ci-function > build/logs/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout > build/logs/ci-layout.log 2>&1 & layout_pid=$$!; \
	passed=0; failed=0; \
	for step in function:$$function_pid layout:$$layout_pid; do \
	  if wait $${step#*:}; then passed=$$((passed + 1)); echo "test: $${step%%:*} checks passed"; \
	  else failed=$$((failed + 1)); echo "test: $${step%%:*} checks failed"; fi; \
	  tail -n 25 build/logs/ci-$${step%%:*}.log; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the bench, coverage and mutants, and prove the unreachable logic
ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) --no-print-directory formal

# Place the design and hold it to its constraints and floorplan
# The three checks read the placed database side by side.
ci-layout: $(FLOW_BUILD)/5_place.odb
	$(MAKE) --no-print-directory -j 3 ci-stage ci-early ci-floorplan

# Stop on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an open supply
ci-stage: $(FLOW_BUILD)/5_place.odb
	CHECK_STAGE=5_place $(OPENROAD) -no_init -exit flow/scripts/check_stage.tcl
	@mkdir -p $(FLOW_BUILD)/cases
	BREAK_IN=$(FLOW_BUILD)/5_place.odb BREAK_OUT=$(FLOW_BUILD)/cases/broken_stage.odb \
	  $(OPENROAD) -no_init -exit tests/cases/break_stage.tcl
	@if CHECK_STAGE=5_place CHECK_DB=$(FLOW_BUILD)/cases/broken_stage.odb CHECK_EXTRA_SDC=tests/cases/bad_port.sdc \
	    $(OPENROAD) -no_init -exit flow/scripts/check_stage.tcl > $(FLOW_BUILD)/cases/broken_stage.log; then \
	  echo "ci: the stage check passed a broken database"; exit 1; \
	fi
	@grep -c "check: FAIL" $(FLOW_BUILD)/cases/broken_stage.log | xargs echo "ci: the stage check failed the broken database with these many lines:"
	@grep -q "overlap" $(FLOW_BUILD)/cases/broken_stage.log
	@grep -q "not on its net" $(FLOW_BUILD)/cases/broken_stage.log
	@grep -q "matches nothing" $(FLOW_BUILD)/cases/broken_stage.log

# Check constraints and taps on the placed database
ci-early: $(FLOW_BUILD)/5_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

# Hold the placed design to the floorplan and scan targets, and see the check fail on a moved pin
ci-floorplan: $(FLOW_BUILD)/5_place.odb
	CHECK_DB=$(FLOW_BUILD)/5_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_BUILD)/cases
	MOVE_PIN_IN=$(FLOW_BUILD)/5_place.odb MOVE_PIN_OUT=$(FLOW_BUILD)/cases/move_pin.odb \
	  $(OPENROAD) -no_init -exit tests/cases/move_pin.tcl
	@if CHECK_DB=$(FLOW_BUILD)/cases/move_pin.odb CHECK_FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/cases/move_pin.log; then \
	  echo "ci: check_floorplan passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "FAIL pins/s_axis_tdata" $(FLOW_BUILD)/cases/move_pin.log
	@echo "ci: check_floorplan failed on the moved pin, as it must"

# Hand-off views of the final database in build/handoff
handoff:
	$(MAKE) --no-print-directory handoff-build

# Sign off the block: the flow, the hand-off views and the own checks, then the sign-off command alone
# The flow runs to GDS first. Then the hand-off views and the own checks run side by side, four own checks at a time,
# with their output in build/logs. The sign-off command then runs alone: its rtl check pairs the registers that
# synthesis merged by a search that stops after a fixed wall-clock time, which patience does not lengthen, and with
# the own checks beside it that search ran out in one run and the check failed. The search's tool runs also wait for
# the command's own core slots, so the command gets ten of them, where six left that search 7 minutes of its 30
# (runs/r14_repeatable_signoff.rst).
# build/logs/load.csv samples every 10 s the threads and CPU of all that make signoff started, the sign-off
# command's own CPU, and the machine's running threads.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
# Once the flow's final products are built, the sub-makes that run side by side take them as they are (make -o), so
# that no two of them rewrite the same stage stamp at once.
FLOW_FINAL_FILES = $(addprefix $(FLOW_BUILD)/,6_final.odb 6_final.v 6_final.def 6_final_slow.spef 6_final_fast.spef 6_final.gds)
SIGNOFF_THREADS ?= 10
OWN_CHECKS = checks checks-fails reset-xcheck reset-xcheck-fails formal bench-rules-fails
OWN_CHECK_JOBS ?= 4
signoff:
	@mkdir -p build/logs
	@python3 scripts/load_sample.py build/logs/load.csv 10 build/signoff/markeb_txf/rtl & sampler_pid=$$!; \
	trap 'kill $$sampler_pid 2>/dev/null' EXIT; \
	status=0; \
	echo "signoff: the flow started at $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory flow-final || exit 1; \
	echo "signoff: hand-off views and own checks started at $$(date -u +%H:%M:%S), logs in build/logs"; \
	$(MAKE) --no-print-directory handoff-build $(addprefix -o ,$(FLOW_FINAL_FILES)) > build/logs/handoff.log 2>&1 & handoff_pid=$$!; \
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) $(OWN_CHECKS) $(addprefix -o ,$(FLOW_FINAL_FILES)) \
	  > build/logs/own-checks.log 2>&1 & checks_pid=$$!; \
	if ! wait $$handoff_pid; then status=1; tail -n 20 build/logs/handoff.log; echo "signoff: the hand-off views failed"; fi; \
	if ! wait $$checks_pid; then status=1; echo "signoff: some own checks failed"; fi; \
	grep -E "^[a-z_]+: (PASS|FAIL)|failed on .*, as it must|XCHECK (PASS|FAIL)|^(PASS|FAIL) " build/logs/own-checks.log || true; \
	echo "signoff: the sign-off command starts alone at $$(date -u +%H:%M:%S)"; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/markeb_txf || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some checks failed, see above"; fi; \
	exit $$status

# Check that no control output is unknown after reset
reset-xcheck:
	bash scripts/reset_xcheck.sh

# Fail the reset check on a scheduler whose descriptor ready has no reset value
XCHECK_FAIL_BUILD := $(CURDIR)/build/integration/xcheck_fail
reset-xcheck-fails:
	CASE_OUT=$(XCHECK_FAIL_BUILD) sh tests/cases/desc_ready_no_reset.sh
	@echo "reset-xcheck: running the check on the copy, log in $(XCHECK_FAIL_BUILD)/check.log"
	@if XCHECK_BUILD=$(XCHECK_FAIL_BUILD) XCHECK_REPLACE=rtl/txf_sched.sv=$(XCHECK_FAIL_BUILD)/txf_sched.sv \
	    bash scripts/reset_xcheck.sh > $(XCHECK_FAIL_BUILD)/check.log 2>&1; then \
	  echo "reset-xcheck: passed desc_ready without its reset value"; exit 1; \
	fi
	@grep "^  desc_ready unknown in [0-9]* samples" $(XCHECK_FAIL_BUILD)/check.log || \
	  { tail -5 $(XCHECK_FAIL_BUILD)/check.log; echo "reset-xcheck: failed on the copy for another reason"; exit 1; }
	@tail -n 2 $(XCHECK_FAIL_BUILD)/check.log | grep -qx "XCHECK FAIL"
	@echo "reset-xcheck: failed on desc_ready without its reset value, as it must"

# Fail the bench on a driver that posts ahead and on an m_axis receiver with a reset of its own
bench-rules-fails:
	BUILD=$(CURDIR)/build/integration/rules sh tests/cases/integration_rules.sh

# Run the unit tests
unit:
	for test in tests/unit/*/run.sh; do bash $$test; done

clean:
	rm -rf build/flow build/handoff build/signoff build/logs
