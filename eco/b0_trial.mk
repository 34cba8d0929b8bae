# Trial of B0 change (a) on the routed A0 layout, included by the Makefile after the flow stages

include tools/b0_trial_tools.mk

B0_TRIAL := $(BUILD)/b0trial
B0_PATCH := eco/b0_age_tiebreak.patch
B0_RTL := $(addprefix $(B0_TRIAL)/,$(RTL))
B0_SYNTH := $(B0_TRIAL)/synth
B0_REPORTS := $(B0_TRIAL)/reports
MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)

.PHONY: b0-trial
b0-trial: $(B0_TRIAL)/b0_trial.rpt

# Patched RTL
$(B0_TRIAL)/rtl.key: FORCE
	$(call write_key,$(RTL) $(B0_PATCH))

$(B0_TRIAL)/rtl/fold_heap.v: $(B0_TRIAL)/rtl.key
	rm -rf $(B0_TRIAL)/rtl
	mkdir -p $(B0_TRIAL)/rtl
	cp $(RTL) $(B0_TRIAL)/rtl/
	patch -s -p1 -d $(B0_TRIAL) < $(B0_PATCH)

$(filter-out $(B0_TRIAL)/rtl/fold_heap.v,$(B0_RTL)): $(B0_TRIAL)/rtl/fold_heap.v

# Synthesis of the patched RTL, only to see that it still builds
$(B0_SYNTH)/fold_engine.v: $(B0_TRIAL)/rtl/fold_heap.v $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(B0_SYNTH)
	$(SYNTH_RUN) $(B0_SYNTH) constraints/fold_engine_flow.sdc $(B0_RTL) > $(B0_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(B0_SYNTH)/synth.log; exit 1; }

# Spare rewiring on a copy of A0
$(B0_TRIAL)/a0.odb: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.odb $@

$(B0_TRIAL)/a0.def: $(FINAL_DEF)
	mkdir -p $(@D)
	cp $< $@

$(B0_TRIAL)/b0_patched.def: $(B0_TRIAL)/a0.odb eco/b0_age_tiebreak.tcl eco/spare_buffers.tcl
	rm -rf $(B0_REPORTS)
	cd $(B0_TRIAL) && B0_LIBS="$(SLOW_CORNER_LIBS)" B0_BASE_ODB=$(abspath $<) B0_PATCHED_DEF=$(abspath $@) \
	  B0_CHANGED_NETS=$(abspath $(B0_TRIAL)/changed_nets) B0_NETLIST=$(abspath $(B0_TRIAL)/b0_trial.v) \
	  B0_REPORTS=$(abspath $(B0_REPORTS)) \
	  $(PNR_BATCH) $(abspath eco/b0_age_tiebreak.tcl) > eco.log 2>&1 || { tail -20 eco.log; exit 1; }

$(B0_TRIAL)/changed_nets $(B0_TRIAL)/b0_trial.v $(B0_REPORTS)/b0_spares.rpt $(B0_REPORTS)/replaced_net: $(B0_TRIAL)/b0_patched.def

# ECO route
# Only the changed nets get new wires. Every other net, the clock nets included, must come out as in A0.
$(B0_TRIAL)/b0_trial.def: $(B0_TRIAL)/b0_patched.def $(B0_TRIAL)/a0.def eco/eco_route.tcl tools/b0_trial_tools.mk $(KIT_FILES)
	cd $(B0_TRIAL) && ECO_LEFS="$(LAYOUT_LEFS)" ECO_BASE_DEF=$(abspath $(B0_TRIAL)/a0.def) \
	  ECO_PATCHED_DEF=$(abspath $<) ECO_CHANGED_NETS=$(abspath $(B0_TRIAL)/changed_nets) ECO_ROUTED_DEF=$(abspath $@) \
	  ECO_REPORTS=$(abspath $(B0_REPORTS)) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
	  $(PNR_BATCH) $(abspath eco/eco_route.tcl) > eco_route.log 2>&1 || { tail -30 eco_route.log; exit 1; }

$(B0_REPORTS)/eco_route.rpt: $(B0_TRIAL)/b0_trial.def

# GDS of the trial, merged as the flow merges A0's
# The technology file names the LEFs relative to the DEF's folder, so it is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
B0_GDS := $(B0_TRIAL)/b0_trial.gds

