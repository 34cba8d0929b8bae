# Simulator command for the testbench on the B0 RTL copy, included by eco/b0.mk

# The memory and clock-gate wrappers instantiate kit cells, so their behavioural models are read too.
BENCH_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH_MODELS := $(BENCH_CELL_MODELS)/primitives.v $(BENCH_CELL_MODELS)/sky130_fd_sc_hd.v \
  $(foreach sram,$(SRAMS),$(BENCH_SRAM_MODELS)/$(sram).v)

# Compiles and runs one test: $(BENCH_SIM) FILES PLUSARGS
BENCH_SIM = $(SIM) sim --top fold_engine_tb --timescale 1ns/1ps --threads 4 -DFUNCTIONAL -DUNIT_DELAY= -DFOLD_REVISION_B0 $(BENCH_MODELS)
