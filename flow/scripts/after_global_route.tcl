# Memory pins after repair
# Repair on the global routes adds buffers of its own in front of memory pins, some of them far away,
# so the memory pins are buffered once more before the antennas are repaired.
global_route -start_incremental
source [file join [file dirname [info script]] macro_pin_buffers.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_pins.rpt

# Antenna repair on the global routes
# The ratio margin leaves room for the detours that detailed routing adds, and the memory input pins
# count because their run-time LEF carries a gate area.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
