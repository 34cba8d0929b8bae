# Stuck-at faults on the memory port clock gates, included by the Makefile
#
# Every fault runs the locked bench's memory tests and an own self-test bench on a copy of the RTL, and
# the table of what each run saw must equal tb/gate_faults_expected.tsv. The variables are expanded in
# the recipes alone, so this file can also be read ahead of the Makefile (make --eval).

GATE_FAULTS = $(BUILD)/gate_faults
GATE_FAULTS_EXPECTED = tb/gate_faults_expected.tsv
GATE_FAULT_RTL = $(addprefix $(GATE_FAULTS)/rtl/,$(notdir $(RTL)))
GATE_FAULT_PORTS = heap_bank0_port0 bitmap_bank0_port0 stage_bank0_port0 stage_bank0_port1 group_map_port0
GATE_FAULT_NETS = gate_enable port_enable gate_branch trailing_register
GATE_FAULT_LIST = none:none:0 $(foreach port,$(GATE_FAULT_PORTS),$(foreach net,$(GATE_FAULT_NETS),$(port):$(net):0 $(port):$(net):1))

# Locked bench tests that use the memories, separated by commas. The first is the sustained workload,
# whose run gives the edge counts of the table.
GATE_FAULT_TESTS = +test=workload, +test=heap, +test=invalidation, +test=core_reset, +test=self_test, +test=group_map +seed=2

# The own self-test bench runs for every fault unless this is no.
GATE_FAULT_SELF_TEST = yes

# A run that takes longer than this many seconds is stopped and counts as not ended.
GATE_FAULT_RUN_LIMIT = 300

# The memory model prints every access, which only fills the logs.
GATE_FAULT_LOG_FILTER = grep -v -e ' Reading ' -e ' Writing '

.PHONY: gate-fault-classes gate-fault-compare gate-fault-observation-negative

# RTL copy
# The patch gives each wrapper's port enable an internal branch net, so that a fault can be forced on
# the branch without touching the unit that drives the port, a second branch from it into the gate's OR
# alone, and the gate's enable pin a net of its own behind the observation register. The simulator
# collapses a module port onto the net that it connects: without that net, a force on the gate's enable
# port also moved the wrapper's gate enable wire and the observation register that samples it.
define gate_fault_copy
rm -rf $(GATE_FAULTS)/rtl && mkdir -p $(GATE_FAULTS)/rtl; \
cp $(RTL) $(GATE_FAULTS)/rtl/; \
patch -s -p1 -F0 --no-backup-if-mismatch -d $(GATE_FAULTS) < tb/gate_faults_branch.patch
endef

# Runs
# Each fault gets one folder with a log per locked bench test and, unless GATE_FAULT_SELF_TEST is no, one
# of the self-test bench. The list $(GATE_FAULTS)/runs/list holds one line a run: fault folder, test
# name, exit status.
define gate_fault_runs
rm -rf $(GATE_FAULTS)/runs && mkdir -p $(GATE_FAULTS)/runs && : > $(GATE_FAULTS)/runs/list; \
for fault in $(GATE_FAULT_LIST); do \
  IFS=: read -r port net stuck <<< "$$fault"; \
  folder=$(GATE_FAULTS)/runs/$$port.$$net.$$stuck; \
  mkdir -p $$folder; \
  faultargs="+fault_port=$$port +fault_net=$$net +stuck_at=$$stuck"; \
  while read -r plusargs; do \
    [ -n "$$plusargs" ] || continue; \
    name=$$(echo "$$plusargs" | sed 's/+test=//; s/ +/_/g; s/=//g'); \
    status=0; \
    timeout $(GATE_FAULT_RUN_LIMIT) $(BENCH_SIM) $(GATE_FAULT_RTL) $(C0)/model/fold_model.sv $(C0)/tb/fold_engine_tb.sv \
      tb/gate_faults_force.sv $$plusargs $$faultargs 2>&1 | $(GATE_FAULT_LOG_FILTER) > $$folder/$$name.log || status=$$?; \
    echo "$$folder $$name $$status" >> $(GATE_FAULTS)/runs/list; \
  done < <(echo "$(GATE_FAULT_TESTS)" | tr ',' '\n' | sed 's/^ *//; s/ *$$//'); \
  if [ "$(GATE_FAULT_SELF_TEST)" != no ]; then \
    status=0; \
    timeout $(GATE_FAULT_RUN_LIMIT) $(call OWN_BENCH_SIM,gate_faults_tb) $(GATE_FAULT_RTL) tb/gate_faults_tb.sv \
      tb/gate_faults_force.sv $$faultargs 2>&1 | $(GATE_FAULT_LOG_FILTER) > $$folder/memory_self_test.log || status=$$?; \
    echo "$$folder memory_self_test $$status" >> $(GATE_FAULTS)/runs/list; \
  fi; \
  echo "ran $$port $$net $$stuck"; \
