# Tool commands and options, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route, through OpenROAD-flow-scripts
PNR := /usr/local/bin/laypnr
PNR_BATCH = $(PNR) -no_init -no_splash -threads 4 -exit

# Simulation
SIM := poppy

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh

# Summary lines of a trial global route (make trial-route)
TRIAL_ROUTE_SUMMARY := Total|overflow|GRT-0101|GRT-0115

# Repair of the routed layout, sourced by flow/scripts/routed_repair.tcl
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
