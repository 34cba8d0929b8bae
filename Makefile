# Fold engine build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIBS)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# C0 bench and its design description
include tb/c0.mk

# A stage reruns only when the content of its inputs changes. Each stage has a key file that holds the
# hashes of its inputs and is rewritten only when they differ, so its date moves with the content alone.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth kit floorplan place cts route eco final views early equiv-synth equiv-place equiv-final ci clean FORCE
all: place

# Run-time copies of the memory views
# Each input pin gets an antenna gate area, so that the router protects the nets into the macro.
# The Liberty copy drops the 0.04 ns limit on address and mask pins, which stops the flow's repair.
KIT := $(BUILD)/kit
KIT_FILES := $(foreach sram,$(SRAMS),$(KIT)/$(sram).lef $(KIT)/$(sram)_TT_1p8V_25C.lib $(KIT)/$(sram)_TT_1p8V_25C_fast.lib)
kit: $(KIT_FILES)

$(KIT)/%.lef: $(LIBS)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(KIT)/%_TT_1p8V_25C.lib: $(LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $< > $@

# The fast corner needs a library of its own name, or the timer takes the view as read already.
$(KIT)/%_TT_1p8V_25C_fast.lib: $(KIT)/%_TT_1p8V_25C.lib
	sed 's/^library *(\(.*\)) *{/library(\1_fast) {/' $< > $@

# Layout base
# C0 is laid out from the RTL before the return framing mend (commit 28d0b08, run c0-16), and the mend
# goes in by an ECO on the routed layout (flow/scripts/framing_eco.tcl), which keeps c0-16's routes. The
# base RTL is the RTL with the mend's patch taken out, and the build stops unless it is c0-16's RTL.
LAYOUT_BASE := $(BUILD)/layout_base
LAYOUT_RTL := $(addprefix $(LAYOUT_BASE)/,$(RTL))
FRAMING_MEND := flow/framing_mend.patch
LAYOUT_BASE_RTL_HASH := d3995ed8fe04f83e1d366fdf63475a75edfa30eb692c0fa70b37d5b58e7ca9ed

$(LAYOUT_BASE)/rtl.key: FORCE
	$(call write_key,$(RTL) $(FRAMING_MEND))

$(LAYOUT_BASE)/rtl.done: $(LAYOUT_BASE)/rtl.key
	rm -rf $(LAYOUT_BASE)/rtl $@
	mkdir -p $(LAYOUT_BASE)/rtl
	cp $(RTL) $(LAYOUT_BASE)/rtl/
	patch -s -R -p1 -F0 --no-backup-if-mismatch -d $(LAYOUT_BASE) < $(FRAMING_MEND)
	hash=$$(cat $(LAYOUT_RTL) | sha256sum | cut -d' ' -f1); \
	  if [ "$$hash" != $(LAYOUT_BASE_RTL_HASH) ]; then \
	    echo "the layout base RTL is not c0-16's (sha256 $$hash)"; exit 1; \
	  fi
	touch $@

# Synthesis
# The RTL's netlist is the one that sign-off reads, and the base's is the one that is laid out.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fold_engine.v
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/stats.rpt

$(SYNTH_DIR)/inputs.key: FORCE
	$(call write_key,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.key
	$(SYNTH_RUN) $(SYNTH_DIR) constraints/fold_engine_flow.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/stats.rpt $(SYNTH_DIR)/cell_area: $(SYNTH_NETLIST) flow/scripts/netlist_stats.py
	python3 flow/scripts/netlist_stats.py $< --liberty $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) \
	  --area-out $(SYNTH_DIR)/cell_area > $(SYNTH_DIR)/stats.rpt
	cat $(SYNTH_DIR)/stats.rpt

LAYOUT_SYNTH_DIR := $(BUILD)/synth_base
LAYOUT_SYNTH_NETLIST := $(LAYOUT_SYNTH_DIR)/fold_engine.v

$(LAYOUT_SYNTH_DIR)/inputs.key: FORCE $(LAYOUT_BASE)/rtl.done
	$(call write_key,$(LAYOUT_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(LAYOUT_SYNTH_NETLIST): $(LAYOUT_SYNTH_DIR)/inputs.key
	$(SYNTH_RUN) $(LAYOUT_SYNTH_DIR) constraints/fold_engine_flow.sdc $(LAYOUT_RTL) > $(LAYOUT_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LAYOUT_SYNTH_DIR)/synth.log; exit 1; }

$(LAYOUT_SYNTH_DIR)/stats.rpt $(LAYOUT_SYNTH_DIR)/cell_area: $(LAYOUT_SYNTH_NETLIST) flow/scripts/netlist_stats.py
	python3 flow/scripts/netlist_stats.py $< --liberty $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--liberty $(lib)) \
	  --area-out $(LAYOUT_SYNTH_DIR)/cell_area > $(LAYOUT_SYNTH_DIR)/stats.rpt
	cat $(LAYOUT_SYNTH_DIR)/stats.rpt

# Area by unit, from a run that keeps the hierarchy
$(SYNTH_DIR)/units/cells.rpt: $(SYNTH_DIR)/inputs.key
	@mkdir -p $(@D)
	KEEP_UNITS=1 $(SYNTH_RUN) $(SYNTH_DIR)/units constraints/fold_engine_flow.sdc $(RTL) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

.PHONY: synth-units
synth-units: $(SYNTH_DIR)/units/cells.rpt

# Place and route
FLOW_DIR := $(abspath $(BUILD)/flow)
export FOLD_BUILD := $(abspath $(BUILD))
RESULTS := $(FLOW_DIR)/results/sky130hd/fold_engine/base

# Solver environment of the spare cover
include flow/least_cover.mk
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_DIR) OPENROAD_EXE=$(PNR) YOSYS_EXE=/bin/false
# Floorplan: rows (two macro rows of turned banks, the group map in the south pocket), compact (the same
# rows with the group map in the north pocket) or grid (three rows of three in the 45% outline)
export FOLD_FLOORPLAN ?= rows
# Width of the channels between the banks of a row, halos included
export FOLD_BANK_CHANNEL ?= 60
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,outline.tcl keep_observation.tcl fastroute.tcl io_pins_hook.tcl after_pdn.tcl channel_rows.tcl scan_swap.tcl tie_padding.tcl \
  $(if $(filter grid,$(FOLD_FLOORPLAN)),grid_plan.tcl macro_placement_grid.tcl io_pins_grid.tcl pdn_grid.tcl,macro_placement.tcl io_pins.tcl pdn.tcl))

