# Stuck-at faults on the memory port clock gates, included by the Makefile
#
# Every fault runs the locked bench's memory tests and an own self-test bench on a copy of the RTL, and
# the table of what each run saw must equal tb/gate_faults_expected.tsv. The variables are expanded in
# the recipes alone, so this file can also be read ahead of the Makefile (make --eval).

GATE_FAULTS = $(BUILD)/gate_faults
GATE_FAULTS_EXPECTED = tb/gate_faults_expected.tsv
GATE_FAULT_RTL = $(addprefix $(GATE_FAULTS)/rtl/,$(notdir $(RTL)))
GATE_FAULT_PORTS = heap_bank0_port0 bitmap_bank0_port0 stage_bank0_port0 stage_bank0_port1 group_map_port0
GATE_FAULT_NETS = gate_enable port_enable trailing_register
GATE_FAULT_LIST = none:none:0 $(foreach port,$(GATE_FAULT_PORTS),$(foreach net,$(GATE_FAULT_NETS),$(port):$(net):0 $(port):$(net):1))

# Locked bench tests that use the memories, separated by commas. The first is the sustained workload,
# whose run gives the edge counts of the table.
GATE_FAULT_TESTS = +test=workload, +test=heap, +test=invalidation, +test=core_reset, +test=self_test, +test=group_map +seed=2

# A run that takes longer than this many seconds is stopped and counts as not ended.
GATE_FAULT_RUN_LIMIT = 300

# The memory model prints every access, which only fills the logs.
GATE_FAULT_LOG_FILTER = grep -v -e ' Reading ' -e ' Writing '

.PHONY: gate-fault-classes gate-fault-compare

# RTL copy
# The patch gives each wrapper's port enable an internal branch net, so that a fault can be forced on
# the branch without touching the unit that drives the port.
define gate_fault_copy
rm -rf $(GATE_FAULTS)/rtl && mkdir -p $(GATE_FAULTS)/rtl; \
cp $(RTL) $(GATE_FAULTS)/rtl/; \
patch -s -p1 -F0 --no-backup-if-mismatch -d $(GATE_FAULTS) < tb/gate_faults_branch.patch
endef

# Runs
# Each fault gets one folder with a log per locked bench test and one of the self-test bench. The list
# $(GATE_FAULTS)/runs/list holds one line a run: fault folder, test name, exit status.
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
  status=0; \
  timeout $(GATE_FAULT_RUN_LIMIT) $(call OWN_BENCH_SIM,gate_faults_tb) $(GATE_FAULT_RTL) tb/gate_faults_tb.sv \
    tb/gate_faults_force.sv $$faultargs 2>&1 | $(GATE_FAULT_LOG_FILTER) > $$folder/memory_self_test.log || status=$$?; \
  echo "$$folder memory_self_test $$status" >> $(GATE_FAULTS)/runs/list; \
  echo "ran $$port $$net $$stuck"; \
done
endef

# Table
# Mission is pass when every locked bench test ends with its PASS line and exit status 0, FAIL when one
# ends with its FAIL line, and "no end" when one has neither or lacks the edge counts printed at its end.
# The edge and access counts are those of the faulted port in the workload run; the fault-free run gives
# one row for each port.
define gate_fault_table
table=$(GATE_FAULTS)/table.tsv; \
printf 'port\tnet\tstuck_at\tmission\tfailing_tests\tself_test\tedges\textra_edges\tmissing_edges\textra_accesses\tlost_accesses\n' > $$table; \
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
  self_test=$$(sed -n 's/^GATE FAULTS SELF-TEST //p' $$folder/memory_self_test.log | head -1); \
  grep -q '^GATE FAULTS PORT ' $$folder/memory_self_test.log || self_test="no end"; \
  for monitored in $(GATE_FAULT_PORTS); do \
    [ "$$port" = none ] || [ "$$monitored" = "$$port" ] || continue; \
    counts=$$(awk -v port=$$monitored '$$1 == "GATE" && $$3 == "PORT" && $$4 == port { print $$6 "\t" $$10 "\t" $$12 "\t" $$16 "\t" $$18 }' \
      $$folder/$$first_test.log); \
    [ -n "$$counts" ] || counts="-\t-\t-\t-\t-"; \
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%b\n' $$monitored $$net $$([ "$$port" = none ] && echo - || echo $$stuck) \
      "$$mission" "$${failing:--}" "$${self_test:-no end}" "$$counts" >> $$table; \
  done; \
done; \
column -t -s "$$(printf '\t')" $$table
endef

# Comparison with the expected rows, whose lines starting with # are notes
define gate_fault_compare
test -s $(GATE_FAULTS)/table.tsv || { echo "gate faults: no table, run gate-fault-classes"; exit 1; }; \
failed=0; \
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
