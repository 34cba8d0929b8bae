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

# Overflow of the last global route before detailed routing
# Antenna repair reroutes the nets it changed and reports no overflow, so the routes are settled once
# more after it. A route without overflow stores no congestion markers and writes no report, and the
# markers of an earlier route stay in the database, so the old markers are removed first and the count
# is written out whatever it is.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category != "NULL" && $category != ""} {
  odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
set overflow_edges 0
set category [$block findMarkerCategory "Global route"]
if {$category != "NULL" && $category != ""} {
  set overflow_edges [$category getMarkerCount]
}
set file [open $::env(REPORTS_DIR)/global_route_overflow.txt w]
puts $file "overflow_edges $overflow_edges"
close $file
puts "last global route: $overflow_edges gcell edges over the adjusted capacity"