# The grid outline is the 45% outline of the frozen netlist, whose placed area (scan flops, spares,
# repair buffers and taps) the specification's RTL freeze section gives.
FROZEN_PLACED_AREA := 295782
GRID_UTILIZATION ?= 0.45
OUTLINE_OPTIONS = $(if $(filter grid,$(FOLD_FLOORPLAN)),-layout grid -placed_area $(FROZEN_PLACED_AREA) -utilization $(GRID_UTILIZATION)) \
  $(if $(filter compact,$(FOLD_FLOORPLAN)),-layout compact $(if $(MAP_MOUTH),-map_mouth $(MAP_MOUTH))) \
  $(if $(filter rows,$(FOLD_FLOORPLAN)),$(if $(MAP_COLUMN),-map_column $(MAP_COLUMN))) \
  $(if $(filter grid,$(FOLD_FLOORPLAN)),,-channel $(FOLD_BANK_CHANNEL))
PLACE_SCRIPTS := $(addprefix flow/scripts/,spares.tcl least_spare_cover.py scan_stitch.tcl after_global_place.tcl channel_rows.tcl place_checks.tcl) flow/least_cover.mk

# Outline from the synthesized area
$(BUILD)/flow/outline.mk: $(LAYOUT_SYNTH_DIR)/cell_area flow/scripts/outline.tcl FORCE
	@mkdir -p $(@D)
	tclsh flow/scripts/outline.tcl $$(cat $<) $(OUTLINE_OPTIONS) -o $@

# The grid's trial fences (FOLD_UNIT_FENCES) count as an input of its floorplan.
GRID_FENCES := $(if $(filter grid,$(FOLD_FLOORPLAN)),$(BUILD)/flow/unit_fences.txt)
$(BUILD)/flow/floorplan.key: FORCE $(KIT_FILES) $(BUILD)/flow/outline.mk
	$(if $(GRID_FENCES),@mkdir -p $(@D) && echo "$(FOLD_UNIT_FENCES)" > $(GRID_FENCES))
	$(call write_key,$(LAYOUT_SYNTH_NETLIST) $(CONSTRAINTS) $(KIT_FILES) $(BUILD)/flow/outline.mk flow/config.mk $(FLOORPLAN_SCRIPTS) tools/tools.mk $(GRID_FENCES))

