# Return restart ECO on the routed layout, after the framing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set eco_label "restart ECO"
set eco_added {}
source [file join [file dirname [info script]] eco_procs.tcl]

proc check_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__$pattern $master]} {
    fail "[$inst getName] is $master, not $pattern"
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driver"
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Nets of the framing ECO
set framed [find_instance {u_return.framed$_DFFE_PN0P_}]
set framed_net [pin_net $framed Q]
set read_taken_net [$block findNet eco_unit_read_taken]
if {$read_taken_net eq "NULL"} {
  fail "no net eco_unit_read_taken, the framing ECO has not run"
}
check_master [driver $read_taken_net] and3b_*

# Cells of the base layout
# The taken beat reaches its loads through one tree whose root is an inverter behind the accept and
# stray logic. The CRC's load and start selects are two buffer trees that serve only the CRC register,
# but for the beat check (_11731_), which keeps beat_valid.
set taken_inverter [find_instance rebuffer10226]
check_master $taken_inverter clkinv_*
set not_taken_net [pin_net $taken_inverter A]
set taken_net [pin_net $taken_inverter Y]
if {[load_count $not_taken_net] != 1 || [load_count $taken_net] != 1} {
  fail "the root of the taken tree has other loads"
}

set crc_valid_inverter [find_instance rebuffer3358]
check_master $crc_valid_inverter inv_*
set no_beat_net [pin_net $crc_valid_inverter A]
set crc_valid_net [pin_net $crc_valid_inverter Y]
set beat_check [find_instance _11731_]
check_master $beat_check o41ai_*
if {[pin_net $beat_check B1] ne $crc_valid_net} {
  fail "the beat check does not take beat_valid from the CRC's load select"
}
set no_beat_inverter [find_instance _12192_]
check_master $no_beat_inverter clkinv_*
set beat_valid_buffer [find_instance rebuffer10751]
check_master $beat_valid_buffer clkbuf_*
if {[pin_net $no_beat_inverter Y] ne $no_beat_net || [pin_net $no_beat_inverter A] ne [pin_net $beat_valid_buffer X]} {
  fail "the CRC's load select does not come from beat_valid through [$beat_valid_buffer getName]"
}
set beat_valid_net [pin_net $beat_valid_buffer A]

set crc_start_inverter [find_instance rebuffer5708]
check_master $crc_start_inverter inv_*
set crc_start_net [pin_net $crc_start_inverter A]
check_master [driver $crc_start_net] or2_*
if {[load_count $crc_start_net] != 1} {
  fail "the CRC's start select has other loads"
}

# Registers whose next state changes
set fill_beats {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend fill_beats [find_instance "u_return.fill_beat\[$bit\]\$_DFFE_PN0P_"]
}
set slot_states {}
set slot_highs {}
for {set slot 0} {$slot < 2} {incr slot} {
  lappend slot_states [find_instance "u_return.g_slot\[$slot\].state\[0\]\$_DFFE_PN0P_"]
  lappend slot_highs [pin_net [find_instance "u_return.g_slot\[$slot\].state\[1\]\$_DFFE_PN0P_"] Q]
}
foreach register [concat $fill_beats $slot_states] {
  if {[load_count [pin_net $register D]] != 1} {
    fail "[$register getName]'s D net has other loads"
  }
}

# Scan chain around framed
# The scan path from framed to the next register in its chain may run through hold buffers. read_seen
# takes that path over, buffers included.
proc scan_branch {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list $iterm $inst]
    }
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
      set next [scan_branch [pin_net $inst X]]
      if {$next ne ""} {
        return [list $iterm [lindex $next 1]]
      }
    }
  }
  return ""
}
set branch [scan_branch $framed_net]
if {$branch eq ""} {
  fail "framed feeds no scan input"
}
lassign $branch scan_pin scan_next

# Wires before the change
set clock_net [pin_net $framed CLK]
set reset_net [pin_net $framed RESET_B]
set scan_enable_net [pin_net $framed SCE]
set changed [list $framed_net $read_taken_net $clock_net $reset_net $scan_enable_net $not_taken_net $taken_net \
  $no_beat_net $crc_valid_net $beat_valid_net $crc_start_net]
foreach register [concat $fill_beats $slot_states] {
  lappend changed [pin_net $register D]
}
set changed [concat $changed $slot_highs]
set before [wire_signatures [lmap net $changed {$net getName}]]

# Netlist change
# read_seen sits beside framed and follows it in its scan chain. The restart, active low, blocks the
# taken beat at the root of its tree, clears the fill position, empties a filling slot and loads the
# CRC's start value through both of its selects.
global_route -start_incremental

lassign [center $framed] framed_x framed_y
set read_seen [add_gate sky130_fd_sc_hd__sdfrtp_1 {u_return.read_seen$_DFFE_PN0P_} $framed_x $framed_y]
set read_seen_net [odb::dbNet_create $block u_return.read_seen]
set read_seen_next [odb::dbNet_create $block eco_read_seen_next]
[$read_seen findITerm CLK] connect $clock_net
[$read_seen findITerm RESET_B] connect $reset_net
[$read_seen findITerm SCE] connect $scan_enable_net
[$read_seen findITerm SCD] connect $framed_net
[$read_seen findITerm D] connect $read_seen_next
[$read_seen findITerm Q] connect $read_seen_net
$scan_pin disconnect
$scan_pin connect $read_seen_net