$(B0_GDS): $(B0_TRIAL)/b0_trial.def flow/scripts/gds_pins.py
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(B0_TRIAL)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(B0_TRIAL)/klayout.lyt --reference-dir $(B0_TRIAL) \
	  --lef-files $(B0_TRIAL)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef)
	klayout -zz -rd design_name=fold_engine -rd in_def=$(abspath $<) \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach sram,$(SRAMS),$(LIBS)/sky130_sram_macros/gds/$(sram).gds)" \
	  -rd seal_file="" -rd out_file=$(abspath $(B0_TRIAL)/b0_trial_merged.gds) \
	  -rd tech_file=$(abspath $(B0_TRIAL)/klayout.lyt) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_TRIAL)/gds.log 2>&1 || { tail -20 $(B0_TRIAL)/gds.log; exit 1; }
	python3 flow/scripts/gds_pins.py $(B0_TRIAL)/b0_trial_merged.gds $@
	rm $(B0_TRIAL)/b0_trial_merged.gds

# Equivalence of the whole trial netlist with the patched RTL
$(B0_TRIAL)/equiv.log: $(B0_TRIAL)/b0_trial.v $(B0_TRIAL)/rtl/fold_heap.v tools/equiv.sh
	SCAN=1 $(EQUIV_RUN) $(B0_TRIAL)/eq $< "" $(B0_RTL) > $@ 2>&1 || { cat $@; exit 1; }

# The same check on A0's netlist must find the difference, or it could not see the change.
$(B0_TRIAL)/equiv_control.log: $(FINAL_NETLIST) $(B0_TRIAL)/rtl/fold_heap.v tools/equiv.sh
	SCAN=1 $(EQUIV_RUN) $(B0_TRIAL)/eq_control $< "" $(B0_RTL) > $@ 2>&1 || true
	$(EQUIV_DIFFERS) $(B0_TRIAL)/eq_control/$(EQUIV_LOG) \
	  || { echo "A0 was not found to differ from the patched RTL"; cat $@; exit 1; }

# Slow-corner timing of A0 and of the trial
# Paths through the old and the new compare result, and through both inputs of the new logic, are
# reported beside the worst path of the heap compare.

define b0_timing
	cd $(B0_TRIAL) && B0_LIBS="$(SLOW_CORNER_LIBS)" TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_DEF=$(abspath $(1)) TIMING_LABEL=$(2) \
	  FUNC_SDC=$(abspath constraints/fold_engine_func.sdc) RC_RULES=$(RC_RULES).max.calibre \
	  TIMING_SPEF=$(abspath $(B0_TRIAL))/$(2)_slow.spef TIMING_SUMMARY=$(abspath $@) \
	  REPLACED_NET=$$(cat $(abspath $(B0_REPORTS))/replaced_net) \
	  $(PNR_BATCH) $(abspath eco/b0_trial_timing.tcl) > timing_$(2).log 2>&1 || { tail -20 timing_$(2).log; exit 1; }
endef

$(B0_TRIAL)/timing_a0.txt: $(B0_TRIAL)/a0.def $(B0_REPORTS)/replaced_net eco/b0_trial_timing.tcl $(CONSTRAINTS)
	$(call b0_timing,$<,a0)

$(B0_TRIAL)/timing_trial.txt: $(B0_TRIAL)/b0_trial.def $(B0_REPORTS)/replaced_net eco/b0_trial_timing.tcl $(CONSTRAINTS)
	$(call b0_timing,$<,trial)

# Summary
$(B0_TRIAL)/b0_trial.rpt: $(B0_SYNTH)/fold_engine.v $(B0_REPORTS)/b0_spares.rpt $(B0_REPORTS)/eco_route.rpt $(B0_GDS) $(B0_TRIAL)/equiv.log \
    $(B0_TRIAL)/equiv_control.log $(B0_TRIAL)/timing_a0.txt $(B0_TRIAL)/timing_trial.txt
	cat $(B0_REPORTS)/b0_spares.rpt > $@
	echo >> $@
	sed '/^changed nets:/,$$d' $(B0_REPORTS)/eco_route.rpt >> $@
	tail -1 $(B0_TRIAL)/equiv.log | sed 's/^/trial netlist against the patched RTL: /' >> $@
	tail -1 $(B0_TRIAL)/equiv_control.log | sed 's/^/A0 netlist against the patched RTL, which must differ: /' >> $@
	echo >> $@
	cat $(B0_TRIAL)/timing_a0.txt $(B0_TRIAL)/timing_trial.txt >> $@
	awk '$$2 == "compare_slack" { slack[$$1] = $$3 } \
	  END { printf "heap compare at ss: A0 %.3f ns against the 6 ns reserve, trial %.3f ns, change (a) costs %.3f ns\n", \
	    slack["a0"], slack["trial"], slack["a0"] - slack["trial"] }' \
	  $(B0_TRIAL)/timing_a0.txt $(B0_TRIAL)/timing_trial.txt >> $@
	cat $@
