# Drivers, loads, derates and macro pin limits, common to every mode

# Port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory derates
# The memories have a typical view only, so their arcs and checks take the corner ratios of the cells that
# drive and receive their pins. checks/memory_derate.tcl times those arcs with extracted wires, one corner
# a session, and checks/memory_derate.py compares them (make memory-derate). From typical to ss_100C_1v60
# the largest ratio is 2.286 on route-8, 2.353 to 2.403 on C0's layouts up to c0-14, and 2.667 on c0-15a,
# where a nand4_1 of a port-1 reduction receives a staging read pin. To ff_n40C_1v95 the smallest is 0.414
# to 0.493. We take these bounds, not the medians (1.9 and 0.65), because the memories' tables ignore
# input slew, which grows at the slow corner. A derate on a library cell replaces the design-wide one, so
# the 5% is multiplied in, and the factors are rounded outward to 2.90 and 0.38, about 3% beyond the
# largest seen, because the bound comes from one arc and moves with each rebuild.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 2.90 $sram_cells
set_timing_derate -late -cell_check 2.90 $sram_cells
set_timing_derate -early -cell_delay 0.38 $sram_cells

# Memory hold checks
# The memories' hold times are negative (-0.056 ns), so the fast corner's factor of 0.38 would tighten
# them to -0.021 ns. Sign-off wants at least 1.10 on the early checks of a typical-only view, which takes
# them to -0.062 ns, so the memory clock pins carry the difference of 0.040 ns as extra hold uncertainty,
# rounded up to 0.045 ns over the design's 0.05 ns. The setup uncertainty there stays the design's.
set_timing_derate -early -cell_check 1.10 $sram_cells
set sram_clock_pins [get_pins {u_*.u_macro/clk0 u_*.u_macro/clk1}]
set_clock_uncertainty -setup 0.4 $sram_clock_pins
set_clock_uncertainty -hold 0.095 $sram_clock_pins

# Slew limit
# The memories' Liberty asks 0.04 ns on address and mask pins, which no cell can drive. Those pins are
# held to this design-wide limit instead, and the flow reads a copy of the view without the 0.04 ns.
set_max_transition 0.75 [current_design]
