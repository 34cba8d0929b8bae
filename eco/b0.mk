# B0 RTL: both changes patched into a copy of the frozen RTL, and the testbench run on it

include tools/b0_tools.mk

B0 := $(BUILD)/b0
B0_PATCHES := eco/b0_age_tiebreak.patch eco/b0_empty_status.patch
B0_TB_PATCH := $(wildcard eco/b0_tb.patch)
B0_SOURCES := $(RTL) $(sort $(wildcard tb/* model/*))

# Tests of the A0 bench, one line each, and any that the B0 bench adds: make b0-rtl-sim B0_EXTRA_TESTS="..."
BENCH_TESTS := $(B0)/bench_tests.txt
B0_EXTRA_TESTS ?=

.PHONY: b0-rtl b0-rtl-lint b0-rtl-sim
b0-rtl: $(B0)/patched

# Patched copy
$(B0)/sources.key: FORCE
	$(call write_key,$(B0_SOURCES) $(B0_PATCHES) $(B0_TB_PATCH))

# The patches must apply without fuzz, because they are ECOs on frozen files.
$(B0)/patched: $(B0)/sources.key
	rm -rf $(B0)/rtl $(B0)/tb $(B0)/model $@
	cp -r rtl tb model $(B0)/
	for patch in $(B0_PATCHES) $(B0_TB_PATCH); do \
	  echo "applying $$patch"; patch -s -p1 -F0 --no-backup-if-mismatch -d $(B0) < $$patch; \
	done
	touch $@

# Lint of the patched RTL in Verilator, which runs the sign-off bench
b0-rtl-lint: $(B0)/patched
	cd $(B0) && verilator --lint-only -Wall -Wno-fatal --top-module fold_engine -DFUNCTIONAL -DUNIT_DELAY= \
	  $(foreach model,$(BENCH_MODELS),-v $(model)) $(RTL) > lint.log 2>&1 || { cat lint.log; exit 1; }
	@echo "$$(grep -c '^%Warning' $(B0)/lint.log || true) warnings, none an error, in $(B0)/lint.log"

# Every test runs, and the target fails if any failed.
$(BENCH_TESTS): design.json
	@mkdir -p $(@D)
	jq -r '.bench.plusargs[]' $< > $@

b0-rtl-sim: $(B0)/patched $(BENCH_TESTS)
	@mkdir -p $(B0)/sim
	@rm -f $(B0)/sim/summary.txt
	@failed=0; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +/_/g; s/=//g'); \
	  log=$(abspath $(B0))/sim/$$name.log; \
	  if (cd $(B0) && $(BENCH_SIM) $(RTL) model/fold_model.sv tb/fold_engine_tb.sv $$plusargs) > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log; then \
	    echo "pass $$plusargs" | tee -a $(B0)/sim/summary.txt; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$plusargs ($$(grep -m1 '^INFO .* errors, first' $$log || tail -1 $$log))" | tee -a $(B0)/sim/summary.txt; \
	  fi; \
	done < <(cat $(BENCH_TESTS); for test in $(B0_EXTRA_TESTS); do echo "+test=$$test"; done); \
	echo "$$failed failed" | tee -a $(B0)/sim/summary.txt; \
	test $$failed -eq 0

# B0 layout from the routed A0 layout, its proofs and its reports
include eco/b0_build.mk
