# Return framing ECO on the routed layout base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

proc fail {message} {
  utl::error ECO 1 "framing ECO: $message"
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no $name in the library"
  }
  return $master
}

# Nets of the mend
# framed's set gate is an OR2 of framed and the taken beat. The unit read taken is rdesc_valid, the
# ready port behind its input buffer, and the kind bit low.
set framed [find_instance {u_return.framed$_DFFE_PN0P_}]
set framed_net [pin_net $framed Q]
set set_net [pin_net $framed D]
set old_gate ""
foreach iterm [$set_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set old_gate [$iterm getInst]
  }
}
if {$old_gate eq ""} {
  fail "framed's D has no driver"
}
set old_name [$old_gate getName]
set old_master [[$old_gate getMaster] getName]
if {![string match sky130_fd_sc_hd__or2_* $old_master]} {
  fail "framed's D is driven by $old_master, not by an OR2"
}
if {[pin_net $old_gate A] ne $framed_net} {
  fail "the OR2 in front of framed does not take framed on its A input"
}
if {[llength [$set_net getITerms]] != 2 || [llength [$set_net getBTerms]] != 0} {
  fail "framed's set net has other loads"
}
set taken_net [pin_net $old_gate B]

set valid_net [pin_net [find_instance {u_issuer.rdesc_valid$_DFFE_PN0P_}] Q]
set kind_register [find_instance {u_issuer.descriptor[33]$_DFFE_PP_}]
set kind_net [pin_net $kind_register Q]

set ready_port [$block findBTerm rdesc_ready]
if {$ready_port eq "NULL"} {
  fail "no port rdesc_ready"
}
set ready_loads [[$ready_port getNet] getITerms]
if {[llength $ready_loads] != 1} {
  fail "rdesc_ready has [llength $ready_loads] loads, not its input buffer alone"
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_master [[$ready_buffer getMaster] getName]
if {![string match sky130_fd_sc_hd__*buf* $ready_master] && ![string match sky130_fd_sc_hd__dlygate* $ready_master]} {
  fail "rdesc_ready's load [$ready_buffer getName] is $ready_master, not a buffer"
}
set ready_net [pin_net $ready_buffer X]

# Wires before the change
# Every net but the changed ones must keep its wire, which the length, entry count and box of each
# wire stand for.
proc wire_signatures {skip} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[lsearch -exact $skip [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}
set changed [list $framed_net $taken_net $set_net $valid_net $kind_net $ready_net]
set changed_names [lmap net $changed {$net getName}]
set before [wire_signatures $changed_names]

# Free sites
# The nearest free stretch of a row to a point, with one free site on each side for pin access. Cells,
# taps, spare cells and hard blockages count as taken.
proc free_site {master target_x target_y skip} {
  set search 40000
  set width [$master getWidth]
  set window [list [expr {$target_x - $search - 20000}] [expr {$target_y - $search - 20000}] \
                   [expr {$target_x + $search + 20000}] [expr {$target_y + $search + 20000}]]
  set taken_boxes {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $skip $inst] >= 0 || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2] ||
        [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
      continue
    }
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $target_y) > $search} {
      continue
    }
    set site_width [$row getSpacing]
    set row_x [lindex [$row getOrigin] 0]
    set busy {}
    foreach box $taken_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > $row_y && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
        lappend busy [list $x0 $x1]
      }
    }
    set first [expr {max(1, ($target_x - $search - $row_x) / $site_width)}]
    set last [expr {min([$row getSiteCount], ($target_x + $search - $row_x) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set x0 [expr {$row_x + ($site - 1) * $site_width}]
      set x1 [expr {$row_x + $site * $site_width + $width + $site_width}]
      if {$x1 > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach span $busy {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set free 0
          break
        }
      }
      if {$free} {
        set x [expr {$row_x + $site * $site_width}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no free row stretch within [expr {$search / 1000}] um of ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}])"
  }
  return $best
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The AND of the handshake stands among its drivers in the north, so one net runs south to framed.
set and_master [find_master sky130_fd_sc_hd__and3b_1]
set or_master [find_master sky130_fd_sc_hd__or3_1]
set drivers [list [find_instance {u_issuer.rdesc_valid$_DFFE_PN0P_}] $kind_register $ready_buffer]
set sum_x 0
set sum_y 0
foreach inst $drivers {
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set and_place [free_site $and_master [expr {$sum_x / 3}] [expr {$sum_y / 3}] {}]
lassign [center $old_gate] old_x old_y
set or_place [free_site $or_master $old_x [[$old_gate getBBox] yMin] [list $old_gate]]

# Netlist change
global_route -start_incremental

odb::dbInst_destroy $old_gate
set unit_read_net [odb::dbNet_create $block eco_unit_read_taken]
set and_gate [odb::dbInst_create $block $and_master eco_unit_read_and]
set or_gate [odb::dbInst_create $block $or_master eco_framed_set]
foreach {gate place} [list $and_gate $and_place $or_gate $or_place] {
  lassign $place distance x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
[$and_gate findITerm A_N] connect $kind_net
[$and_gate findITerm B] connect $valid_net
[$and_gate findITerm C] connect $ready_net
[$and_gate findITerm X] connect $unit_read_net
[$or_gate findITerm A] connect $framed_net
[$or_gate findITerm B] connect $taken_net
[$or_gate findITerm C] connect $unit_read_net
[$or_gate findITerm X] connect $set_net
global_connect
check_placement -verbose

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend changed $unit_read_net
global_route -end_incremental

detailed_route -output_drc $report_dir/framing_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

# Checks
# The router writes its report even when it is empty, so a missing report is a failure.
if {![file exists $report_dir/framing_eco_drc.rpt]} {
  fail "the router wrote no report"
}
set stream [open $report_dir/framing_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set antennas [check_antennas -report_file $report_dir/framing_eco_antennas.log]
set after [wire_signatures [concat $changed_names [$unit_read_net getName]]]
set moved {}
dict for {name signature} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    lappend moved $name
  }
}

set stream [open $report_dir/framing_eco.rpt w]
puts $stream "removed $old_name ($old_master) in front of [$framed getName]"
foreach gate [list $and_gate $or_gate] place [list $and_place $or_place] {
  lassign $place distance x y orient
  puts $stream "added [$gate getName] ([[$gate getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, [expr {$distance / 1000.0}] um from its target"
}
puts $stream "nets routed again: [join [lmap net $changed {$net getName}] {, }]"
puts $stream "unrouted nets: [llength $unrouted] [join $unrouted {, }]"
puts $stream "router violations: $violations"
puts $stream "antenna violations: $antennas"
puts $stream "other nets whose wire changed: [llength $moved] [join [lrange $moved 0 9] {, }]"
close $stream
set stream [open $report_dir/framing_eco.rpt]
puts [read $stream]
close $stream

if {[llength $unrouted] > 0 || $violations > 0 || $antennas > 0 || [llength $moved] > 0} {
  fail "the ECO left [llength $unrouted] nets unrouted, $violations router violations, $antennas antenna violations and [llength $moved] other nets changed"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
