# Checks on the globally placed design, then its DEF, netlist and timing at the slow corner

set faults 0
proc fault {text} {
  global faults
  incr faults
  puts "FAULT: $text"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Constraints
# Every name in the SDC must match something, so a warning while it is read is a fault. The memories'
# slow-corner derate is above 2 by design, so the timer's note on a large factor is let through.
with_output_to_variable sdc_messages { read_sdc $::env(FOLD_FLOW_SDC) }
foreach line [split $sdc_messages \n] {
  if {[string match "*STA-0469*set_timing_derate*" $line]} {
    continue
  }
  if {[string match "*WARNING*" $line] || [string match "*not found*" $line]} {
    fault "constraints: $line"
  }
}

# Endpoints and clocks
# The unused read ports of the memories have their clock tied low on purpose, so constant clock pins are
# not counted here. A register that lost its clock still shows as an unconstrained endpoint.
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_messages] ne ""} {
  fault "check_setup:\n$setup_messages"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "macro $name is off the manufacturing grid at $x $y"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 9} {
  fault "[llength $macros] macros, 9 expected"
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fault "$unplaced instances are not placed"
}

# Supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies] > 0} {
  fault "[llength $open_supplies] supply pins are not connected, such as [lrange $open_supplies 0 9]"
}
# The cells are not legalized yet, so the grid is checked as at the floorplan, and the pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file power_grid_$net.rpt} message]} {
    fault "power grid $net: $message"
  }
}

# Results for the early sign-off check and the equivalence check
write_def fold_engine_placed.def
write_verilog fold_engine_placed.v

# Timing at the slow corner, with placement parasitics and ideal clocks
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -format end -digits 3 > place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> place_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> place_timing.rpt

# Heap sibling compare
set siblings [get_cells -filter "is_sequential" {u_heap.left_child* u_heap.right_child*}]
report_checks -from $siblings -path_delay max -fields {fanout} -digits 3 > heap_compare.rpt
report_checks -from $siblings -path_delay max -format end -group_path_count 10 -digits 3 >> heap_compare.rpt

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

if {$faults > 0} {
  error "$faults faults after global placement"
}
puts "placement checks passed"
