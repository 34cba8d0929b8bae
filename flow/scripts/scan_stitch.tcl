# Scan chain stitching by location
set block [ord::get_db_block]
set chain_count 8
set main_clock clk
set tail_clock pclk
set synchronizer_first_stage {first_stage}
set tail_end {^u_core_active_sync[./]second_stage}

proc scan_micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc scan_clock_port {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    utl::error FLW 921 "[$inst getName] has no rising-edge CLK pin"
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {__(clk)?inv} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 922 "clock of [$inst getName] does not trace to a port"
}

proc scan_output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_connect {net inst} {
  set scd [$inst findITerm SCD]
  if {[$scd getNet] ne "NULL"} {
    $scd disconnect
  }
  $scd connect $net
}

# Keeps the last register of a chain off a synchronizer's first stage by swapping it forward.
proc scan_safe_end {cells pattern} {
  set last [expr {[llength $cells] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [[lindex $cells $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 923 "every register of a chain segment is a synchronizer first stage"
  }
  if {$index != $last} {
    set keep [lindex $cells $index]
    set cells [lreplace $cells $index $index]
    lappend cells $keep
  }
  return $cells
}

# Scan cells by clock
set main_cells {}
set tail_cells {}
set core [$block getCoreArea]
set free_area [expr {[scan_micron [$core dx]] * [scan_micron [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - [scan_micron [$box getDX]] * [scan_micron [$box getDY]]}]
  }
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [scan_micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [scan_micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [scan_clock_port $inst]
  if {$clock eq $main_clock} {
    lappend main_cells [list $inst $x $y]
  } elseif {$clock eq $tail_clock} {
    lappend tail_cells [list $inst $x $y]
  } else {
    utl::error FLW 924 "[$inst getName] is clocked by $clock, which no chain takes"
  }
}
set total [expr {[llength $main_cells] + [llength $tail_cells]}]
if {$total < $chain_count} {
  utl::error FLW 925 "only $total scan cells found"
}

# Serpentine order
# Columns run north-south and are walked up and down in turn. The column width is the one
# that makes the step along a column about as long as the step across it.
set column_width [expr {max(8.0, sqrt(3.0 * $free_area / $total))}]
set core_x0 [scan_micron [$core xMin]]
set core_y1 [scan_micron [$core yMax]]
set keyed {}
foreach cell $main_cells {
  lassign $cell inst x y
  set column [expr {int(($x - $core_x0) / $column_width)}]
  if {$column % 2 == 0} {
    set along $y
  } else {
    set along [expr {$core_y1 - $y}]
  }
  lappend keyed [list [expr {$column * 1.0e5 + $along}] $cell]
}
set main_order {}
foreach item [lsort -real -index 0 $keyed] {
  lappend main_order [lindex $item 1]
}

# Chain lengths, balanced to one register
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# The tail chain is the one whose clk segment ends nearest the pclk registers.
set tail_chain -1
if {[llength $tail_cells] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $tail_cells {
    set sum_x [expr {$sum_x + [lindex $cell 1]}]
    set sum_y [expr {$sum_y + [lindex $cell 2]}]
  }
  set tail_x [expr {$sum_x / [llength $tail_cells]}]
  set tail_y [expr {$sum_y / [llength $tail_cells]}]
  set best_distance 1e12
  for {set candidate 0} {$candidate < $chain_count} {incr candidate} {
    if {[lindex $lengths $candidate] <= [llength $tail_cells]} {
      continue
    }
    set end -1
    for {set chain 0} {$chain <= $candidate} {incr chain} {
      incr end [lindex $lengths $chain]
    }
    incr end -[llength $tail_cells]
    lassign [lrange [lindex $main_order $end] 1 2] x y
    set distance [expr {hypot($x - $tail_x, $y - $tail_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set tail_chain $candidate
    }
  }
  if {$tail_chain < 0} {
    utl::error FLW 926 "[llength $tail_cells] pclk registers do not fit in one chain"
  }
}

# Cut the serpentine
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clk_length [lindex $lengths $chain]
  if {$chain == $tail_chain} {
    set clk_length [expr {$clk_length - [llength $tail_cells]}]
  }
  set segment [lrange $main_order $start [expr {$start + $clk_length - 1}]]
  incr start $clk_length
  lappend chains [scan_safe_end $segment $synchronizer_first_stage]
}

# pclk tail, nearest neighbour from the end of its clk segment
if {$tail_chain >= 0} {
  lassign [lrange [lindex $chains $tail_chain end] 1 2] x y
  set remaining $tail_cells
  set tail {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance 1e12
    set index 0
    foreach cell $remaining {
      set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set cell [lindex $remaining $best]
    lappend tail $cell
    set remaining [lreplace $remaining $best $best]
    lassign [lrange $cell 1 2] x y
  }
  set tail [scan_safe_end $tail $synchronizer_first_stage]

  # The tail chain's scan_out is timed on clk but driven from pclk, and sign-off takes that crossing
  # from one named register. The pclk segment therefore always ends on the core-active synchronizer's
  # second stage, whatever order the placement gives.
  set last_index -1
  for {set index 0} {$index < [llength $tail]} {incr index} {
    if {[regexp $tail_end [[lindex $tail $index 0] getName]]} {
      set last_index $index
    }
  }
  if {$last_index < 0} {
    utl::error FLW 928 "no pclk register matches $tail_end for the end of the tail chain"
  }
  set keep [lindex $tail $last_index]
  set tail [lreplace $tail $last_index $last_index]
  lappend tail $keep
}

# Stitch
set clock_net [[$block findBTerm $main_clock] getNet]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup ""
set wire_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 927 "scan_in or scan_out bit $chain missing"
  }
  set net [$scan_in getNet]
  set previous ""
  foreach cell [lindex $chains $chain] {
    scan_connect $net [lindex $cell 0]
    set net [scan_output_net [lindex $cell 0]]
    if {$previous ne ""} {
      set wire_length [expr {$wire_length + abs([lindex $cell 1] - [lindex $previous 1]) + abs([lindex $cell 2] - [lindex $previous 2])}]
    }
    set previous $cell
  }

  # Lockup latch, open while clk is low, so the pclk register takes the bit that the last clk
  # register held before the common shift edge.
  if {$chain == $tail_chain} {
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    set first [lindex $tail 0 0]
    $lockup setLocation {*}[$first getLocation]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $net
    [$lockup findITerm GATE_N] connect $clock_net
    set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$lockup findITerm Q] connect $net
    foreach cell $tail {
      scan_connect $net [lindex $cell 0]
      set net [scan_output_net [lindex $cell 0]]
      set wire_length [expr {$wire_length + abs([lindex $cell 1] - [lindex $previous 1]) + abs([lindex $cell 2] - [lindex $previous 2])}]
      set previous $cell
    }
  }

  # The RTL ties scan_out low. Its driver goes once the port moves to the chain, and with it the buffer
  # that the flow put on the port, so the chain ends on a buffer of its own beside the pin.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set inset [expr {15 * [$block getDbUnitsPerMicron]}]
  $port_buffer setLocation [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$port_buffer findITerm X] connect $net
  $scan_out connect $net
  $port_buffer setDoNotTouch 1
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $tie_net
    set tie_net "NULL"
    if {$driver ne "" && [regexp {__(buf|conb)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set outputs_used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr outputs_used
        }
      }
      if {$outputs_used == 0} {
        if {$input ne "NULL"} {
          set tie_net [$input getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
  }
}

# Chain list for the checks
if {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}
set stream [open $chain_file w]
puts $stream "# Scan chains of [$block getName], written by scan_stitch.tcl in shift order."
puts $stream "# chain INDEX LENGTH SCAN_IN SCAN_OUT, then CELL CHAIN POSITION CLOCK INSTANCE;"
puts $stream "# a lockup latch is listed at the position of the register it feeds."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells [lindex $chains $chain]
  if {$chain == $tail_chain} {
    set cells [concat $cells $tail]
  }
  puts $stream "chain $chain [llength $cells] scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach cell $cells {
    set inst [lindex $cell 0]
    set clock [scan_clock_port $inst]
    if {$chain == $tail_chain && $position == [llength [lindex $chains $chain]]} {
      puts $stream "lockup $chain $position $main_clock [$lockup getName]"
    }
    puts $stream "cell $chain $position $clock [$inst getName]"
    incr position
  }
}
close $stream

# Report
set longest 0
set shortest $total
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
  set note ""
  if {$chain == $tail_chain} {
    set note " ([llength $tail] on pclk behind [$lockup getName])"
  }
  utl::report "scan chain $chain: $length registers$note"
}
utl::report [format "scan chains: %d registers, lengths %d to %d (%.2f%%), %.0f um of stitching by Manhattan distance, list in %s" \
  $total $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $wire_length $chain_file]
