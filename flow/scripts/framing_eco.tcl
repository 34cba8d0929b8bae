# Return framing ECO on the routed layout
# The layout is built from the RTL before the framing mend, and this stage adds the mend: the return
# assembler's framed register is also set by a read descriptor taken (rdesc_valid and rdesc_ready). The
# register's set gate, an OR of framed and the taken beat, becomes an a211o with the descriptor
# handshake on its AND inputs. Only the five nets at the new cell are routed again; every other wire
# stays as it is, so the routing margin of the base layout is kept.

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

# Cells of the mend
set framed [find_instance {u_return.framed$_DFFE_PN0P_}]
set framed_net [pin_net $framed Q]
set set_net [pin_net $framed D]
set old_gate [driver_of $set_net]
set old_master [[$old_gate getMaster] getName]
if {![string match sky130_fd_sc_hd__or2_* $old_master]} {
  fail "the framed register's D is driven by $old_master, not by an OR2"
}
if {[pin_net $old_gate A] ne $framed_net} {
  fail "the OR2 in front of the framed register does not take framed on its A input"
}
if {[llength [$set_net getITerms]] != 2 || [llength [$set_net getBTerms]] != 0} {
  fail "the framed register's set net has other loads"
}
set taken_net [pin_net $old_gate B]

set issuer_valid [find_instance {u_issuer.rdesc_valid$_DFFE_PN0P_}]
set valid_net [pin_net $issuer_valid Q]

# The ready port has its own input buffer, whose output is the handshake inside the block.
set ready_port [$block findBTerm rdesc_ready]
if {$ready_port eq "NULL"} {
  fail "no port rdesc_ready"
}
set ready_loads [[$ready_port getNet] getITerms]
if {[llength $ready_loads] != 1} {
  fail "rdesc_ready has [llength $ready_loads] loads, not its input buffer alone"
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_net [pin_net $ready_buffer X]

# Place for the new gate
# The nearest free stretch of a row to the old gate, with one free site on each side for pin access.
# Cells, taps and spare cells all count as taken, and hard blockages too.
set new_master [[ord::get_db] findMaster sky130_fd_sc_hd__a211o_1]
if {$new_master eq "NULL"} {
  fail "no a211o_1 in the library"
}
set old_box [$old_gate getBBox]
set target_x [expr {([$old_box xMin] + [$old_box xMax]) / 2}]
set target_y [$old_box yMin]
set width [$new_master getWidth]
set search 40000

set taken_boxes {}
foreach inst [$block getInsts] {
  if {$inst eq $old_gate || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box yMin] - $target_y) > $search + 20000 || abs([$box xMin] - $target_x) > $search + 20000} {
    continue
  }
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set best {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  if {abs($row_y - $target_y) > $search} {
    continue
  }
  set site_width [$row getSpacing]
  set row_x [lindex [$row getOrigin] 0]
  set row_top [$row_box yMax]
  set busy {}
  foreach box $taken_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $row_top && $y1 > $row_y && $x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
      lappend busy [list $x0 $x1]
    }
  }
  set first [expr {max(0, ($target_x - $search - $row_x) / $site_width)}]
  set last [expr {min([$row getSiteCount], ($target_x + $search - $row_x) / $site_width)}]
  for {set site $first} {$site <= $last} {incr site} {
    set x0 [expr {$row_x + ($site - 1) * $site_width}]
    set x1 [expr {$row_x + $site * $site_width + $width + $site_width}]
    if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach span $busy {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set x [expr {$row_x + $site * $site_width}]
    set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $row_y [$row getOrient]]
    }
  }
}
if {$best eq ""} {
  fail "no free row stretch within [expr {$search / 1000}] um of the old gate"
}
lassign $best distance new_x new_y new_orient

# Netlist change
global_route -start_incremental

set changed [list $framed_net $taken_net $set_net $valid_net $ready_net]
set old_name [$old_gate getName]
odb::dbInst_destroy $old_gate
set new_gate [odb::dbInst_create $block $new_master eco_framed_set]
$new_gate setOrient $new_orient
$new_gate setLocation $new_x $new_y
$new_gate setPlacementStatus PLACED
[$new_gate findITerm A1] connect $valid_net
[$new_gate findITerm A2] connect $ready_net
[$new_gate findITerm B1] connect $framed_net
[$new_gate findITerm C1] connect $taken_net
[$new_gate findITerm X] connect $set_net
global_connect

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/framing_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

# Report
set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $report_dir/framing_eco_drc.rpt]} {
  set stream [open $report_dir/framing_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set antennas [check_antennas -report_file $report_dir/framing_eco_antennas.log]

set stream [open $report_dir/framing_eco.rpt w]
puts $stream "removed $old_name ($old_master) in front of [$framed getName]"
puts $stream "added eco_framed_set (sky130_fd_sc_hd__a211o_1) at [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}] $new_orient, [expr {$distance / 1000.0}] um from the old gate"
puts $stream "A1 [$valid_net getName], A2 [$ready_net getName], B1 [$framed_net getName], C1 [$taken_net getName], X [$set_net getName]"
puts $stream "nets routed again: [join [lmap net $changed {$net getName}] {, }]"
puts $stream "unrouted nets: [llength $unrouted] [join $unrouted {, }]"
puts $stream "router violations: $violations"
puts $stream "antenna violations: $antennas"
close $stream
set stream [open $report_dir/framing_eco.rpt]
puts [read $stream]
close $stream

if {[llength $unrouted] > 0 || $violations > 0 || $antennas > 0} {
  fail "the ECO route left [llength $unrouted] nets unrouted, $violations violations and $antennas antenna violations"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
