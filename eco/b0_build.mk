# B0 layout: both changes wired from spares on a copy of the routed A0 layout, included by eco/b0.mk

B0_WORK := $(B0)/eco
B0_WORK_REPORTS := $(B0_WORK)/reports
B0_RTL_FILES := $(addprefix $(B0)/,$(RTL))
B0_FINAL_DEF := $(B0)/fold_engine_final.def
B0_FINAL_NETLIST := $(B0)/fold_engine_final.v
B0_FINAL_GDS := $(B0)/fold_engine.gds
B0_SYNTH_NETLIST := $(B0)/synth/fold_engine.v

.PHONY: b0 b0-layout b0-equiv b0-xor b0-spares b0-timing b0-design
b0: $(B0)/b0.rpt
b0-layout: $(B0_FINAL_DEF) $(B0_FINAL_NETLIST) $(B0_FINAL_GDS)
b0-equiv: $(B0)/equiv.log $(B0)/equiv_control_a0.log $(B0)/equiv_control_age.log
b0-xor: $(B0)/base_layer_xor.log
b0-spares: $(B0)/b0_spares.rpt
b0-timing: $(B0)/timing.txt
b0-design: $(B0)/design.json

# Synthesis of the B0 RTL, the netlist that sign-off compares the layout with
$(B0_SYNTH_NETLIST): $(B0)/patched $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) constraints/fold_engine_flow.sdc $(B0_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Change (a), then change (b) on its database
$(B0_WORK)/age_tiebreak.odb: $(FINAL_DEF) eco/b0_age_tiebreak.tcl eco/spare_buffers.tcl
	rm -rf $(B0_WORK)
	mkdir -p $(B0_WORK)
	cd $(B0_WORK) && B0_LIBS="$(SLOW_CORNER_LIBS)" B0_BASE_ODB=$(RESULTS)/6_final.odb B0_PATCHED_ODB=$(abspath $@) \
	  B0_PATCHED_DEF=$(abspath $(B0_WORK))/age_tiebreak.def B0_CHANGED_NETS=$(abspath $(B0_WORK))/changed_nets_age \
	  B0_NETLIST=$(abspath $(B0_WORK))/age_tiebreak.v B0_REPORTS=$(abspath $(B0_WORK_REPORTS)) \
	  $(PNR_BATCH) $(abspath eco/b0_age_tiebreak.tcl) > age_tiebreak.log 2>&1 || { tail -20 age_tiebreak.log; exit 1; }

$(B0_WORK)/changed_nets_age $(B0_WORK)/age_tiebreak.v: $(B0_WORK)/age_tiebreak.odb

$(B0_WORK)/b0_patched.def: $(B0_WORK)/age_tiebreak.odb eco/b0_empty_status.tcl eco/spare_buffers.tcl
	cd $(B0_WORK) && B0_LIBS="$(SLOW_CORNER_LIBS)" B0_BASE_ODB=$(abspath $<) B0_PATCHED_DEF=$(abspath $@) \
	  B0_CHANGED_NETS=$(abspath $(B0_WORK))/changed_nets_status B0_NETLIST=$(abspath $(B0_WORK))/b0_patched.v \
	  B0_REPORTS=$(abspath $(B0_WORK_REPORTS)) \
	  $(PNR_BATCH) $(abspath eco/b0_empty_status.tcl) > empty_status.log 2>&1 || { tail -20 empty_status.log; exit 1; }

$(B0_WORK)/changed_nets_status $(B0_WORK)/b0_patched.v: $(B0_WORK)/b0_patched.def

$(B0_WORK)/changed_nets: $(B0_WORK)/changed_nets_age $(B0_WORK)/changed_nets_status
	sort -u $^ > $@

# ECO route of the nets that either change touched, with every other wire held as in A0
$(B0_FINAL_DEF): $(B0_WORK)/b0_patched.def $(B0_WORK)/changed_nets eco/eco_route.tcl tools/b0_trial_tools.mk $(KIT_FILES)
	cd $(B0_WORK) && ECO_LEFS="$(LAYOUT_LEFS)" ECO_BASE_DEF=$(abspath $(FINAL_DEF)) \
	  ECO_PATCHED_DEF=$(abspath $<) ECO_CHANGED_NETS=$(abspath $(B0_WORK))/changed_nets ECO_ROUTED_DEF=$(abspath $@) \
	  ECO_REPORTS=$(abspath $(B0_WORK_REPORTS)) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
	  $(PNR_BATCH) $(abspath eco/eco_route.tcl) > eco_route.log 2>&1 || { tail -30 eco_route.log; exit 1; }

$(B0_WORK_REPORTS)/eco_route.rpt: $(B0_FINAL_DEF)

# The route keeps every connection of the patched database, so its netlist is B0's.
$(B0_FINAL_NETLIST): $(B0_FINAL_DEF) $(B0_WORK)/b0_patched.v
	cp $(B0_WORK)/b0_patched.v $@

# GDS, merged as the flow merges A0's
# The technology file names the LEFs relative to the DEF's folder, so it is written there.
$(B0_FINAL_GDS): $(B0_FINAL_DEF) flow/scripts/gds_pins.py
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(B0)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(B0)/klayout.lyt --reference-dir $(B0) \
	  --lef-files $(B0)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef)
	klayout -zz -rd design_name=fold_engine -rd in_def=$(abspath $<) \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach sram,$(SRAMS),$(LIBS)/sky130_sram_macros/gds/$(sram).gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $(B0_WORK))/merged.gds \
	  -rd tech_file=$(abspath $(B0))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_WORK)/gds.log 2>&1 || { tail -20 $(B0_WORK)/gds.log; exit 1; }
	python3 flow/scripts/gds_pins.py $(B0_WORK)/merged.gds $@
	rm $(B0_WORK)/merged.gds

