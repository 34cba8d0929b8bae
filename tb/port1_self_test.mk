# Own bench of the staging banks' read port 1 under the self-test, included by tb/c0.mk

# Expanded late, because this file can be read before the Makefile sets BUILD
PORT1_TEST = $(BUILD)/port1_self_test
PORT1_TEST_TOP := port1_self_test_tb
PORT1_TEST_BENCH := tb/port1_self_test_tb.sv
PORT1_TEST_TESTS := clean port1_stuck port0_stuck port1_address

.PHONY: port1-self-test-bench port1-self-test-bench-negative port1-self-test-rtl-runs

# Runs
# $(call port1_test_runs,RTL FILES,FOLDER,TESTS) runs every test in four states and in two states and
# lists each run in FOLDER/runs as: simulator, test, exit status, log. A two-state build that fails lists
# its tests with the status "build". That build runs a make of its own, which gets none of this make's
# options. The memory models print a line for every access, about 36,000 in a self-test, so those lines
# are left out of the logs.
PORT1_TEST_QUIET := grep -v -E '^ *[0-9]+ (Reading|Writing) '

define port1_test_runs
rm -rf $(2) && mkdir -p $(2)/four_state $(2)/two_state && : > $(2)/runs; \
for test in $(3); do \
  log=$(2)/four_state/$$test.log; \
  { $(call OWN_BENCH_SIM,$(PORT1_TEST_TOP)) $(1) $(PORT1_TEST_BENCH) +test=$$test 2>&1; echo "exit status $$?"; } \
    | $(PORT1_TEST_QUIET) > $$log || true; \
  status=$$(sed -n 's/^exit status //p' $$log); \
  echo "four-state $$test $${status:-none} $$log" >> $(2)/runs; \
done; \
if MAKEFLAGS= $(call OWN_BENCH_VERILATE,$(PORT1_TEST_TOP),$(2)/two_state/build) $(1) $(PORT1_TEST_BENCH) \
    > $(2)/two_state/build.log 2>&1; then \
  for test in $(3); do \
    log=$(2)/two_state/$$test.log; \
    { $(2)/two_state/build/V$(PORT1_TEST_TOP) +test=$$test 2>&1; echo "exit status $$?"; } \
      | $(PORT1_TEST_QUIET) > $$log || true; \
    status=$$(sed -n 's/^exit status //p' $$log); \
    echo "two-state $$test $${status:-none} $$log" >> $(2)/runs; \
  done; \
else \
  for test in $(3); do echo "two-state $$test build $(2)/two_state/build.log" >> $(2)/runs; done; \
fi
endef

# Verdicts
# A run passes only on exit status 0 with the bench's PASS line, and is judged failing only on the
# bench's FAIL line. A run with neither did not run to its end.
define port1_test_verdicts
while read -r simulator test status log; do \
  if [ "$$status" = 0 ] && grep -q "^PORT1 SELF-TEST PASS $$test:" $$log; then \
    echo "PASS $$test $$simulator: $$(grep -m1 "^PORT1 SELF-TEST PASS" $$log | sed 's/^PORT1 SELF-TEST PASS [a-z0-9_]*: //')"; \
  elif grep -q "^PORT1 SELF-TEST FAIL $$test:" $$log; then \
    echo "FAIL $$test $$simulator: $$(grep -m1 "^PORT1 SELF-TEST ERROR" $$log | sed 's/^PORT1 SELF-TEST ERROR //')"; \
  else \
    echo "FAIL $$test $$simulator: did not run to its end (status $$status, $$log)"; \
  fi; \
done < $(1)
endef

# Bench on the RTL
port1-self-test-rtl-runs:
	@$(call port1_test_runs,$(RTL),$(PORT1_TEST)/rtl,$(PORT1_TEST_TESTS))
	@$(call port1_test_verdicts,$(PORT1_TEST)/rtl/runs) | tee $(PORT1_TEST)/rtl/verdicts

port1-self-test-bench: port1-self-test-rtl-runs
	@failed=$$(grep -c -v '^PASS ' $(PORT1_TEST)/rtl/verdicts || true); \
	runs=$$(wc -l < $(PORT1_TEST)/rtl/verdicts); \
	echo "port-1 self-test bench: $$runs runs, $$failed failed"; \
	test "$$runs" -eq $$((2 * $(words $(PORT1_TEST_TESTS)))) && test "$$failed" -eq 0

# Mutants
# Each copies the RTL and applies one sed edit to the file named. A mutant is caught when one test ends
# with the bench's FAIL line in both simulators, and a run counts only where the same test passes on the
# RTL in this make call. An edit that changes nothing stops the target.
PORT1_TEST_MUTANT_TESTS := port1_stuck port1_address

# Wrapper's all-zeros and all-ones bits tied high, so every port-1 word looks solid in either background
port1_mutant_tied_file := fold_sram_512x32.v
port1_mutant_tied_edit := s/assign test_port1_zeros = ~|port1_read_data;/assign test_port1_zeros = 1'b1;/; s/assign test_port1_ones = &port1_read_data;/assign test_port1_ones = 1'b1;/