$(BUILD)/flow/floorplan.odb: $(BUILD)/flow/floorplan.key
	rm -rf $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(LAYOUT_SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/fold_engine_flow.sdc)" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	$(FLOW) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

floorplan: $(BUILD)/flow/floorplan.odb

$(BUILD)/flow/place.key: FORCE $(BUILD)/flow/floorplan.odb
	$(call write_key,$(BUILD)/flow/floorplan.odb flow/config.mk $(PLACE_SCRIPTS))

PLACED_DEF := $(BUILD)/flow/fold_engine_placed.def
PLACED_NETLIST := $(BUILD)/flow/fold_engine_placed.v
$(BUILD)/flow/place.odb: $(BUILD)/flow/place.key | $(LEAST_COVER_READY)
	rm -f $(RESULTS)/3_*
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	cd $(BUILD)/flow && PLACED_ODB=$(RESULTS)/3_5_place_dp.odb FOLD_FLOW_SDC=$(abspath constraints/fold_engine_flow.sdc) \
	  SLOW_LIB_FILES="$(SLOW_LIB) $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram)_TT_1p8V_25C.lib)" $(PNR_BATCH) $(abspath flow/scripts/place_checks.tcl) \
	  2>&1 | tee place_checks.log
	cp $(RESULTS)/scan_chains.txt $(BUILD)/flow/scan_chains.txt
	cp $(RESULTS)/3_5_place_dp.odb $@

$(PLACED_DEF) $(PLACED_NETLIST): $(BUILD)/flow/place.odb

place: $(BUILD)/flow/place.odb

# Clock tree
# The tree, the constraints read again on it, and setup and hold repair at both corners
CTS_DEF := $(BUILD)/flow/fold_engine_cts.def
CTS_SCRIPTS := $(addprefix flow/scripts/,write_stage_def.tcl tie_padding.tcl after_clock_tree.tcl balance_apb_clock.tcl balance_macro_clocks.tcl channel_rows.tcl macro_pin_buffers.tcl) checks/clock_report.tcl
SLOW_CORNER_LIBS = $(SLOW_LIB) $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram)_TT_1p8V_25C.lib)
FAST_CORNER_LIBS = $(FAST_LIB) $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram)_TT_1p8V_25C_fast.lib)

# Clock report of a stage's database at each corner: $(1) database, $(2) stage name, $(3) extract
# with the kit's rules (max at the slow corner, min at the fast one) instead of estimating
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define clock_report
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_CORNER_LIBS)"; rc=max; else libs="$(FAST_CORNER_LIBS)"; rc=min; fi; \
	  (cd $(BUILD)/flow && CORNER=$$corner CORNER_LIB_FILES="$$libs" STAGE_ODB=$(1) \
	    $(if $(3),RC_RULES=$(RC_RULES).$$rc.calibre) \
	    FOLD_FLOW_SDC=$(abspath constraints/fold_engine_flow.sdc) $(PNR_BATCH) $(abspath checks/clock_report.tcl)) \
	    2>&1 | tee $(BUILD)/flow/clock_report_$(2)_$$corner.log; \
	done
endef

$(BUILD)/flow/cts.key: FORCE $(BUILD)/flow/place.odb
	$(call write_key,$(BUILD)/flow/place.odb $(CONSTRAINTS) flow/config.mk $(CTS_SCRIPTS))

$(BUILD)/flow/cts.odb: $(BUILD)/flow/cts.key
	rm -f $(RESULTS)/3_place.* $(RESULTS)/4_*
	# A stage starts from its saved input, because a rerun of the floorplan empties the results folder.
	cp $(BUILD)/flow/place.odb $(RESULTS)/3_5_place_dp.odb
	cp $(BUILD)/flow/scan_chains.txt $(RESULTS)/scan_chains.txt
	$(FLOW) do-3_place do-3_place.sdc do-cts
	$(call clock_report,$(RESULTS)/4_cts.odb,cts)
	cp $(RESULTS)/4_cts.sdc $(BUILD)/flow/cts.sdc
	cp $(RESULTS)/4_cts.odb $@
	STAGE_ODB=$(abspath $@) STAGE_DEF=$(abspath $(CTS_DEF)) $(PNR_BATCH) flow/scripts/write_stage_def.tcl

$(CTS_DEF): $(BUILD)/flow/cts.odb

cts: $(BUILD)/flow/cts.odb

