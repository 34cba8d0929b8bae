# Simulator command for the testbench, included by tb/c0.mk

# The memory and clock-gate wrappers instantiate kit cells, so their behavioural models are read too.
BENCH_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH_MODELS := $(BENCH_CELL_MODELS)/primitives.v $(BENCH_CELL_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(SRAMS),$(BENCH_SRAM_MODELS)/$(sram).v)

# Compiles and runs one test: $(BENCH_SIM) FILES PLUSARGS
BENCH_SIM = $(SIM) sim --top fold_engine_tb --timescale 1ns/1ps --threads 4 -DFUNCTIONAL -DUNIT_DELAY= -DFOLD_REVISION_B0 $(BENCH_MODELS)

# Own benches in four states: $(call OWN_BENCH_SIM,TOP) FILES PLUSARGS
OWN_BENCH_SIM = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads 4 -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_MODELS)

# Own benches in two states, as Verilator runs them: $(call OWN_BENCH_VERILATE,TOP,FOLDER) FILES builds
# FOLDER/VTOP, which then runs with the plusargs.
OWN_BENCH_VERILATE = $(SIM) verilate --binary --timing -j 4 --top-module $(1) --Mdir $(2) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_MODELS)
