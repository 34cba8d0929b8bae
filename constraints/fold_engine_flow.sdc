# Mission timing for placement and repair, with the test inputs free

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set constraints [file dirname [info script]]
source [file join $constraints fold_engine_electrical.sdc]
source [file join $constraints fold_engine_budgets.sdc]

# Crossings
# The bounds are those of the mission modes. Where those drop the hold check across the two clocks, this
# set checks it against the same edge, as in shift, where the tester drives both clocks from one edge,
# so that the flow repairs hold on the crossings too.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_min_delay 0.0 -from [get_clocks pclk] -to [get_clocks clk]
set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks pclk]

# Test inputs
# test_mode and scan_en get no case analysis here, so that the scan shift paths are timed on the core
# clock and hold repair covers them. Both are static during a capture, so 40% of the period is ample.
set_input_delay {*}$core_outside -max $scan_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en}]

# Heap compare reserve
# The sibling compare is the one loop that cannot be pipelined. C0 keeps at least the 4 ns of setup slack
# that B0 had on it after its tie-break, so bounding the path to 13.333 - 4 ns here makes synthesis and
# repair build it for speed. It tightens the mission timing and relaxes nothing.
set heap_compare_start [get_cells {u_heap.left_child* u_heap.right_child* u_heap.sinking*}]
set heap_compare_end [get_pins {u_heap_bank0.u_macro/addr0* u_heap_bank1.u_macro/addr0*}]
set_max_delay 9.333 -from $heap_compare_start -to $heap_compare_end