# Routing
# Detailed routing starts only when the last global route leaves no gcell edge over capacity. It keeps
# the flow's four threads, because eight gave no shorter run.
ROUTE_SCRIPTS := $(addprefix flow/scripts/,tie_padding.tcl after_global_route.tcl macro_pin_buffers.tcl) checks/congestion_check.tcl
REPORTS := $(FLOW_DIR)/reports/sky130hd/fold_engine/base

$(BUILD)/flow/route.key: FORCE $(BUILD)/flow/cts.odb
	$(call write_key,$(BUILD)/flow/cts.odb flow/config.mk $(ROUTE_SCRIPTS))

$(BUILD)/flow/detail_route.odb: $(BUILD)/flow/route.key
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide $(REPORTS)/congestion*.rpt $(REPORTS)/global_route_overflow.txt
	cp $(BUILD)/flow/cts.odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/flow/cts.sdc $(RESULTS)/4_cts.sdc
	$(FLOW) do-5_1_grt
	tclsh checks/congestion_check.tcl $(REPORTS)/global_route_overflow.txt
	$(FLOW) do-5_2_route
	cp $(RESULTS)/5_1_grt.sdc $(BUILD)/flow/detail_route.sdc
	cp $(RESULTS)/5_2_route.odb $@

# Return framing and restart ECOs, repair on extracted wires, then fill
# The restart ECO adds a scan flop, so the final netlist has chains of its own.
FINAL_SCAN_CHAINS := $(BUILD)/flow/scan_chains_final.txt
ECO_SCRIPTS := $(addprefix flow/scripts/,eco_procs.tcl framing_eco.tcl restart_eco.tcl routed_repair.tcl tie_padding.tcl)

$(BUILD)/flow/eco.key: FORCE $(BUILD)/flow/detail_route.odb
	$(call write_key,$(BUILD)/flow/detail_route.odb $(BUILD)/flow/scan_chains.txt flow/config.mk $(ECO_SCRIPTS) $(ROUTED_REPAIR_HOOK))

$(BUILD)/flow/route.odb: $(BUILD)/flow/eco.key
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	cp $(BUILD)/flow/detail_route.odb $(RESULTS)/5_2_route.odb
	cp $(BUILD)/flow/detail_route.sdc $(RESULTS)/5_1_grt.sdc
	$(FLOW) run RUN_SCRIPT=$(abspath flow/scripts/framing_eco.tcl) RUN_LOG_NAME_STEM=5_2_framing_eco
	SCAN_CHAINS_IN=$(abspath $(BUILD)/flow/scan_chains.txt) SCAN_CHAINS_OUT=$(abspath $(FINAL_SCAN_CHAINS)) \
	  $(FLOW) run RUN_SCRIPT=$(abspath flow/scripts/restart_eco.tcl) RUN_LOG_NAME_STEM=5_2_restart_eco
	ROUTED_RC_RULES=$(RC_RULES).max.calibre ROUTED_REPAIR_HOOK=$(abspath $(ROUTED_REPAIR_HOOK)) $(FLOW) run RUN_SCRIPT=$(abspath flow/scripts/routed_repair.tcl) RUN_LOG_NAME_STEM=5_2_routed_repair
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.sdc $(BUILD)/flow/route.sdc
	cp $(RESULTS)/5_route.odb $@

$(FINAL_SCAN_CHAINS): $(BUILD)/flow/route.odb

route: $(BUILD)/flow/detail_route.odb
eco: $(BUILD)/flow/route.odb

# Final layout
# The pin shapes are copied from datatype 16 to 20, so that wires drawn to them at the next level meet.
FINAL_DEF := $(BUILD)/flow/fold_engine_final.def
FINAL_GDS := $(BUILD)/flow/fold_engine.gds
FINAL_NETLIST := $(BUILD)/flow/fold_engine_final.v
PICTURE := $(BUILD)/flow/pictures/fold_engine.png

$(BUILD)/flow/final.key: FORCE $(BUILD)/flow/route.odb
	$(call write_key,$(BUILD)/flow/route.odb flow/config.mk flow/scripts/gds_pins.py flow/scripts/layout_picture.tcl checks/clock_report.tcl)