# Equivalence with the RTL that carries both patches
$(B0)/equiv.log: $(B0_FINAL_NETLIST) $(B0)/patched tools/equiv.sh
	SCAN=1 $(EQUIV_RUN) $(B0)/proofs/eq $< "" $(B0_RTL_FILES) > $@ 2>&1 || { cat $@; exit 1; }

# Controls: A0's netlist, and the netlist with change (a) alone, must be proved to differ from that
# RTL, or the check could not see either change.
$(B0)/equiv_control_a0.log: $(FINAL_NETLIST) $(B0)/patched tools/equiv.sh
	SCAN=1 $(EQUIV_RUN) $(B0)/proofs/eq_control_a0 $< "" $(B0_RTL_FILES) > $@ 2>&1 || true
	$(EQUIV_DIFFERS) $(B0)/proofs/eq_control_a0/$(EQUIV_LOG) \
	  || { echo "A0 was not found to differ from the B0 RTL"; cat $@; rm $@; exit 1; }

$(B0)/equiv_control_age.log: $(B0_WORK)/age_tiebreak.v $(B0)/patched tools/equiv.sh
	SCAN=1 $(EQUIV_RUN) $(B0)/proofs/eq_control_age $< "" $(B0_RTL_FILES) > $@ 2>&1 || true
	$(EQUIV_DIFFERS) $(B0)/proofs/eq_control_age/$(EQUIV_LOG) \
	  || { echo "the netlist without change (b) was not found to differ from the B0 RTL"; cat $@; rm $@; exit 1; }

# Heap compare slack and the whole block's at the slow corner, on extracted wires
$(B0)/timing.txt: $(B0_FINAL_DEF) eco/b0_trial_timing.tcl $(CONSTRAINTS)
	cd $(B0_WORK) && B0_LIBS="$(SLOW_CORNER_LIBS)" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$(abspath $<) TIMING_LABEL=b0 \
	  FUNC_SDC=$(abspath constraints/fold_engine_func.sdc) RC_RULES=$(RC_RULES).max.calibre \
	  TIMING_SPEF=$(abspath $(B0_WORK))/b0_slow.spef TIMING_SUMMARY=$(abspath $@) \
	  REPLACED_NET=$$(cat $(abspath $(B0_WORK_REPORTS))/replaced_net) \
	  $(PNR_BATCH) $(abspath eco/b0_trial_timing.tcl) > timing.log 2>&1 || { tail -20 timing.log; exit 1; }

# Changed nets on estimate and extraction, from the timing step's SPEF
# $(1) report, $(2) fail on a net over the slew limit (0 or 1), $(3) log
define b0_estimate
	cd $(B0_WORK) && B0_LIBS="$(SLOW_CORNER_LIBS)" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$(abspath $(B0_FINAL_DEF)) \
	  FUNC_SDC=$(abspath constraints/fold_engine_func.sdc) TIMING_SPEF=$(abspath $(B0_WORK))/b0_slow.spef \
	  CHANGED_NETS_AGE=$(abspath $(B0_WORK))/changed_nets_age CHANGED_NETS_STATUS=$(abspath $(B0_WORK))/changed_nets_status \
	  ESTIMATE_REPORT=$(abspath $(1)) SLEW_GATE=$(2) $(PNR_BATCH) $(abspath eco/b0_estimate_report.tcl) > $(3) 2>&1
endef

$(B0)/estimate.txt: $(B0)/timing.txt $(B0_WORK)/changed_nets eco/b0_estimate_report.tcl
	$(call b0_estimate,$@.new,0,estimate.log) || { tail -20 $(B0_WORK)/estimate.log; exit 1; }
	mv $@.new $@

.PHONY: b0-slew-check
b0-slew-check: $(B0)/timing.txt $(B0_WORK)/changed_nets eco/b0_estimate_report.tcl
	status=0; $(call b0_estimate,$(B0_WORK)/slew_check.txt,1,slew_check.log) || status=$$?; \
	  grep -h 'B0 SLEW CHECK\|over 0.75\|Error' $(abspath $(B0_WORK))/slew_check.log || true; exit $$status

# Base layers of B0 against A0
$(B0)/base_layer_xor.log: $(B0_FINAL_GDS) $(FINAL_GDS) checks/base_layer_xor.py
	$(BASE_LAYER_XOR) $(FINAL_GDS) $(B0_FINAL_GDS) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# Spares report
