# Return framing ECO on the routed layout base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

set eco_label "framing ECO"
source [file join [file dirname [info script]] eco_procs.tcl]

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

set changed [list $framed_net $taken_net $set_net $valid_net $kind_net $ready_net]
set changed_names [lmap net $changed {$net getName}]
set before [wire_signatures $changed_names]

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

lappend changed $unit_read_net
set lines [list "removed $old_name ($old_master) in front of [$framed getName]"]
foreach gate [list $and_gate $or_gate] place [list $and_place $or_place] {
  lassign $place distance x y orient
  lappend lines "added [$gate getName] ([[$gate getMaster] getName]) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, [expr {$distance / 1000.0}] um from its target"
}
finish_eco framing_eco $changed $before $lines 0
