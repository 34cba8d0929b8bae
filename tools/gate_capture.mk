# Scan capture of the memory port gate enables on a stitched netlist, run by poppy
#
#   make -f tools/gate_capture.mk gate_capture GATE_CAPTURE_NETLIST=NETLIST.v SCAN_CHAINS=scan_chains.txt
#   make -f tools/gate_capture.mk gate_capture_negative GATE_CAPTURE_NETLIST=NETLIST.v SCAN_CHAINS=scan_chains.txt

SHELL := /bin/bash

GATE_CAPTURE_NETLIST ?=
SCAN_CHAINS ?=
GATE_CAPTURE_DIR ?= build/dft/gate_capture
GATE_CAPTURE_THREADS ?= 4
GATE_CAPTURE_TIED ?= u_heap_bank0
# --fill random loads the registers outside each cube at random instead of unknown
GATE_CAPTURE_OPTIONS ?=

capture_cell_models := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
capture_sram_models := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
capture_liberty := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
capture_unit_delay := -DUNIT_DELAY=\#1

# Cases and the netlist copy with its fault wires: $(call capture_cases,FOLDER,OPTIONS)
capture_cases = python3 checks/gate_capture_cases.py $(GATE_CAPTURE_NETLIST) $(SCAN_CHAINS) $(capture_liberty) \
  --cases $(1)/gate_capture_cases.svh --fault-netlist $(1)/fault_netlist.v $(2)

# Bench on a folder's cases: $(call capture_sim,FOLDER)
capture_sim = poppy sim --top gate_capture_tb -nospecify -DFUNCTIONAL $(capture_unit_delay) \
  --threads $(GATE_CAPTURE_THREADS) +incdir+$(1) \
  $(capture_cell_models)/primitives.v $(capture_cell_models)/sky130_fd_sc_hd.v \
  $(capture_sram_models)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(capture_sram_models)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  checks/gate_capture_tb.sv $(1)/fault_netlist.v

.PHONY: gate_capture gate_capture_negative gate_capture_inputs
gate_capture_inputs:
	@test -s "$(GATE_CAPTURE_NETLIST)" || { echo "gate_capture: netlist '$(GATE_CAPTURE_NETLIST)' missing"; exit 1; }
	@test -s "$(SCAN_CHAINS)" || { echo "gate_capture: chain list '$(SCAN_CHAINS)' missing"; exit 1; }
	@test -s $(capture_liberty) || { echo "gate_capture: Liberty '$(capture_liberty)' missing"; exit 1; }
	@test -s $(capture_cell_models)/sky130_fd_sc_hd.v || { echo "gate_capture: cell models missing"; exit 1; }

gate_capture: gate_capture_inputs
	rm -rf $(GATE_CAPTURE_DIR)/pass && mkdir -p $(GATE_CAPTURE_DIR)/pass
	set -o pipefail; $(call capture_cases,$(GATE_CAPTURE_DIR)/pass,$(GATE_CAPTURE_OPTIONS)) 2>&1 | tee $(GATE_CAPTURE_DIR)/pass/cases.log
	set -o pipefail; $(call capture_sim,$(GATE_CAPTURE_DIR)/pass) 2>&1 | tee $(GATE_CAPTURE_DIR)/pass/gate_capture.log
	grep -q "^GATE CAPTURE PASS" $(GATE_CAPTURE_DIR)/pass/gate_capture.log

# The copy's observation register of one gate takes its trailing register, so its fault-free capture must
# come out 0 and that must be the only miss.
gate_capture_negative: gate_capture_inputs
	rm -rf $(GATE_CAPTURE_DIR)/negative && mkdir -p $(GATE_CAPTURE_DIR)/negative
	set -o pipefail; $(call capture_cases,$(GATE_CAPTURE_DIR)/negative,--tie-observation $(GATE_CAPTURE_TIED)) 2>&1 \
	  | tee $(GATE_CAPTURE_DIR)/negative/cases.log
	if $(call capture_sim,$(GATE_CAPTURE_DIR)/negative) > $(GATE_CAPTURE_DIR)/negative/gate_capture.log 2>&1; then \
	  echo "gate_capture_negative: the bench passed the copy"; exit 1; fi
	grep "^GATE CAPTURE" $(GATE_CAPTURE_DIR)/negative/gate_capture.log
	test $$(grep -c "^GATE CAPTURE MISS" $(GATE_CAPTURE_DIR)/negative/gate_capture.log) -eq 1
	grep -q "^GATE CAPTURE MISS $(GATE_CAPTURE_TIED) port 0, .*: fault-free capture shifted out 0" \
	  $(GATE_CAPTURE_DIR)/negative/gate_capture.log
	@echo "gate_capture_negative: the bench reported the miss of $(GATE_CAPTURE_TIED) port 0 alone"