# The spare check runs on both layouts. Its misses (share and reach, open since A0) don't stop the
# report, but a run that ends without its figures does.
define spare_figures
	SPARE_CHECK_LAYOUT=$(abspath $(1)) SPARE_CHECK_LEFS="$(LAYOUT_LEFS)" SPARE_CHECK_USED=$(abspath $(2)).used \
	  $(PNR_BATCH) checks/spare_check.tcl > $(2).log 2>&1 || true
	grep -q '^spare cells in use' $(2).log || { cat $(2).log; exit 1; }
endef

$(B0)/b0_spares.rpt: $(B0_FINAL_DEF) $(FINAL_DEF) checks/spare_check.tcl
	$(call spare_figures,$(FINAL_DEF),$(B0_WORK)/spares_a0)
	$(call spare_figures,$(B0_FINAL_DEF),$(B0_WORK)/spares_b0)
	{ echo "Spare cells used by B0"; \
	  printf '%-18s %-26s %s\n' instance cell change; \
	  while read -r instance cell group; do \
	    if grep -q " $$instance " $(B0_WORK_REPORTS)/b0_spares.rpt; then change=a; else change=b; fi; \
	    printf '%-18s %-26s %s\n' $$instance $$cell $$change; \
	  done < $(B0_WORK)/spares_b0.used; \
	  echo; echo "By cell"; \
	  awk '{ count[$$2]++ } END { for (cell in count) printf "%-26s %4d\n", cell, count[cell] }' $(B0_WORK)/spares_b0.used | sort; \
	  echo; printf '%-44s %12s %12s\n' "spare figure" A0 B0; \
	  paste -d'|' <(sed -n '/^complete groups/,/^groups within .* of status/p' $(B0_WORK)/spares_a0.log) \
	    <(sed -n '/^complete groups/,/^groups within .* of status/p' $(B0_WORK)/spares_b0.log) \
	    | awk -F'|' '{ name = $$1; sub(/ +[0-9.]+(%| um)?$$/, "", name); \
	      a = substr($$1, length(name) + 1); b = substr($$2, length(name) + 1); gsub(/^ +/, "", a); gsub(/^ +/, "", b); \
	      printf "%-44s %12s %12s\n", name, a, b }'; \
	  echo; grep '^SPARE CHECK' $(B0_WORK)/spares_b0.log | sed 's/^/B0 /'; \
	} > $@
	test -s $(B0_WORK)/spares_b0.used
	cat $@

# Design description for sign-off: the bench runs the patched copy in B0 mode.
# Twelve runs are the most that the bench may have, so the B0 tests take the place of the
# pass-through and group map runs, which sign-off's B0 configuration runs as an extra bench. An
# extra bench does not count at a release, and two control mutants are caught only by the group
# map run, so that test also runs after the empty-pop test.
# Runs are separated by commas.
B0_BENCH_TESTS := +test=workload, +test=tolerance, +test=smallest_victim, +test=small_victims, +test=heap, \
  +test=invalidation, +test=core_reset, +test=apb_reset, +test=self_test, +test=registers, +test=sibling_age, \
  +test=empty_pop +then=group_map +seed=2

B0_DESIGN_EDIT := .files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .model = $$dir + "/" + .model \
  | .bench.defines = ["FOLD_REVISION_B0"] | .bench.plusargs = ($$tests | split(",") | map(gsub("^ +| +$$"; "")) | map(select(. != "")))

$(B0)/design.json: design.json $(B0)/patched
	jq --arg dir $(B0) --arg tests "$(B0_BENCH_TESTS)" '$(B0_DESIGN_EDIT)' $< > $@

# Summary
$(B0)/b0.rpt: $(B0_SYNTH_NETLIST) $(B0_FINAL_GDS) $(B0)/equiv.log $(B0)/equiv_control_a0.log $(B0)/equiv_control_age.log \
    $(B0)/base_layer_xor.log $(B0)/b0_spares.rpt $(B0)/timing.txt $(B0)/estimate.txt $(B0)/design.json
	{ echo "Change (a)"; cat $(B0_WORK_REPORTS)/b0_spares.rpt; \
	  echo "Change (b)"; cat $(B0_WORK_REPORTS)/b0_status_spares.rpt; \
	  echo "ECO route"; sed '/^changed nets:/,$$d' $(B0_WORK_REPORTS)/eco_route.rpt; \
	  tail -1 $(B0)/equiv.log | sed 's/^/B0 netlist against the B0 RTL: /'; \
	  grep -o 'Verdict: [A-Z-]*' $(B0)/proofs/eq_control_a0/$(EQUIV_LOG) | sed 's/^/A0 netlist against the B0 RTL, which must differ: /'; \
	  grep -o 'Verdict: [A-Z-]*' $(B0)/proofs/eq_control_age/$(EQUIV_LOG) \
	    | sed 's/^/netlist with change (a) alone against the B0 RTL, which must differ: /'; \
	  tail -1 $(B0)/base_layer_xor.log | sed 's/^/base layer XOR against A0: /'; \
	  echo; cat $(B0)/timing.txt; echo; tail -4 $(B0)/estimate.txt; echo; cat $(B0)/b0_spares.rpt; } > $@
	cat $@