$(FINAL_DEF): $(BUILD)/flow/final.key
	rm -f $(RESULTS)/6_* $(FINAL_GDS) $(FINAL_NETLIST)
	cp $(BUILD)/flow/route.odb $(RESULTS)/5_route.odb
	cp $(BUILD)/flow/route.sdc $(RESULTS)/5_route.sdc
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) do-gds
	python3 flow/scripts/gds_pins.py $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST)
	$(call clock_report,$(RESULTS)/6_final.odb,final,extract)
	mkdir -p $(dir $(PICTURE))
	DEF=$(abspath $(RESULTS)/6_final.def) PICTURE=$(abspath $(PICTURE)) \
	  LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram).lef)" \
	  $(VIEWER) flow/scripts/layout_picture.tcl
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS) $(FINAL_NETLIST) $(PICTURE): $(FINAL_DEF)

final: $(FINAL_DEF)

# Copy of the layout picture for the run records: make run-picture RUN=route-4
.PHONY: run-picture
run-picture: $(PICTURE)
	test -n "$(RUN)"
	cp $(PICTURE) runs/$(RUN).png

# Hand-off views
# Each corner's Liberty and SPEF come from a session with that corner alone, because with several
# loaded the fast view takes the slow clock-to-output. Both revisions are read from their DEF.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift capture
VIEW_INPUTS := flow/scripts/write_views.tcl $(CONSTRAINTS) $(KIT_FILES)

# Libraries and extraction rules of each corner
TYPICAL_LIB := $(LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIBS_ss_100C_1v60 = $(SLOW_CORNER_LIBS)
VIEW_LIBS_tt_025C_1v80 = $(TYPICAL_LIB) $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram)_TT_1p8V_25C.lib)
VIEW_LIBS_ff_n40C_1v95 = $(FAST_CORNER_LIBS)
VIEW_RC_ss_100C_1v60 := max
VIEW_RC_tt_025C_1v80 := nom
VIEW_RC_ff_n40C_1v95 := min

VIEW_FILES := fold_engine.gds fold_engine.lef fold_engine.v \
  $(foreach corner,$(VIEW_CORNERS),fold_engine_$(corner).lib fold_engine_rc$(VIEW_RC_$(corner)).spef) \
  $(foreach mode,$(VIEW_MODES),fold_engine_$(mode).sdc)

# Layout of the revision. Give other files on the command line to take the views of another layout.
C0_VIEWS_DEF := $(FINAL_DEF)
C0_VIEWS_NETLIST := $(FINAL_NETLIST)
C0_VIEWS_GDS := $(FINAL_GDS)

# One session: $(1) DEF, $(2) settings, $(3) log
define view_session
	@mkdir -p $(@D) $(VIEWS)/logs
	VIEWS=$(abspath $(@D)) VIEW_DEF=$(abspath $(1)) VIEW_LEFS="$(LAYOUT_LEFS)" $(2) \
	  $(PNR_BATCH) flow/scripts/write_views.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Views of one revision: $(1) revision, $(2) DEF, $(3) netlist, $(4) GDS
define revision_views
$(VIEWS)/$(1)/fold_engine.gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/fold_engine.v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/fold_engine.lef: $(2) $(VIEW_INPUTS)
	$$(call view_session,$(2),VIEW_LIBS="$$(SLOW_CORNER_LIBS)" VIEW_ABSTRACT=1,$(VIEWS)/logs/$(1)_abstract.log)

$(VIEWS)/$(1)/fold_engine_%.lib: $(2) $(VIEW_INPUTS)
	$$(call view_session,$(2),VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_CORNER=$$* VIEW_RC=$$(VIEW_RC_$$*) \
	  VIEW_RC_RULES=$(RC_RULES).$$(VIEW_RC_$$*).calibre VIEW_SDC=$(abspath constraints/fold_engine_func.sdc),$(VIEWS)/logs/$(1)_$$*.log)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/fold_engine_rc$(VIEW_RC_$(corner)).spef: $(VIEWS)/$(1)/fold_engine_$(corner).lib
)

$(VIEWS)/$(1)/fold_engine_%.sdc: $(2) $(VIEW_INPUTS) $(VIEWS)/$(1)/fold_engine_rcmax.spef
	$$(call view_session,$(2),VIEW_LIBS="$$(SLOW_CORNER_LIBS)" VIEW_MODE=$$* VIEW_SPEF=$(abspath $(VIEWS)/$(1))/fold_engine_rcmax.spef \
	  VIEW_SDC=$(abspath constraints)/fold_engine_$$*.sdc,$(VIEWS)/logs/$(1)_$$*.log)

.PHONY: views-$(1)
views-$(1): $(addprefix $(VIEWS)/$(1)/,$(VIEW_FILES))
	checks/views_check.sh $(VIEWS)/$(1) $(VIEW_FILES)
	grep -h '^corner\|^worst slack' $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/logs/$(1)_$(corner).log)
