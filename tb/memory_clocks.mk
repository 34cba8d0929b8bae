# Own benches of the memory port clocks, included by tb/c0.mk

MEMORY_CLOCKS := $(BUILD)/memory_clocks
MEMORY_CLOCK_TOP := memory_clocks_tb
MEMORY_CLOCK_BENCH := tb/memory_clocks_tb.sv
MEMORY_CLOCK_TESTS := reset mission self_test scan

.PHONY: memory-clock-benches memory-clock-benches-negative

# Runs
# $(call memory_clock_runs,RTL FILES,FOLDER,TESTS) runs every test in four states and in two states
# and lists each run in FOLDER/runs as: simulator, test, exit status, log. A two-state build that fails
# lists its tests with the status "build".
define memory_clock_runs
rm -rf $(2) && mkdir -p $(2)/four_state $(2)/two_state && : > $(2)/runs; \
for test in $(3); do \
  log=$(2)/four_state/$$test.log; \
  $(call OWN_BENCH_SIM,$(MEMORY_CLOCK_TOP)) $(1) $(MEMORY_CLOCK_BENCH) +test=$$test > $$log 2>&1 \
    && status=0 || status=$$?; \
  echo "four-state $$test $$status $$log" >> $(2)/runs; \
done; \
if $(call OWN_BENCH_VERILATE,$(MEMORY_CLOCK_TOP),$(2)/two_state/build) $(1) $(MEMORY_CLOCK_BENCH) \
    > $(2)/two_state/build.log 2>&1; then \
  for test in $(3); do \
    log=$(2)/two_state/$$test.log; \
    $(2)/two_state/build/V$(MEMORY_CLOCK_TOP) +test=$$test > $$log 2>&1 && status=0 || status=$$?; \
    echo "two-state $$test $$status $$log" >> $(2)/runs; \
  done; \
else \
  for test in $(3); do echo "two-state $$test build $(2)/two_state/build.log" >> $(2)/runs; done; \
fi
endef

# Verdicts
# A run passes only on exit status 0 with the bench's PASS line, and is judged failing only on the
# bench's FAIL line. A run with neither did not run to its end.
define memory_clock_verdicts
while read -r simulator test status log; do \
  if [ "$$status" = 0 ] && grep -q "^MEMORY CLOCKS PASS $$test:" $$log; then \
    echo "PASS $$test $$simulator: $$(grep -m1 "^MEMORY CLOCKS PASS" $$log | sed 's/^MEMORY CLOCKS PASS [a-z_]*: //')"; \
  elif grep -q "^MEMORY CLOCKS FAIL $$test:" $$log; then \
    echo "FAIL $$test $$simulator: $$(grep -m1 "^MEMORY CLOCKS ERROR" $$log | sed 's/^MEMORY CLOCKS ERROR //')"; \
  else \
    echo "FAIL $$test $$simulator: did not run to its end (status $$status, $$log)"; \
  fi; \
done < $(1)
endef

# Benches on the RTL
memory-clock-benches:
	@$(call memory_clock_runs,$(RTL),$(MEMORY_CLOCKS)/rtl,$(MEMORY_CLOCK_TESTS))
	@$(call memory_clock_verdicts,$(MEMORY_CLOCKS)/rtl/runs) | tee $(MEMORY_CLOCKS)/rtl/verdicts
	@failed=$$(grep -c -v '^PASS ' $(MEMORY_CLOCKS)/rtl/verdicts || true); \
	runs=$$(wc -l < $(MEMORY_CLOCKS)/rtl/verdicts); \
	echo "memory clock benches: $$runs runs, $$failed failed"; \
	test "$$runs" -eq $$((2 * $(words $(MEMORY_CLOCK_TESTS)))) && test "$$failed" -eq 0

# Mutants
# Each copies the RTL, applies one sed edit to the files named, and must make every listed bench fail
# in both simulators. An edit that changes none of its files stops the mutant, so it is never counted
# as caught. A run counts only where the same bench passes on the RTL (memory-clock-benches), because
# a bench that already fails there cannot show that it catches the mutant.

# Gate enables tied high, which clocks every port in every cycle as A0 did
mutant_ungated_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_ungated_edit := s/port0_gate_enable = port0_enable || port0_selected || test_active;/port0_gate_enable = 1'b1;/
mutant_ungated_tests := reset mission

# No trailing edge after the last selected cycle
mutant_no_trailing_edge_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_no_trailing_edge_edit := s/ || port\([01]\)_selected || / || /
mutant_no_trailing_edge_tests := mission

# Staging read ports gated by the write enable
mutant_read_on_write_enable_files := fold_sram_512x32.v
mutant_read_on_write_enable_edit := s/port1_gate_enable = port1_enable || port1_selected || test_active;/port1_gate_enable = port0_enable || port0_selected || test_active;/
mutant_read_on_write_enable_tests := mission

# A plain AND gate in place of the latch-based gate, which passes the enable's changes after the edge
mutant_and_gate_files := fold_clock_gate.v
mutant_and_gate_edit := /sky130_fd_sc_hd__sdlclkp_1 u_cell (/,/);/c\  assign gated_clk = clk & (enable | test_enable);
mutant_and_gate_tests := mission