set seen_gate [add_gate sky130_fd_sc_hd__or2_1 eco_read_seen_set $framed_x $framed_y]
[$seen_gate findITerm A] connect $read_seen_net
[$seen_gate findITerm B] connect $read_taken_net
[$seen_gate findITerm X] connect $read_seen_next

set restart_net [odb::dbNet_create $block eco_restart_n]
set restart_gate [add_gate sky130_fd_sc_hd__nand2b_1 eco_restart_gate $framed_x $framed_y]
[$restart_gate findITerm A_N] connect $read_seen_net
[$restart_gate findITerm B] connect $read_taken_net
[$restart_gate findITerm Y] connect $restart_net

# Taken beat
lassign [center $taken_inverter] x y
set removed [list "removed [$taken_inverter getName] ([[$taken_inverter getMaster] getName]) at the root of the taken tree"]
odb::dbInst_destroy $taken_inverter
set taken_gate [add_gate sky130_fd_sc_hd__nor2b_2 eco_taken_gate $x $y]
[$taken_gate findITerm A] connect $not_taken_net
[$taken_gate findITerm B_N] connect $restart_net
[$taken_gate findITerm Y] connect $taken_net

# Fill position and slot states
foreach register $fill_beats bit {0 1 2 3 4 5 6 7} {
  set old_net [pin_net $register D]
  set next_net [odb::dbNet_create $block eco_fill_beat_next_$bit]
  lassign [center $register] x y
  set gate [add_gate sky130_fd_sc_hd__and2_1 eco_fill_beat_clear_$bit $x $y]
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $restart_net
  [$gate findITerm X] connect $next_net
  [$register findITerm D] disconnect
  [$register findITerm D] connect $next_net
}
foreach register $slot_states high_net $slot_highs slot {0 1} {
  set old_net [pin_net $register D]
  set next_net [odb::dbNet_create $block eco_slot_state_next_$slot]
  lassign [center $register] x y
  set gate [add_gate sky130_fd_sc_hd__o21a_1 eco_slot_empty_$slot $x $y]
  [$gate findITerm A1] connect $restart_net
  [$gate findITerm A2] connect $high_net
  [$gate findITerm B1] connect $old_net
  [$gate findITerm X] connect $next_net
  [$register findITerm D] disconnect
  [$register findITerm D] connect $next_net
}

# CRC selects
set keep_net [odb::dbNet_create $block eco_crc_keep]
lassign [center $crc_valid_inverter] x y
set keep_gate [add_gate sky130_fd_sc_hd__and2_1 eco_crc_keep_gate $x $y]
[$keep_gate findITerm A] connect $no_beat_net
[$keep_gate findITerm B] connect $restart_net
[$keep_gate findITerm X] connect $keep_net
[$crc_valid_inverter findITerm A] disconnect
[$crc_valid_inverter findITerm A] connect $keep_net
[$beat_check findITerm B1] disconnect
[$beat_check findITerm B1] connect $beat_valid_net

set start_net [odb::dbNet_create $block eco_crc_start]
lassign [center $crc_start_inverter] x y
set start_gate [add_gate sky130_fd_sc_hd__nand2b_1 eco_crc_start_gate $x $y]
[$start_gate findITerm A_N] connect $crc_start_net
[$start_gate findITerm B] connect $restart_net
[$start_gate findITerm Y] connect $start_net
[$crc_start_inverter findITerm A] disconnect
[$crc_start_inverter findITerm A] connect $start_net

global_connect
check_placement -verbose

# Scan chain description
# The chains as stitched after placement, with read_seen after framed
set stream [open $::env(SCAN_CHAINS_IN)]
set chain_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set framed_chain ""
foreach line $chain_lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "cell" && [lindex $fields 4] eq [$framed getName]} {
    lassign $fields - framed_chain framed_position framed_clock
  }
}
if {$framed_chain eq ""} {
  fail "framed is in no scan chain of $::env(SCAN_CHAINS_IN)"
}
set stream [open $::env(SCAN_CHAINS_OUT) w]
puts $stream "# Scan chains as stitched after placement, with [$read_seen getName] added by the restart ECO."
foreach line $chain_lines {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  if {$kind eq "chain" && [lindex $fields 1] == $framed_chain} {
    set line [join [lreplace $fields 2 2 [expr {[lindex $fields 2] + 1}]] " "]
  } elseif {$kind eq "cell" && [lindex $fields 1] == $framed_chain && [lindex $fields 2] > $framed_position} {
    set line [join [lreplace $fields 2 2 [expr {[lindex $fields 2] + 1}]] " "]
  }
  puts $stream $line
  if {$kind eq "cell" && [lindex $fields 4] eq [$framed getName]} {
    puts $stream "cell $framed_chain [expr {$framed_position + 1}] $framed_clock [$read_seen getName]"
  }
}
close $stream

set new_nets [list $read_seen_net $read_seen_next $restart_net $keep_net $start_net]
foreach bit {0 1 2 3 4 5 6 7} {
  lappend new_nets [$block findNet eco_fill_beat_next_$bit]
}
foreach slot {0 1} {
  lappend new_nets [$block findNet eco_slot_state_next_$slot]
}
set lines $removed
foreach entry $eco_added {
  lassign $entry gate distance
  set box [$gate getBBox]
  lappend lines "added [$gate getName] ([[$gate getMaster] getName]) at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$gate getOrient], [expr {$distance / 1000.0}] um from its target"
}
lappend lines "[$read_seen getName] follows [$framed getName] in scan chain $framed_chain, before [$scan_next getName] through [[$scan_pin getInst] getName]"
finish_eco restart_eco [concat $changed $new_nets] $before $lines 1
