# Overflow of the last global route before detailed routing, which must be zero
#
#   tclsh checks/congestion_check.tcl global_route_overflow.txt
#
# The file holds one line, "overflow_edges N", the gcell edges over the router's adjusted capacity, as the
# global route hook writes it. A missing file, a line that does not parse or any overflow fails.

if {[llength $argv] != 1} {
  puts "usage: congestion_check.tcl OVERFLOW_FILE"
  exit 1
}
set path [lindex $argv 0]
if {[catch {open $path} file]} {
  puts "FAULT: no overflow count at $path"
  exit 1
}
set lines [split [string trim [read $file]] "\n"]
close $file
if {[llength $lines] != 1 || ![regexp {^overflow_edges ([0-9]+)$} [lindex $lines 0] -> edges]} {
  puts "FAULT: cannot read the overflow count in $path"
  exit 1
}
if {$edges > 0} {
  puts "FAULT: the last global route leaves $edges gcell edges over capacity, and detailed routing needs none"
  exit 1
}
puts "$path: no gcell edge over capacity"
