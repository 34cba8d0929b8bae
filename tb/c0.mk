# C0 bench: the locked testbench and model with B0's bench patch, since C0 behaves as B0

include tools/bench.mk

C0 := $(BUILD)/c0
SIGNOFF_CONFIG := signoff/fold_engine_c0.toml
C0_BENCH_PATCH := eco/b0_tb.patch

.PHONY: c0-bench c0-design c0-rtl-sim
c0-bench: $(C0)/patched
c0-design: $(C0)/design.json

$(C0)/bench.key: FORCE
	$(call write_key,tb/fold_engine_tb.sv model/fold_model.sv $(C0_BENCH_PATCH))

# The patch must apply without fuzz, because the bench and model are locked.
$(C0)/patched: $(C0)/bench.key
	rm -rf $(C0)/tb $(C0)/model $@
	mkdir -p $(C0)/tb $(C0)/model
	cp tb/fold_engine_tb.sv $(C0)/tb/
	cp model/fold_model.sv $(C0)/model/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(C0) < $(C0_BENCH_PATCH)
	touch $@

# Design description for sign-off
# Twelve runs are the most that the bench may have, so the B0 tests take the place of the pass-through
# and group map runs, which the C0 configuration runs as an extra bench. Two control mutants are caught
# only by the group map run, so that test also runs after the empty-pop test. Runs are separated by commas.
C0_BENCH_TESTS := +test=workload, +test=tolerance, +test=smallest_victim, +test=small_victims, +test=heap, \
  +test=invalidation, +test=core_reset, +test=apb_reset, +test=self_test, +test=registers, +test=sibling_age, \
  +test=empty_pop +then=group_map +seed=2

C0_DESIGN_EDIT := .bench.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model \
  | .bench.defines = ["FOLD_REVISION_B0"] | .bench.plusargs = ($$tests | split(",") | map(gsub("^ +| +$$"; "")) | map(select(. != "")))

$(C0)/design.json: design.json $(C0)/patched
	jq --arg dir $(C0) --arg tests "$(C0_BENCH_TESTS)" '$(C0_DESIGN_EDIT)' $< > $@

# Every bench test on the RTL, one at a time; the target fails if any failed.
c0-rtl-sim: $(C0)/patched $(C0)/design.json
	@mkdir -p $(C0)/sim
	@rm -f $(C0)/sim/summary.txt
	@failed=0; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +/_/g; s/=//g'); \
	  log=$(abspath $(C0))/sim/$$name.log; \
	  if $(BENCH_SIM) $(RTL) $(C0)/model/fold_model.sv $(C0)/tb/fold_engine_tb.sv $$plusargs > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log; then \
	    echo "pass $$plusargs" | tee -a $(C0)/sim/summary.txt; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$plusargs ($$(grep -m1 '^INFO .* errors, first' $$log || tail -1 $$log))" | tee -a $(C0)/sim/summary.txt; \
	  fi; \
	done < <(jq -r '.bench.plusargs[]' $(C0)/design.json; echo "+test=passthrough"; echo "+test=group_map +seed=2"); \
	echo "$$failed failed" | tee -a $(C0)/sim/summary.txt; \
	test $$failed -eq 0

# Own benches of the memory clocks
-include tb/memory_clocks.mk

# Own bench of the issuer's tag lookup, which kills a mutant that the bench leaves
include tb/issuer_lookup.mk

# Own bench of the self-test on both read ports of the staging banks
include tb/port1_self_test.mk

# Stuck-at classes of the memory clock gate enables, in mission mode and in the self-test
include tb/gate_faults.mk

# Cases of the scan rate, invalidations, return framing, idle and APB completion against a core reset
include tb/engine_cases.mk
