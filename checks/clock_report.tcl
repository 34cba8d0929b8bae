# Clock arrival at the registers and at the memory clock pins, the scan enable tree and the worst slack,
# at one corner, on estimated or extracted wires

set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FOLD_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# Extracted wires reach the timer only through a SPEF file.
if {[info exists ::env(RC_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef clock_report_$::env(CORNER).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# A memory pin may lie this far from the registers' mean arrival, which is the sign-off bound on port
# registers where macros are involved.
set macro_offset_limit 0.5
set corner $::env(CORNER)

# A sink on an inverted branch sees the clock's rising edge as a fall at its pin.
proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set arrival [get_property $pin arrival_max_fall]
    }
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    } else {
      fault "[get_full_name $pin] has no clock arrival"
    }
  }
  return [lsort -real -index 0 $arrivals]
}

proc mean {arrivals} {
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Arrivals by clock
puts [format "%-6s %-5s %-9s %6s %8s %8s %8s %8s" corner clock sinks count min mean max skew]
foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set macros {}
  set macro_names {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_names [$inst getName]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] > 0 && $clock_name in [get_full_name $clocks]} {
        lappend macros $pin
      }
    }
  }
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
      lappend registers $pin
    }
  }

  set register_arrivals [spread $registers]
  if {[llength $register_arrivals] == 0} {
    fault "$clock_name reaches no register"
    continue
  }
  set register_mean [mean $register_arrivals]
  foreach {label arrivals} [list registers $register_arrivals macros [spread $macros]] {
    if {[llength $arrivals] == 0} continue
    set low [lindex $arrivals 0 0]
    set high [lindex $arrivals end 0]
    puts [format "%-6s %-5s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock_name $label [llength $arrivals] \
      $low [mean $arrivals] $high [expr {$high - $low}]]
  }

  foreach entry [spread $macros] {
    lassign $entry arrival name
    set offset [expr {$arrival - $register_mean}]
    puts [format "  %-36s %8.3f  %+7.3f from the registers' mean" $name $arrival $offset]
    if {abs($offset) > $macro_offset_limit} {
      fault "$name is clocked [format %+.3f $offset] ns from the registers of $clock_name"
    }
  }

  # A clock whose sinks hang on its port net has no tree.
  set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $clock_name]]]]
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential])} {
      incr direct
    }
  }
  if {$direct > 0} {
    fault "$direct sinks of $clock_name hang on its port net, so it has no tree"
  }
}

puts ""
report_clock_skew -setup
report_clock_skew -hold

# Scan enable tree
# The enable reaches every scan flop, so its port must drive a buffer tree rather than the flops.
# Every cell with one input counts as a buffer of the tree, inverters included.
set scan_net [$block findNet scan_en]
set buffers 0
set depth 0
set widest 0
set sinks 0
set level [list $scan_net]
while {[llength $level] > 0} {
  incr depth
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output ""
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        } elseif {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {![$master isSequential] && ![$master isBlock] && $inputs == 1 && $output ne ""} {
        incr buffers
        lappend next $output
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
}
set port_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts [format "scan_en: %d buffers, %d levels, %d sinks, widest fanout %d, %d loads on the port net" \
  $buffers $depth $sinks $widest $port_loads]
if {$buffers == 0 || $port_loads > 20} {
  fault "scan_en has no buffer tree"
}

# Heap sibling compare
# The flow bounds the compare 4 ns inside the period, so its slack against that bound plus 4 ns is the
# setup slack against the period. The figure is reported here, and the build goes on without it.
set siblings [get_cells -filter "is_sequential" {u_heap.left_child* u_heap.right_child* u_heap.sinking*}]
set heap_addresses [get_pins {u_heap_bank0.u_macro/addr0* u_heap_bank1.u_macro/addr0*}]
set heap_path [find_timing_paths -from $siblings -to $heap_addresses -path_delay max]
if {[llength $heap_path] != 1} {
  fault "no timed path from the heap's sibling registers to the heap bank addresses"
} else {
  set heap_slack [get_property $heap_path slack]
  puts [format "heap compare: %.3f ns against the flow's bound, %.3f ns of setup slack against the period, to %s" \
    $heap_slack [expr {$heap_slack + 4.0}] [get_full_name [get_property $heap_path endpoint]]]
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

if {$faults > 0} {
  error "$faults faults in the clock report at $corner"
}
puts "clock report at $corner passed"
