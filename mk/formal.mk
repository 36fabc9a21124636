# Formal proofs

FORMAL_SOURCE := tests/formal
FORMAL_BUILD ?= build/formal
FORMAL_PROOFS := ingress_oversize write_back_wait

# Failing cases, one a line of fields: proof, script in tests/cases, assertion that must fail
FORMAL_CASES := \
  ingress_oversize:ingress_oversize_early.sh:flag_at_saturation \
  write_back_wait:aligner_no_wait.sh:read_after_write_back

.PHONY: formal formal-proofs formal-fails

formal: formal-proofs formal-fails

# Prove every property on the RTL
formal-proofs:
	@command -v sby >/dev/null || { echo "FAIL sby is not installed"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@build=$$(cd $(FORMAL_BUILD) && pwd); failed=0; \
	for name in $(FORMAL_PROOFS); do \
	  echo "formal $$name: proving on the RTL"; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_SOURCE) && sby -f -d $$build/$$name $$name.sby rtl) > $$build/$$name.log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  status=$$(cut -d' ' -f1 $$build/$$name/status 2>/dev/null || true); \
	  if [ "$$status" = PASS ]; then \
	    echo "PASS $$name ($$seconds s, log in $(FORMAL_BUILD)/$$name.log)"; \
	    grep -E "summary: (engine_0 .* returned|successful)" $$build/$$name.log | sed 's/^.*summary: /  /'; \
	  else \
	    echo "FAIL $$name: sby ended in $${status:-no status} ($$seconds s, log in $(FORMAL_BUILD)/$$name.log)"; \
	    grep -E "failed assertion|ERROR" $$build/$$name.log | head -5; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(FORMAL_PROOFS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Run each proof on a changed copy of the RTL and require its counterexample
formal-fails:
	@command -v sby >/dev/null || { echo "FAIL sby is not installed"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)/cases
	@build=$$(cd $(FORMAL_BUILD) && pwd); passed=0; failed=0; \
	for entry in $(FORMAL_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; script=$${rest%%:*}; label=$${rest#*:}; \
	  copy=$$build/cases/$${script%.sh}; \
	  echo "formal $$name: making the copy of tests/cases/$$script"; \
	  if ! CASE_OUT=$$copy sh tests/cases/$$script; then \
	    echo "FAIL $$name: tests/cases/$$script did not make its copy"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "formal $$name: running on the copy"; \
	  start=$$(date +%s); \
	  (cd $(FORMAL_SOURCE) && FORMAL_COPY=$$copy sby -f -d $$copy/run $$name.sby copy) > $$copy/run.log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  status=$$(cut -d' ' -f1 $$copy/run/status 2>/dev/null || true); \
	  if [ "$$status" = FAIL ] && grep -q "failed assertion .*\.$$label at" $$copy/run.log; then \
	    echo "PASS $$name: the proof fails on the copy ($$seconds s)"; \
	    grep "failed assertion" $$copy/run.log | sed 's/^.*summary: /  /'; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name: expected a counterexample to $$label, sby ended in $${status:-no status} ($$seconds s, log in $$copy/run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