endef

$(eval $(call revision_views,c0,$(C0_VIEWS_DEF),$(C0_VIEWS_NETLIST),$(C0_VIEWS_GDS)))

views: views-c0

# Checks
# The early run reads the database after the clock tree, because the channel rows and their taps are out
# while cells are placed.
early: $(CTS_DEF) $(SYNTH_NETLIST) $(C0)/design.json
	signoff run $(SIGNOFF_CONFIG) --early $(CTS_DEF) --out $(BUILD)/signoff/early

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(BUILD)/eq/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(RTL)

# The placed netlist is the layout base's, before the framing ECO, and the final netlist carries the ECO.
equiv-place: $(PLACED_NETLIST) $(LAYOUT_BASE)/rtl.done
	SCAN=1 $(EQUIV_RUN) $(BUILD)/eq/place $(PLACED_NETLIST) "" $(LAYOUT_RTL)

equiv-final: $(FINAL_NETLIST)
	SCAN=1 $(EQUIV_RUN) $(BUILD)/eq/final $(FINAL_NETLIST) "" $(RTL)

# Own checks on the final layout and netlists
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram).lef)
.PHONY: spare-check scan-shift reset-sim own-checks signoff
spare-check: $(FINAL_DEF)
	SPARE_CHECK_LAYOUT=$(abspath $(FINAL_DEF)) SPARE_CHECK_LEFS="$(LAYOUT_LEFS)" \
	  $(PNR_BATCH) checks/spare_check.tcl 2>&1 | tee $(BUILD)/flow/spare_check.log

scan-shift: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tools/scan_shift.mk scan_shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) \
	  SCAN_CHAINS=$(FINAL_SCAN_CHAINS) SCAN_SHIFT_LOG=$(BUILD)/dft/scan_shift_final.log

# Gate enable observation registers of the final netlist, and the broken copies that the check must fail
.PHONY: observation-check observation-check-negative
observation-check: $(FINAL_NETLIST)
	python3 checks/observation_check.py $(FINAL_NETLIST) $(FINAL_SCAN_CHAINS)

observation-check-negative: $(FINAL_NETLIST)
	tests/cases/bad_observation.sh $(FINAL_NETLIST) $(FINAL_SCAN_CHAINS) $(BUILD)/cases/observation

# Scan capture of the memory port gate enables, and the copy that the bench must fail
.PHONY: gate-capture gate-capture-negative
gate-capture: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tools/gate_capture.mk gate_capture GATE_CAPTURE_NETLIST=$(FINAL_NETLIST) \
	  SCAN_CHAINS=$(FINAL_SCAN_CHAINS) GATE_CAPTURE_DIR=$(BUILD)/dft/gate_capture

gate-capture-negative: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory -f tools/gate_capture.mk gate_capture_negative GATE_CAPTURE_NETLIST=$(FINAL_NETLIST) \
	  SCAN_CHAINS=$(FINAL_SCAN_CHAINS) GATE_CAPTURE_DIR=$(BUILD)/dft/gate_capture

reset-sim: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f tools/reset_sim.mk reset_sim RESET_SIM_NETLIST=$(SYNTH_NETLIST) \
	  RESET_SIM_LOG=$(BUILD)/reset_sim/synth.log
	$(MAKE) --no-print-directory -f tools/reset_sim.mk reset_sim RESET_SIM_NETLIST=$(FINAL_NETLIST) \
	  RESET_SIM_LOG=$(BUILD)/reset_sim/final.log

# Current density of the power grid: supply currents at the typical corner with every input toggling in a
# fifth of the cycles (above the workload's power), fed at the strap ends of the drop analysis, against
# the technology LEF's DC limits.
EM_DIR := $(BUILD)/em
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
.PHONY: em-check
em-check: $(FINAL_DEF) checks/em_check.tcl checks/em_judge.py signoff/power_sources.toml $(KIT_FILES)
	@rm -rf $(EM_DIR) && mkdir -p $(EM_DIR)
	EM_LAYOUT=$(abspath $(FINAL_DEF)) EM_LEFS="$(LAYOUT_LEFS)" EM_LIBS="$(VIEW_LIBS_tt_025C_1v80)" \
	  EM_SDC=$(abspath constraints/fold_engine_func.sdc) EM_RC_RULES=$(RC_RULES).nom.calibre \
	  EM_SOURCES=$(abspath $(POWER_SOURCES)) EM_OUT=$(abspath $(EM_DIR)) \
	  $(PNR_BATCH) checks/em_check.tcl > $(EM_DIR)/em_check.log 2>&1 || { tail -5 $(EM_DIR)/em_check.log; exit 1; }
	grep '^em_check:' $(EM_DIR)/em_check.log
	python3 checks/em_judge.py $(TECH_LEF) $(EM_DIR) > $(EM_DIR)/em_judge.log 2>&1; status=$$?; \
	  cat $(EM_DIR)/em_judge.log; exit $$status

