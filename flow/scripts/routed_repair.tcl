# Repair on the routed layout
# The last global-route repair sees estimated wires, and sign-off finds slew and load misses on long
# routed nets (spare scan enables, memory outputs) that the estimate missed. Timing and limits are
# repaired here on wires extracted with the kit's maximum rules, and each round is routed and extracted
# again. Setup is the close one at the slow corner, so the maximum rules are used for both corners,
# and the hold margin covers the lighter wires of the fast corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] tie_padding.tcl]

# The repair's own extraction is coarser than sign-off's on most nets, and in run route-6 sign-off
# found two pins 3 ps over the 0.75 ns transition limit that the repair had left as met. Transitions
# are therefore repaired to 0.72 ns here; the constraints and sign-off keep 0.75 ns.
set_max_transition 0.72 [current_design]

set route_args [list -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
# The repair command itself stands in the hook that the Makefile names.
source $::env(ROUTED_REPAIR_HOOK)
routed_repair 0.3 0.1 $::env(ROUTED_RC_RULES) $route_args

check_antennas -report_file $::env(REPORTS_DIR)/routed_repair_antennas.log
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
