# Delays of the cells that drive and receive the memory pins, at one corner, for the memory derates
#
#   DERATE_CORNER=ss_100C_1v60 DERATE_LAYOUT=final.def DERATE_LEFS="TECH.lef CELLS.lef MACRO.lef ..." \
#   DERATE_LIBS="CELLS.lib MACRO.lib ..." DERATE_SDC=constraints/fold_engine_func.sdc \
#   DERATE_RC_RULES=rules.max.calibre DERATE_ARCS=ss_100C_1v60.tsv openroad -exit -no_init checks/memory_derate.tcl
#
# Each corner runs in a session of its own, so that the slews and loads are those of that corner alone.
# checks/memory_derate.py joins the three tables and compares their ratios with the derates of the SDC.

proc fail {message} {
  puts "MEMORY DERATE FAIL: $message"
  exit 1
}

foreach name {DERATE_CORNER DERATE_LAYOUT DERATE_LEFS DERATE_LIBS DERATE_SDC DERATE_RC_RULES DERATE_ARCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(DERATE_CORNER)

if {[catch {
  foreach lef $::env(DERATE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(DERATE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(DERATE_LAYOUT)
} message]} {
  fail "layout not read: $message"
}
set block [ord::get_db_block]

# Mission constraints
# The clocks must be propagated, or the clock pins see the ideal edge instead of the tree's slew.
set ::clock_tree_built 1
read_sdc $::env(DERATE_SDC)
set_propagated_clock [all_clocks]

# Extracted wires
# The timer takes extracted wires only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DERATE_RC_RULES)
set spef [file rootname $::env(DERATE_ARCS)].spef
write_spef $spef
read_spef $spef

# Memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [get_cells [$inst getName]]
  }
}
if {[llength $memories] == 0} {
  fail "no memory in $::env(DERATE_LAYOUT)"
}

# Delay arcs only. Timing checks and arcs that a constant disables are left out.
set delay_roles {combinational "Reg Clk to Q" "Reg Set/Clr" "Latch D to Q" "Latch En to Q" "tristate enable" "tristate disable"}
set scene [sta::cmd_scene]
set arcs [dict create]
set skipped [dict create]

proc skip {reason} {
  global skipped
  dict incr skipped $reason
}

proc add_edge {side memory_pin edge} {
  global arcs delay_roles scene
  if {[$edge role] ni $delay_roles} {
    return 0
  }
  if {[$edge is_disabled_constant]} {
    skip "arc disabled by a constant"
    return 0
  }
  set from_pin [sta::edge_property $edge from_pin]
  set to_pin [sta::edge_property $edge to_pin]
  set cell [get_property [get_cells -of_objects $to_pin] ref_name]
  set load [[get_nets -of_objects $to_pin] capacitance $scene max]
  foreach arc [$edge timing_arcs] {
    set from_edge [$arc from_edge_name]
    set to_edge [$arc to_edge_name]
    lassign [$edge arc_delays $arc] delay_min delay_max
    set slew [get_property $from_pin slew_max_$from_edge]
    set key [list [get_full_name $from_pin] [get_full_name $to_pin] $from_edge $to_edge]
    dict set arcs $key [list $side $memory_pin $cell $slew [expr {$load * 1e15}] \
      [expr {$delay_min * 1e9}] [expr {$delay_max * 1e9}]]
  }
  return 1
}

foreach memory $memories {
  foreach pin [get_pins -of_objects $memory] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      skip "memory pin without a net"
      continue
    }
    set memory_pin [get_full_name $pin]
    set direction [get_property $pin direction]

    # Drivers of the memory inputs, clock pins included
    if {$direction eq "input"} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 0} {
        skip "memory input driven from a port"
        continue
      }
      foreach driver $drivers {
        set timed 0
        foreach edge [get_timing_edges -to $driver] {
          incr timed [add_edge driver $memory_pin $edge]
        }
        if {$timed == 0} {
          skip "driver without a delay arc (tie cell or constant)"
        }
      }

    # Receivers of the memory outputs
    } elseif {$direction eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set timed 0
        foreach edge [get_timing_edges -from $load] {
          incr timed [add_edge receiver $memory_pin $edge]
        }
        if {$timed == 0} {
          skip "receiver without a delay arc (register input)"
        }
      }
    }
  }
}

if {[dict size $arcs] == 0} {
  fail "no delay arc found beside the memories"
}

# One line an arc
set table [open $::env(DERATE_ARCS) w]
puts $table "# corner $corner"
puts $table [join {side memory_pin from to from_edge to_edge cell slew_ns load_ff delay_min_ns delay_max_ns} \t]
dict for {key values} $arcs {
  lassign $key from to from_edge to_edge
  lassign $values side memory_pin cell slew load delay_min delay_max
  puts $table [join [list $side $memory_pin $from $to $from_edge $to_edge $cell \
    [format %.5f $slew] [format %.3f $load] [format %.5f $delay_min] [format %.5f $delay_max]] \t]
}
close $table
file delete $spef

puts "memory derate: $corner, [llength $memories] memories, [dict size $arcs] arcs written to $::env(DERATE_ARCS)"
dict for {reason count} $skipped {
  puts "  skipped: $count $reason"
}