# Gate enables without the self-test flag
mutant_no_test_flag_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_no_test_flag_edit := s/_selected || test_active;/_selected;/
mutant_no_test_flag_tests := self_test

# Gate enables from the selects that the memory sees, which clock only the accesses of the self-test
mutant_test_selects_only_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_test_selects_only_edit := s/port0_gate_enable = port0_enable || port0_selected || test_active;/port0_gate_enable = enable || port0_selected;/; s/port1_gate_enable = port1_enable || port1_selected || test_active;/port1_gate_enable = port1_enable || port1_selected;/
mutant_test_selects_only_tests := self_test

# Test enables of the gates tied low
mutant_test_enable_low_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_test_enable_low_edit := s/\.test_enable (test_mode)/.test_enable (1'b0)/
mutant_test_enable_low_tests := scan

# Unused read ports clocked
mutant_unused_clocked_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_unused_clocked_edit := s/assign port1_clock = 1'b0;/assign port1_clock = clk;/; s/\.clk1   (1'b0)/.clk1   (clk)/
mutant_unused_clocked_tests := reset mission self_test scan

# Trailing registers never loaded after the reset, which keeps the reset's edges but drops the trailing
# edge after each selected cycle
mutant_trailing_register_cleared_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_trailing_register_cleared_edit := s/_selected <= [a-z0-9_]*;/_selected <= 1'b0;/
mutant_trailing_register_cleared_tests := mission

# Trailing registers cleared by the core reset, which stops the port clocks through the reset
mutant_reset_clears_files := fold_sram_512x32.v fold_sram_256x32.v
mutant_reset_clears_edit := s/_selected <= 1'b1;/_selected <= 1'b0;/
mutant_reset_clears_tests := reset mission self_test

MEMORY_CLOCK_MUTANTS := ungated no_trailing_edge read_on_write_enable and_gate no_test_flag test_selects_only \
  test_enable_low unused_clocked trailing_register_cleared reset_clears

define memory_clock_mutant
.PHONY: memory-clock-mutant-$(1)
memory-clock-mutant-$(1):
	@test -s $(MEMORY_CLOCKS)/rtl/verdicts || { echo "mutant $(1): no verdicts of the RTL, run memory-clock-benches first"; exit 1; }
	@rm -rf $(MEMORY_CLOCKS)/mutants/$(1) && mkdir -p $(MEMORY_CLOCKS)/mutants/$(1)/rtl
	@cp $(RTL) $(MEMORY_CLOCKS)/mutants/$(1)/rtl/
	@for file in $(mutant_$(1)_files); do \
	  sed -i -e "$(mutant_$(1)_edit)" $(MEMORY_CLOCKS)/mutants/$(1)/rtl/$$$$file; \
	  if diff -u rtl/$$$$file $(MEMORY_CLOCKS)/mutants/$(1)/rtl/$$$$file >> $(MEMORY_CLOCKS)/mutants/$(1)/edit.diff; then \
	    echo "mutant $(1): the edit does not change $$$$file"; exit 1; \
	  fi; \
	done
	@$$(call memory_clock_runs,$(addprefix $(MEMORY_CLOCKS)/mutants/$(1)/rtl/,$(notdir $(RTL))),$(MEMORY_CLOCKS)/mutants/$(1)/runs,$(mutant_$(1)_tests))
	@$$(call memory_clock_verdicts,$(MEMORY_CLOCKS)/mutants/$(1)/runs/runs) > $(MEMORY_CLOCKS)/mutants/$(1)/verdicts
	@survived=0; \
	while read -r verdict test simulator detail; do \
	  base=$$$$(awk -v test=$$$$test -v simulator=$$$$simulator '$$$$2 == test && $$$$3 == simulator { print $$$$1 }' \
	    $(MEMORY_CLOCKS)/rtl/verdicts); \
	  if [ "$$$$base" != PASS ]; then \
	    echo "MISSED $(1) by $$$$test $$$$simulator not judged, the bench does not pass on the RTL"; survived=1; \
	  elif [ "$$$$verdict" = FAIL ] && [[ "$$$$detail" != "did not run"* ]]; then \
	    echo "caught $(1) by $$$$test $$$$simulator $$$$detail"; \
	  else \
	    echo "MISSED $(1) by $$$$test $$$$simulator $$$$verdict $$$$detail"; survived=1; \
	  fi; \
	done < $(MEMORY_CLOCKS)/mutants/$(1)/verdicts; \
	test $$$$survived -eq 0
endef

$(foreach mutant,$(MEMORY_CLOCK_MUTANTS),$(eval $(call memory_clock_mutant,$(mutant))))

memory-clock-benches-negative:
	@mkdir -p $(MEMORY_CLOCKS)
	@$(MAKE) --no-print-directory memory-clock-benches > $(MEMORY_CLOCKS)/benches.log 2>&1 || true
	@grep -v '^make' $(MEMORY_CLOCKS)/benches.log
	@missed=0; \
	for mutant in $(MEMORY_CLOCK_MUTANTS); do \
	  $(MAKE) --no-print-directory memory-clock-mutant-$$mutant || missed=$$((missed + 1)); \
	done; \
	echo "memory clock mutants: $(words $(MEMORY_CLOCK_MUTANTS)) run, $$missed not caught"; \
	test $$missed -eq 0
