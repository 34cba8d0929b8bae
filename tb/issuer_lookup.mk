# Own bench of the read issuer's return-tag lookup, included by tb/c0.mk

ISSUER_LOOKUP := $(BUILD)/issuer_lookup
ISSUER_LOOKUP_TOP := issuer_lookup_tb
ISSUER_LOOKUP_BENCH := tb/issuer_lookup_tb.sv

.PHONY: issuer-lookup-bench issuer-lookup-bench-negative issuer-invalidation-bench issuer-invalidation-bench-negative

# Runs
# $(call issuer_lookup_runs,RTL FILES,FOLDER[,PLUSARGS]) runs the bench in four states and in two states
# and lists each run in FOLDER/runs as: simulator, exit status, log. A two-state build that fails is
# listed with the status "build".
define issuer_lookup_runs
rm -rf $(2) && mkdir -p $(2)/two_state && : > $(2)/runs; \
log=$(2)/four_state.log; \
/usr/bin/time -f '%e s' -o $(2)/four_state.time $(call OWN_BENCH_SIM,$(ISSUER_LOOKUP_TOP)) $(1) \
  $(ISSUER_LOOKUP_BENCH) $(3) > $$log 2>&1 && status=0 || status=$$?; \
echo "four-state $$status $$log" >> $(2)/runs; \
if /usr/bin/time -f '%e s' -o $(2)/two_state/build.time \
    $(call OWN_BENCH_VERILATE,$(ISSUER_LOOKUP_TOP),$(2)/two_state/build) $(1) $(ISSUER_LOOKUP_BENCH) \
    > $(2)/two_state/build.log 2>&1; then \
  log=$(2)/two_state/run.log; \
  /usr/bin/time -f '%e s' -o $(2)/two_state/run.time $(2)/two_state/build/V$(ISSUER_LOOKUP_TOP) $(3) > $$log 2>&1 \
    && status=0 || status=$$?; \
  echo "two-state $$status $$log" >> $(2)/runs; \
else \
  echo "two-state build $(2)/two_state/build.log" >> $(2)/runs; \
fi
endef

# Verdicts
# A run passes only on exit status 0 with the bench's PASS line, and is judged failing only on the
# bench's FAIL line. A run with neither did not run to its end.
define issuer_lookup_verdicts
while read -r simulator status log; do \
  if [ "$$status" = 0 ] && grep -q '^ISSUER LOOKUP PASS:' $$log; then \
    echo "PASS $$simulator: $$(grep -m1 '^ISSUER LOOKUP PASS:' $$log | sed 's/^ISSUER LOOKUP PASS: //')"; \
  elif grep -q '^ISSUER LOOKUP FAIL:' $$log; then \
    echo "FAIL $$simulator: $$(grep -m1 '^ISSUER LOOKUP ERROR' $$log | sed 's/^ISSUER LOOKUP ERROR //')"; \
  else \
    echo "FAIL $$simulator: did not run to its end (status $$status, $$log)"; \
  fi; \
done < $(1)
endef

# Bench on the RTL
issuer-lookup-bench:
	@$(call issuer_lookup_runs,$(RTL),$(ISSUER_LOOKUP)/rtl)
	@$(call issuer_lookup_verdicts,$(ISSUER_LOOKUP)/rtl/runs) | tee $(ISSUER_LOOKUP)/rtl/verdicts
	@test "$$(grep -c '^PASS ' $(ISSUER_LOOKUP)/rtl/verdicts)" -eq 2

# Mutant
# The sign-off's mutation check left bit 20 of the location found for tag 5 stuck at 0. The copy of
# the RTL clears that bit inside the lookup's match for tag 5, which is the same logic. An edit that
# matches no line stops the target, so a missed edit is never counted as caught.
issuer_lookup_mutant_file := fold_read_issuer.v
issuer_lookup_mutant_edit := s/^\( *\)found_location = locations\[27\*index +: 27\];/&\n\1if (index == 5) found_location[20] = 1'b0;/