# Workload power by group, read from a sign-off run's power check
POWER_RUN ?= $(BUILD)/signoff/fold_engine_c0
.PHONY: power-breakdown
power-breakdown: $(KIT_FILES)
	python3 checks/power_breakdown.py $(POWER_RUN) $(foreach sram,$(SRAMS),--liberty $(KIT)/$(sram)_TT_1p8V_25C.lib)

# Memory derates: the cells beside the memories at each corner, against the electrical constraints
DERATE_DIR := $(BUILD)/memory_derate
DERATE_CORNERS := tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95
DERATE_RC_tt_025C_1v80 := nom
DERATE_RC_ss_100C_1v60 := max
DERATE_RC_ff_n40C_1v95 := min
$(DERATE_DIR)/%.tsv: $(FINAL_DEF) checks/memory_derate.tcl $(CONSTRAINTS) $(KIT_FILES)
	@mkdir -p $(@D)
	DERATE_CORNER=$* DERATE_LAYOUT=$(abspath $(FINAL_DEF)) DERATE_LEFS="$(LAYOUT_LEFS)" DERATE_LIBS="$(VIEW_LIBS_$*)" \
	  DERATE_SDC=$(abspath constraints/fold_engine_func.sdc) DERATE_RC_RULES=$(RC_RULES).$(DERATE_RC_$*).calibre \
	  DERATE_ARCS=$(abspath $@) $(PNR_BATCH) checks/memory_derate.tcl > $(DERATE_DIR)/$*.log 2>&1 \
	  || { tail -5 $(DERATE_DIR)/$*.log; exit 1; }

.PHONY: memory-derate
memory-derate: $(foreach corner,$(DERATE_CORNERS),$(DERATE_DIR)/$(corner).tsv) checks/memory_derate.py
	python3 checks/memory_derate.py constraints/fold_engine_electrical.sdc \
	  $(foreach corner,$(DERATE_CORNERS),$(DERATE_DIR)/$(corner).tsv) --liberty $(SRAM_LIBS) \
	  --mode $(foreach mode,func shift capture,constraints/fold_engine_$(mode).sdc)

# Every own check runs, and the target fails if any failed.
OWN_CHECKS := floorplan-check spare-check scan-shift observation-check gate-capture gate-capture-negative reset-sim em-check memory-clock-benches issuer-lookup-bench \
  port1-self-test-bench gate-fault-classes gate-fault-observation-negative memory-derate engine-cases \
  engine-cases-before engine-cases-before-framing engine-cases-before-restart engine-cases-negative issuer-invalidation-bench \
  issuer-invalidation-bench-negative
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "=== $$check passed"; \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	test $$failed -eq 0

# The whole build from a clean checkout to GDS, the sign-off run and the own checks
# Supply feed points at the ends of the met5 straps, for the drop analysis
POWER_SOURCES := signoff/power_sources.toml
.PHONY: power-sources
power-sources: $(FINAL_DEF) flow/scripts/power_sources.py
	python3 flow/scripts/power_sources.py $(FINAL_DEF) $(POWER_SOURCES)

# C0 to GDS, its whole sign-off and the own checks, then release 1.2 from its own commit
signoff: $(FINAL_DEF) $(SYNTH_NETLIST) power-sources $(C0)/design.json
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/fold_engine_c0 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory release-1.2 || status=1; \
	exit $$status

# Continuous integration
# Every step runs, and the run fails if any step failed.
CI_STEPS := signoff-front engine-cases synth place cts equiv-place early floorplan-check final equiv-final
AFTER_PLACE := cts equiv-place early floorplan-check final equiv-final
.PHONY: signoff-front floorplan-check
signoff-front: $(C0)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_front

# The floorplan check reads the placed DEF and the top routing layer of the flow's settings.
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
floorplan-check: $(PLACED_DEF)
	DEF=$(abspath $(PLACED_DEF)) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  ADDITIONAL_LEFS="$(foreach sram,$(SRAMS),$(abspath $(KIT))/$(sram).lef)" \
	  $(PNR_BATCH) checks/floorplan_check.tcl

