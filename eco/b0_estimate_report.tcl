# B0's changed nets on the ECO estimate and on extracted wires, at the slow corner

foreach lib $::env(B0_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Ratios of small transitions say little about the margin at the limit, so only nets at 0.30 ns
# or more enter the ratio.
set min_slew 0.30
if {[info exists ::env(MIN_SLEW)]} {
  set min_slew $::env(MIN_SLEW)
}
set slew_limit 0.75
if {[info exists ::env(SLEW_LIMIT)]} {
  set slew_limit $::env(SLEW_LIMIT)
}

# Changed nets of each change
set nets {}
foreach {change file} [list a $::env(CHANGED_NETS_AGE) b $::env(CHANGED_NETS_STATUS)] {
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[get_nets -quiet $name] eq ""} {
      utl::error ECO 90 "changed net $name of change ($change) is not in $::env(TIMING_DEF)"
    }
    lappend nets [list $change $name]
  }
  close $stream
}
if {[llength $nets] == 0} {
  utl::error ECO 91 "no changed nets named"
}

# Worst pin transition and load
proc net_values {name} {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value]} {
      utl::error ECO 92 "no transition on [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  sta::with_output_to_variable text {
    report_net -digits 4 $name
  }
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
    utl::error ECO 93 "no capacitance in the report of $name"
  }
  return [list $slew $load]
}

# Extracted wires
read_spef $::env(TIMING_SPEF)
foreach entry $nets {
  set extracted([lindex $entry 1]) [net_values [lindex $entry 1]]
}

# The ECO scripts' estimate
set_wire_rc -signal -resistance 0.00016 -capacitance 0.00026
estimate_parasitics -placement
foreach entry $nets {
  set estimated([lindex $entry 1]) [net_values [lindex $entry 1]]
}

set stream [open $::env(ESTIMATE_REPORT) w]
puts $stream [format "%-6s %-44s %10s %10s %8s %10s %10s" change net "est slew" "ext slew" ratio "est load" "ext load"]
set counted 0
set worst_ratio 0.0
set worst_net ""
set worst_slew 0.0
set worst_slew_net ""
set over_limit {}
foreach entry [lsort -index 1 $nets] {
  lassign $entry change name
  lassign $estimated($name) estimated_slew estimated_load
  lassign $extracted($name) extracted_slew extracted_load
  set ratio [expr {$estimated_slew > 0.0 ? $extracted_slew / $estimated_slew : 0.0}]
  puts $stream [format "%-6s %-44s %10.4f %10.4f %8.3f %10.5f %10.5f" ($change) $name \
    $estimated_slew $extracted_slew $ratio $estimated_load $extracted_load]
  if {$extracted_slew >= $min_slew} {
    incr counted
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst_net $name
    }
  }
  if {$extracted_slew > $worst_slew} {
    set worst_slew $extracted_slew
    set worst_slew_net $name
  }
  if {$extracted_slew > $slew_limit} {
    lappend over_limit [format "%s %.4f ns" $name $extracted_slew]
  }
}
if {$counted == 0} {
  close $stream
  utl::error ECO 94 "no changed net reaches $min_slew ns of extracted transition"
}
set summary [list \
  [format "changed nets %d, %d with an extracted transition of %.2f ns or more" [llength $nets] $counted $min_slew] \
  [format "largest extracted over estimated transition %.3f on %s" $worst_ratio $worst_net] \
  [format "largest extracted transition %.4f ns on %s" $worst_slew $worst_slew_net] \
  [format "changed nets over %.2f ns on extracted wires: %d%s" $slew_limit [llength $over_limit] \
    [expr {[llength $over_limit] > 0 ? " ([join $over_limit {, }])" : ""}]]]
puts $stream ""
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
if {[info exists ::env(SLEW_GATE)] && $::env(SLEW_GATE) eq "1"} {
  if {[llength $over_limit] > 0} {
    puts "B0 SLEW CHECK FAIL: [llength $over_limit] changed nets over $slew_limit ns"
    exit 1
  }
  puts "B0 SLEW CHECK PASS"
}