# Passes only when the bench passes on the RTL in both simulators and fails on the mutant in both
# with an error, not by stopping short.
issuer-lookup-bench-negative: issuer-lookup-bench
	@rm -rf $(ISSUER_LOOKUP)/mutant && mkdir -p $(ISSUER_LOOKUP)/mutant/rtl
	@cp $(RTL) $(ISSUER_LOOKUP)/mutant/rtl/
	@sed -i -e "$(issuer_lookup_mutant_edit)" $(ISSUER_LOOKUP)/mutant/rtl/$(issuer_lookup_mutant_file)
	@if diff -u rtl/$(issuer_lookup_mutant_file) $(ISSUER_LOOKUP)/mutant/rtl/$(issuer_lookup_mutant_file) \
	    > $(ISSUER_LOOKUP)/mutant/edit.diff; then \
	  echo "mutant: the edit does not change $(issuer_lookup_mutant_file)"; exit 1; \
	fi
	@test "$$(grep -c '^+ ' $(ISSUER_LOOKUP)/mutant/edit.diff)" -eq 1
	@$(call issuer_lookup_runs,$(addprefix $(ISSUER_LOOKUP)/mutant/rtl/,$(notdir $(RTL))),$(ISSUER_LOOKUP)/mutant/runs)
	@$(call issuer_lookup_verdicts,$(ISSUER_LOOKUP)/mutant/runs/runs) > $(ISSUER_LOOKUP)/mutant/verdicts
	@missed=0; \
	while read -r verdict simulator detail; do \
	  if [ "$$verdict" = FAIL ] && [[ "$$detail" != "did not run"* ]]; then \
	    echo "caught by $$simulator $$detail"; \
	  else \
	    echo "MISSED by $$simulator $$verdict $$detail"; missed=$$((missed + 1)); \
	  fi; \
	done < $(ISSUER_LOOKUP)/mutant/verdicts; \
	runs=$$(wc -l < $(ISSUER_LOOKUP)/mutant/verdicts); \
	echo "issuer lookup mutant: $$runs runs, $$missed missed"; \
	test "$$runs" -eq 2 && test "$$missed" -eq 0

# Invalidations of units on their tags
# The same bench with +invalidate invalidates every unit while it waits on its tag.
issuer-invalidation-bench:
	@$(call issuer_lookup_runs,$(RTL),$(ISSUER_LOOKUP)/invalidation,+invalidate)
	@$(call issuer_lookup_verdicts,$(ISSUER_LOOKUP)/invalidation/runs) | tee $(ISSUER_LOOKUP)/invalidation/verdicts
	@test "$$(grep -c '^PASS ' $(ISSUER_LOOKUP)/invalidation/verdicts)" -eq 2

# The sign-off's mutation check on c0-16 left bit 10 of tag 25's stored location inverted in the
# invalidation compare. The copy inverts that bit in entry 25's compare alone.
issuer_invalidation_mutant_edit := s/^\( *\)assign inv_match\[entry\] = inv_valid \& in_use\[entry\] \& (location == inv_location);/\1assign inv_match[entry] = inv_valid \& in_use[entry] \& ((entry == 25 ? location ^ 27'h400 : location) == inv_location);/

issuer-invalidation-bench-negative: issuer-invalidation-bench
	@rm -rf $(ISSUER_LOOKUP)/invalidation_mutant && mkdir -p $(ISSUER_LOOKUP)/invalidation_mutant/rtl
	@cp $(RTL) $(ISSUER_LOOKUP)/invalidation_mutant/rtl/
	@sed -i -e "$(issuer_invalidation_mutant_edit)" $(ISSUER_LOOKUP)/invalidation_mutant/rtl/fold_read_issuer.v
	@if cmp -s rtl/fold_read_issuer.v $(ISSUER_LOOKUP)/invalidation_mutant/rtl/fold_read_issuer.v; then \
	  echo "mutant: the edit does not change fold_read_issuer.v"; exit 1; \
	fi
	@$(call issuer_lookup_runs,$(addprefix $(ISSUER_LOOKUP)/invalidation_mutant/rtl/,$(notdir $(RTL))),$(ISSUER_LOOKUP)/invalidation_mutant/runs,+invalidate)
	@$(call issuer_lookup_verdicts,$(ISSUER_LOOKUP)/invalidation_mutant/runs/runs) > $(ISSUER_LOOKUP)/invalidation_mutant/verdicts
	@missed=0; \
	while read -r verdict simulator detail; do \
	  if [ "$$verdict" = FAIL ] && [[ "$$detail" != "did not run"* ]]; then \
	    echo "caught by $$simulator $$detail"; \
	  else \
	    echo "MISSED by $$simulator $$verdict $$detail"; missed=$$((missed + 1)); \
	  fi; \
	done < $(ISSUER_LOOKUP)/invalidation_mutant/verdicts; \
	runs=$$(wc -l < $(ISSUER_LOOKUP)/invalidation_mutant/verdicts); \
	echo "issuer invalidation mutant: $$runs runs, $$missed missed"; \
	test "$$runs" -eq 2 && test "$$missed" -eq 0