ci:
	@passed=0; failed=0; placed=1; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ $$placed = 0 ] && [[ " $(AFTER_PLACE) " == *" $$step "* ]]; then \
	    failed=$$((failed + 1)); echo "=== $$step FAILED (not run, placement failed)"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; [ $$step = place ] && placed=0; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_base $(BUILD)/layout_base $(BUILD)/flow $(BUILD)/kit $(BUILD)/eq

FORCE:

# Record queue invariant, which makes the two surviving mutants of the destination stream harmless
.PHONY: mutant-proof
mutant-proof:
	$(MAKE) --no-print-directory -f checks/mutants/proof.mk mutant_proof MUTANT_PROOF_DIR=$(BUILD)/mutant_proof



# Global route of the placed design, to judge a floorplan: make trial-route
TRIAL_DIR := $(BUILD)/flow/trial
.PHONY: trial-route
trial-route: $(BUILD)/flow/place.odb flow/scripts/trial_global_route.tcl flow/scripts/congestion_map.py
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	TRIAL_ODB=$(abspath $<) TRIAL_DIR=$(abspath $(TRIAL_DIR)) $(PNR_BATCH) flow/scripts/trial_global_route.tcl \
	  > $(TRIAL_DIR)/global_route.log 2>&1 || { tail -20 $(TRIAL_DIR)/global_route.log; exit 1; }
	grep -E "$(TRIAL_ROUTE_SUMMARY)" $(TRIAL_DIR)/global_route.log | tail -12
	python3 flow/scripts/congestion_map.py $(TRIAL_DIR)/congestion.rpt $(TRIAL_DIR)/trial.def $(TRIAL_DIR)/congestion.png

# Where each unit's cells sit on the placed design, and whose nets cross the trial route's congestion:
# make unit-placement UNIT_PLACEMENT_OPTIONS="--box NAME=x0,y0,x1,y1 --region NAME=x0,y0,x1,y1"
UNIT_PLACEMENT_OPTIONS ?=
.PHONY: unit-placement
unit-placement: $(PLACED_DEF) $(PLACED_NETLIST) flow/scripts/unit_nets.py flow/scripts/unit_placement.py
	python3 flow/scripts/unit_nets.py $(PLACED_NETLIST) $(BUILD)/flow/unit_labels.txt > $(BUILD)/flow/unit_nets.txt
	python3 flow/scripts/unit_placement.py $(PLACED_DEF) $(BUILD)/flow/unit_labels.txt \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(if $(filter --region%,$(UNIT_PLACEMENT_OPTIONS)),--congestion $(TRIAL_DIR)/congestion.rpt) \
	  --picture $(BUILD)/flow/unit_placement.png $(UNIT_PLACEMENT_OPTIONS)


# Release 1.2 (A0 and its metal-only respin B0) from the repository's history
# The release commit is exported into a build folder of its own, and that commit's own `make signoff`
# rebuilds A0 to GDS, B0 from it by the ECO scripts, the whole sign-off of each and their own checks.
# The tree is exported again only when the commit differs; the tree's own stages redo by content.
REL12_COMMIT := 3264c55e093bedc73433138acec80ffb1050aabf
REL12_DIR := $(BUILD)/release-1.2
REL12_TREE := $(REL12_DIR)/tree
.PHONY: release-1.2
release-1.2:
	@mkdir -p $(REL12_DIR)
	@if [ "$$(cat $(REL12_DIR)/commit 2>/dev/null)" != "$(REL12_COMMIT)" ]; then \
	  rm -rf $(REL12_TREE) && mkdir -p $(REL12_TREE) && \
	  git archive $(REL12_COMMIT) | tar -x -C $(REL12_TREE) && \
	  echo $(REL12_COMMIT) > $(REL12_DIR)/commit; \
	fi
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FOLD_BUILD -u FOLD_FLOORPLAN -u FOLD_BANK_CHANNEL \
	  $(MAKE) -C $(REL12_TREE) signoff > $(REL12_DIR)/signoff.log 2>&1 \
	  || { grep -h 'SIGNOFF\|FAILED' $(REL12_DIR)/signoff.log | tail -20; exit 1; }
	grep -h 'SIGNOFF\|passed\|FAILED' $(REL12_DIR)/signoff.log | tail -20
