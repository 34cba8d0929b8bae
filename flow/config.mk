# OpenROAD-flow-scripts settings for the fold engine

export DESIGN_NAME = fold_engine
export DESIGN_NICKNAME = fold_engine
export PLATFORM = sky130hd

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD := $(or $(FOLD_BUILD),$(PROJECT)/build)
SCRIPTS := $(PROJECT)/flow/scripts
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Run
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Synthesis
# The netlist comes from the project's own synthesis and replaces the flow's.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.v))
export SYNTH_NETLIST_FILES = $(BUILD)/synth_base/fold_engine.v
export SDC_FILE = $(PROJECT)/constraints/fold_engine_flow.sdc
export FOLD_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# The memories' LEF and Liberty are run-time copies under build/kit, with antenna gate area added and the
# 0.04 ns pin limit taken out. The fast corner reads the same typical view under another library name.
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C_fast.lib)

# Floorplan
-include $(BUILD)/flow/outline.mk
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
# FOLD_FLOORPLAN picks the two macro rows of turned banks with the group map in the south pocket (rows)
# or in the north pocket (compact), or the three rows of the 45% outline (grid).
export FOLD_FLOORPLAN ?= rows
ifeq ($(FOLD_FLOORPLAN),grid)
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macro_placement_grid.tcl
export PDN_TCL = $(SCRIPTS)/pdn_grid.tcl
else
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macro_placement.tcl
export PDN_TCL = $(SCRIPTS)/pdn.tcl
endif
export FOOTPRINT_TCL = $(SCRIPTS)/io_pins_hook.tcl
export POST_PDN_TCL = $(SCRIPTS)/after_pdn.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/keep_observation.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl

# Placement
# The macros leave the logic far more room than it needs, so the placer spreads it: the lower target
# density and one site of padding in global placement cleared most of the one-track overflows that
# global routing left in the north pocket and the band.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SCRIPTS)/tie_padding.tcl

# Clock tree
# Port budgets follow the tree, so the SDC is read again once the tree exists and repair runs after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SCRIPTS)/tie_padding.tcl
export POST_CTS_TCL = $(SCRIPTS)/after_clock_tree.tcl
export HOLD_SLACK_MARGIN = 0.15

# Global routing
export FASTROUTE_TCL = $(SCRIPTS)/fastroute.tcl
# The first route is still taking overflow down when the stock 30 rounds of rip-up and reroute end (47
# tracks to 20 over its last seven rounds on route-7). With 100 rounds it ends at 9, and the incremental
# routes after the repairs then clear the rest (run route-8).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Antenna repair runs once, in the hook, with a margin below the rule's ratio.
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/tie_padding.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/after_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