# Wrapper's all-zeros bit tied high
port1_mutant_zeros_high_file := fold_sram_512x32.v
port1_mutant_zeros_high_edit := s/assign test_port1_zeros = ~|port1_read_data;/assign test_port1_zeros = 1'b1;/

# Wrapper's all-ones bit tied high
port1_mutant_ones_high_file := fold_sram_512x32.v
port1_mutant_ones_high_edit := s/assign test_port1_ones = &port1_read_data;/assign test_port1_ones = 1'b1;/

# All-zeros bit of staging bank 0 alone tied high, as the self-test sees it
port1_mutant_bank0_zeros_high_file := fold_engine.v
port1_mutant_bank0_zeros_high_edit := s/\.port1_zeros *(stage_port1_zeros)/.port1_zeros (stage_port1_zeros | 4'b0001)/

# All-ones bit of staging bank 3 alone tied high, as the self-test sees it
port1_mutant_bank3_ones_high_file := fold_engine.v
port1_mutant_bank3_ones_high_edit := s/\.port1_ones *(stage_port1_ones)/.port1_ones (stage_port1_ones | 4'b1000)/

# Self-test takes either solid word as good, whatever the background
port1_mutant_either_solid_file := fold_self_test.v
port1_mutant_either_solid_edit := s/port1_solid = expect_ones ? port1_ones_register : port1_zeros_register;/port1_solid = port1_ones_register | port1_zeros_register;/

# Self-test ignores the port-1 bits
port1_mutant_ignored_file := fold_self_test.v
port1_mutant_ignored_edit := s/port1_wrong = {1'b0, ~port1_solid, 4'b0000};/port1_wrong = 9'd0;/

# Port 1 of staging bank b sets fail bit 5 + b
port1_mutant_shifted_file := fold_self_test.v
port1_mutant_shifted_edit := s/port1_wrong = {1'b0, ~port1_solid, 4'b0000};/port1_wrong = {~port1_solid, 5'b00000};/

# Port-1 select left with the destination stream during the self-test
port1_mutant_unselected_file := fold_sram_512x32.v
port1_mutant_unselected_edit := s/assign port1_select = test_active ? test_enable_port0 && !test_write : port1_enable;/assign port1_select = port1_enable;/

# Port-1 address left with the destination stream during the self-test
port1_mutant_address_file := fold_sram_512x32.v
port1_mutant_address_edit := s/assign port1_select_address = test_active ? test_address : port1_address;/assign port1_select_address = port1_address;/

PORT1_TEST_MUTANTS := tied zeros_high ones_high bank0_zeros_high bank3_ones_high either_solid ignored shifted \
  unselected address

# $(call port1_test_mutant,NAME) checks one mutant and counts it in the shell variable missed. Each test
# is listed once for every simulator in which it caught the mutant, so uniq -d keeps those that caught it
# in both.
define port1_test_mutant
folder=$(PORT1_TEST)/mutants/$(1); \
rm -rf $$folder && mkdir -p $$folder/rtl && cp $(RTL) $$folder/rtl/; \
sed -i -e "$(port1_mutant_$(1)_edit)" $$folder/rtl/$(port1_mutant_$(1)_file); \
if diff -u rtl/$(port1_mutant_$(1)_file) $$folder/rtl/$(port1_mutant_$(1)_file) > $$folder/edit.diff; then \
  echo "mutant $(1): the edit does not change $(port1_mutant_$(1)_file)"; exit 1; \
fi; \
$(call port1_test_runs,$(addprefix $(PORT1_TEST)/mutants/$(1)/rtl/,$(notdir $(RTL))),$(PORT1_TEST)/mutants/$(1)/runs,$(PORT1_TEST_MUTANT_TESTS)); \
$(call port1_test_verdicts,$(PORT1_TEST)/mutants/$(1)/runs/runs) > $$folder/verdicts; \
caught_by=""; \
while read -r verdict test simulator detail; do \
  base=$$(awk -v test=$$test -v simulator=$$simulator '$$2 == test && $$3 == simulator { print $$1 }' \
    $(PORT1_TEST)/rtl/verdicts); \
  if [ "$$base" != PASS ]; then \
    echo "  $(1) $$test $${simulator%:} not judged, the test does not pass on the RTL"; \
  elif [ "$$verdict" = FAIL ] && [[ "$$detail" != "did not run"* ]]; then \
    echo "  $(1) $$test $${simulator%:} fails: $$detail"; caught_by="$$caught_by $$test"; \
  else \
    echo "  $(1) $$test $${simulator%:} $$verdict"; \
  fi; \
done < $$folder/verdicts; \
killers=$$(tr ' ' '\n' <<< "$$caught_by" | sed '/^$$/d' | sort | uniq -d | xargs); \
if [ -n "$$killers" ]; then \
  echo "caught $(1) by $$killers"; \
else \
  echo "MISSED $(1): no test fails in both simulators"; missed=$$((missed + 1)); \
fi
endef

port1-self-test-bench-negative: port1-self-test-rtl-runs
	@missed=0; \
	$(foreach mutant,$(PORT1_TEST_MUTANTS),$(call port1_test_mutant,$(mutant));) \
	echo "port-1 self-test mutants: $(words $(PORT1_TEST_MUTANTS)) run, $$missed not caught"; \
	test $$missed -eq 0
