# Four-state reset simulation of a netlist, run by poppy
#
#   make -f tools/reset_sim.mk reset_sim RESET_SIM_NETLIST=NETLIST.v
#
# Exits non-zero on a control output that is unknown or high in reset, or on a simulator error.

SHELL := /bin/bash

RESET_SIM_NETLIST ?=
RESET_SIM_LOG ?= build/reset_sim/$(basename $(notdir $(RESET_SIM_NETLIST))).log
RESET_SIM_THREADS ?= 4

reset_cell_models := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
reset_sram_models := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
reset_unit_delay := -DUNIT_DELAY=\#1

.PHONY: reset_sim
reset_sim:
	@test -s "$(RESET_SIM_NETLIST)" || { echo "reset_sim: netlist '$(RESET_SIM_NETLIST)' missing"; exit 1; }
	@test -s $(reset_cell_models)/sky130_fd_sc_hd.v || { echo "reset_sim: cell models missing under '$(reset_cell_models)'"; exit 1; }
	mkdir -p $(dir $(RESET_SIM_LOG))
	set -o pipefail; poppy sim --top reset_x_tb -nospecify -DFUNCTIONAL $(reset_unit_delay) \
	  --threads $(RESET_SIM_THREADS) \
	  $(reset_cell_models)/primitives.v $(reset_cell_models)/sky130_fd_sc_hd.v \
	  $(reset_sram_models)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(reset_sram_models)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  checks/reset_x_tb.sv $(RESET_SIM_NETLIST) \
	  2>&1 | tee $(RESET_SIM_LOG)
	grep -q "^RESET SIM PASS" $(RESET_SIM_LOG)