done
endef

# Table
# Mission is pass when every locked bench test ends with its PASS line and exit status 0, FAIL when one
# ends with its FAIL line, and "no end" when one has neither or lacks the edge counts printed at its end.
# The edge and access counts are those of the faulted port in the workload run; the fault-free run gives
# one row for each port.
#
# observed_captures stands for what scan capture would see of the fault. It counts the workload edges at
# which the port's gate observation register takes a value other than the fault-free gate enable, so a
# count above 0 means that a capture in one of those states would shift out a wrong bit. No ATPG is run:
# whether a capture pattern reaches such a state is not shown here. That the observation registers are on
# a scan chain comes from the checks of the final netlist (scan-shift, observation-check), not from this
# bench.
define gate_fault_table
table=$(GATE_FAULTS)/table.tsv; \
printf 'port\tnet\tstuck_at\tmission\tfailing_tests\tself_test\tedges\textra_edges\tmissing_edges\textra_accesses\tlost_accesses\tobserved_captures\n' > $$table; \
first_test=$$(echo "$(GATE_FAULT_TESTS)" | cut -d, -f1 | sed 's/+test=//; s/^ *//; s/ *$$//; s/ +/_/g; s/=//g'); \
for fault in $(GATE_FAULT_LIST); do \
  IFS=: read -r port net stuck <<< "$$fault"; \
  folder=$(GATE_FAULTS)/runs/$$port.$$net.$$stuck; \
  mission=pass; \
  failing=""; \
  while read -r run_folder test status; do \
    [ "$$run_folder" = "$$folder" ] && [ "$$test" != memory_self_test ] || continue; \
    log=$$folder/$$test.log; \
    if ! grep -q '^GATE FAULTS PORT ' $$log; then \
      mission="no end"; failing="$$failing,$$test"; \
    elif [ "$$status" = 0 ] && grep -q '^BENCH PASS' $$log; then \
      :; \
    elif grep -q '^BENCH FAIL' $$log; then \
      [ "$$mission" = "no end" ] || mission=FAIL; \
      failing="$$failing,$$test"; \
    else \
      mission="no end"; failing="$$failing,$$test"; \
    fi; \
  done < $(GATE_FAULTS)/runs/list; \
  failing=$${failing#,}; \
  if [ "$(GATE_FAULT_SELF_TEST)" != no ]; then \
    self_test=$$(sed -n 's/^GATE FAULTS SELF-TEST //p' $$folder/memory_self_test.log | head -1); \
    grep -q '^GATE FAULTS PORT ' $$folder/memory_self_test.log || self_test="no end"; \
  else \
    self_test="not run"; \
  fi; \
  for monitored in $(GATE_FAULT_PORTS); do \
    [ "$$port" = none ] || [ "$$monitored" = "$$port" ] || continue; \
    counts=$$(awk -v port=$$monitored '$$1 == "GATE" && $$3 == "PORT" && $$4 == port && $$21 == "wrong" \
      { print $$6 "\t" $$10 "\t" $$12 "\t" $$16 "\t" $$18 "\t" $$22 }' $$folder/$$first_test.log); \
    [ -n "$$counts" ] || counts="-\t-\t-\t-\t-\t-"; \
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%b\n' $$monitored $$net $$([ "$$port" = none ] && echo - || echo $$stuck) \
      "$$mission" "$${failing:--}" "$${self_test:-no end}" "$$counts" >> $$table; \
  done; \
done; \
column -t -s "$$(printf '\t')" $$table
endef

# Comparison with the expected rows, whose lines starting with # are notes
# Every run must also show no leak, that is no net beside the forced one that differs from its driver.
define gate_fault_compare
test -s $(GATE_FAULTS)/table.tsv || { echo "gate faults: no table, run gate-fault-classes"; exit 1; }; \
failed=0; \
leaks=$$(awk '$$1 == "GATE" && $$3 == "PORT" && ($$25 != "leaks" || $$26 != 0) { print FILENAME ": " $$0 }' \
  $(GATE_FAULTS)/runs/*/*.log) || failed=1; \
if [ -n "$$leaks" ]; then \
  echo "gate faults: a force moved a net beside it, or a count line is malformed"; echo "$$leaks"; failed=1; \
fi; \
if grep -q 'no end' $(GATE_FAULTS)/table.tsv; then \
  echo "gate faults: a run did not end"; grep 'no end' $(GATE_FAULTS)/table.tsv; failed=1; \
fi; \
if ! diff -u <(grep -v '^#' $(GATE_FAULTS_EXPECTED)) $(GATE_FAULTS)/table.tsv > $(GATE_FAULTS)/table.diff; then \
  echo "gate faults: rows differ from $(GATE_FAULTS_EXPECTED)"; cat $(GATE_FAULTS)/table.diff; failed=1; \
fi; \
rows=$$(($$(wc -l < $(GATE_FAULTS)/table.tsv) - 1)); \
echo "gate faults: $$rows rows, $$([ $$failed -eq 0 ] && echo 'all as expected' || echo FAILED)"; \
test $$failed -eq 0
endef

gate-fault-classes: c0-bench
	@$(gate_fault_copy)
	@$(gate_fault_runs)
	@$(gate_fault_table)
	@$(gate_fault_compare)

gate-fault-compare:
	@$(gate_fault_compare)

# Negative check of the observation column
# The copy's observation registers sample an OR of their own, taken from the port enable branch ahead
# of the gate branch (% stands for the port), so a stuck gate branch no longer reaches them. Only the
# workload runs of the gate branch stuck-at-0 faults are made. The check passes only when every row
# differs from its expected row in observed_captures, and in no other count of the workload run.
GATE_FAULT_OBSERVATION_MUTANT = %_enable_branch || %_selected || test_active

define gate_fault_observation_mutant
sed -i 's/port0_gate_observed <= port0_gate_enable;/port0_gate_observed <= $(subst %,port0,$(GATE_FAULT_OBSERVATION_MUTANT));/' \
  $(GATE_FAULTS)/rtl/fold_sram_512x32.v $(GATE_FAULTS)/rtl/fold_sram_256x32.v; \
sed -i 's/port1_gate_observed <= port1_gate_enable;/port1_gate_observed <= $(subst %,port1,$(GATE_FAULT_OBSERVATION_MUTANT));/' \
  $(GATE_FAULTS)/rtl/fold_sram_512x32.v; \
changed=$$(cat $(GATE_FAULTS)/rtl/fold_sram_*.v | grep -c -F -e '_gate_observed <= $(subst %,port0,$(GATE_FAULT_OBSERVATION_MUTANT));' \
  -e '_gate_observed <= $(subst %,port1,$(GATE_FAULT_OBSERVATION_MUTANT));' || true); \
test "$$changed" = 3 || { echo "observation negative: $$changed of 3 observation registers changed in the copy"; exit 1; }
endef

define gate_fault_observation_compare
test -s $(GATE_FAULTS)/table.tsv || { echo "observation negative: no table"; exit 1; }; \
awk -F '\t' ' \
  NR == FNR { if ($$0 !~ /^#/) expected[$$1 FS $$2 FS $$3] = $$0; next } \
  FNR == 1 { next } \
  { rows++; key = $$1 FS $$2 FS $$3; name = $$1 " " $$2 " " $$3; \
    if (!(key in expected)) { print "no expected row for " name; bad++; next } \
    split(expected[key], want, FS); \
    for (column = 7; column <= 11; column++) \
      if ($$column != want[column]) { print name ": count " column " is " $$column ", expected " want[column]; bad++ } \
    if ($$12 == "-" || $$12 == want[12]) { print name ": observed_captures " $$12 ", as expected (" want[12] ")"; bad++ } \
    else { print name ": observed_captures " $$12 ", expected " want[12]; changed++ } } \
  END { \
    if (rows == 0) { print "observation negative: no rows"; exit 1 } \
    if (bad > 0) { print "observation negative: FAILED, the bad copy was not told apart by observed_captures alone"; exit 1 } \
    print "observation negative: passed, observed_captures changed in " changed " of " rows " rows" }' \
  $(GATE_FAULTS_EXPECTED) $(GATE_FAULTS)/table.tsv
endef

gate-fault-observation-negative: GATE_FAULTS = $(BUILD)/gate_faults_negative
gate-fault-observation-negative: GATE_FAULT_LIST = $(foreach port,$(GATE_FAULT_PORTS),$(port):gate_branch:0)
gate-fault-observation-negative: GATE_FAULT_TESTS = +test=workload
gate-fault-observation-negative: GATE_FAULT_SELF_TEST = no
gate-fault-observation-negative: c0-bench
	@$(gate_fault_copy)
	@$(gate_fault_observation_mutant)
	@$(gate_fault_runs)
	@$(gate_fault_table)
	@$(gate_fault_observation_compare)
