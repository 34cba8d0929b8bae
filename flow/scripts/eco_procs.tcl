# Procedures of the ECOs on the routed layout

proc fail {message} {
  utl::error ECO 1 "$::eco_label: $message"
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

# A gate at the nearest free site to a point
proc add_gate {master_name name target_x target_y} {
  set master [find_master $master_name]
  lassign [free_site $master $target_x $target_y {}] distance x y orient
  set gate [odb::dbInst_create $::block $master $name]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::eco_added [list $gate $distance]
  return $gate
}

# Routing and checks
# The changed nets lose their wires and are routed again. The router writes its report even when it is
# empty, so a missing report is a failure, as are an unrouted net and a router or antenna violation.
# Other nets that the router moves to make room are listed, and are a failure unless may_move is set.
proc finish_eco {name changed before lines may_move} {
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/${name}_drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

  if {![file exists $drc_report]} {
    fail "the router wrote no report"
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log]
  set after [wire_signatures [lmap net $changed {$net getName}]]
  set moved {}
  dict for {net_name signature} $before {
    if {![dict exists $after $net_name] || [dict get $after $net_name] ne $signature} {
      lappend moved $net_name
    }
  }
  set unrouted {}
  foreach net [concat $changed [lmap net_name $moved {$::block findNet $net_name}]] {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set stream [open $::env(REPORTS_DIR)/$name.rpt w]
  foreach line $lines {
    puts $stream $line
  }
  puts $stream "nets routed again: [join [lmap net $changed {$net getName}] {, }]"
  puts $stream "unrouted nets: [llength $unrouted] [join $unrouted {, }]"
  puts $stream "router violations: $violations"
  puts $stream "antenna violations: $antennas"
  puts $stream "other nets whose wire changed: [llength $moved] [join $moved {, }]"
  close $stream
  set stream [open $::env(REPORTS_DIR)/$name.rpt]
  puts [read $stream]
  close $stream

  if {[llength $unrouted] > 0 || $violations > 0 || $antennas > 0 || (!$may_move && [llength $moved] > 0)} {
    fail "the ECO left [llength $unrouted] nets unrouted, $violations router violations, $antennas antenna violations and [llength $moved] other nets changed"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
