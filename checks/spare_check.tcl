# Spare group count, share and coverage of a placed or routed layout
#
#   SPARE_CHECK_LAYOUT=LAYOUT.def SPARE_CHECK_LEFS="TECH.lef CELLS.lef MACRO.lef ..." \
#     openroad -exit -no_init checks/spare_check.tcl
#
# LAYOUT may also be an .odb written by the same program. Distances are Euclidean, from the
# centre of a logic cell to the mean of the centres of a group's cells. With SPARE_CHECK_USED=FILE
# the spare cells in use are written to FILE, one line each: instance, cell and group.

set share_range {1.5 2.5}
set logic_reach 150.0

if {[info exists ::env(SPARE_CHECK_SHARE_RANGE)]} {
  set share_range $::env(SPARE_CHECK_SHARE_RANGE)
}

proc fail {message} {
  puts "SPARE CHECK FAIL: $message"
  exit 1
}

proc check_micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc check_center {inst} {
  set box [$inst getBBox]
  return [list [check_micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [check_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {__conb_} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unloaded {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

proc off_macros {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $exits] 0] -> x y
    }
  }
  return [list $x $y]
}

# Layout
if {![info exists ::env(SPARE_CHECK_LAYOUT)] || ![file readable $::env(SPARE_CHECK_LAYOUT)]} {
  fail "no readable layout in SPARE_CHECK_LAYOUT"
}
if {[catch {
  if {[file extension $::env(SPARE_CHECK_LAYOUT)] eq ".odb"} {
    read_db $::env(SPARE_CHECK_LAYOUT)
  } else {
    foreach lef $::env(SPARE_CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(SPARE_CHECK_LAYOUT)
  }
} message]} {
  fail "layout not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "layout has no block"
}

# Groups
set expected {
  nand2 {__nand2_} nor2 {__nor2_} aoi21 {__a21oi_} mux2 {__mux2_} xor2 {__xor2_}
  inv {__inv_} buf {__buf_} flop0 {__sdfrtp_} flop1 {__sdfrtp_}
}
set members [dict create]
set logic_cells {}
set instance_count 0
set ::macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [check_micron [$box xMin]] [check_micron [$box yMin]] \
      [check_micron [$box xMax]] [check_micron [$box yMax]]]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {__(tap|fill|decap)} $master_name]} {
    continue
  }
  incr instance_count
  set name [$inst getName]
  if {[regexp {^spare_g([0-9]+)_([a-z0-9]+)$} $name -> group kind]} {
    dict lappend members $group [list $kind $inst]
    continue
  }
  if {[regexp {__(diode|conb)} $master_name]} {
    continue
  }
  lappend logic_cells [check_center $inst]
}

# An unlegalized layout can hold cells over a macro. They are taken at the macro edge,
# where legalization will put them, which leaves a legal layout unchanged.
set projected {}
foreach cell $logic_cells {
  lappend projected [off_macros $cell]
}
set logic_cells $projected

# A group counts when every cell is there, of its kind, and still unused: gate inputs and
# flop data and reset on tie cells, gate outputs unloaded.
set complete {}
set incomplete 0
set used_cells {}
dict for {group cells} $members {
  set found [dict create]
  set usable 1
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell kind inst
    lassign [check_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![dict exists $expected $kind]} {
      continue
    }
    if {![regexp [dict get $expected $kind] [[$inst getMaster] getName]]} {
      set usable 0
    }
    dict set found $kind 1
    set cell_used 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match flop* $kind]} {
        if {$pin in {D RESET_B} && ![tie_driven $iterm]} {
          set cell_used 1
        }
      } elseif {[$iterm isInputSignal] && ![tie_driven $iterm]} {
        set cell_used 1
      } elseif {[$iterm isOutputSignal] && ![unloaded $iterm]} {
        set cell_used 1
      }
    }
    if {$cell_used} {
      set usable 0
      lappend used_cells [list [$inst getName] [[$inst getMaster] getName] $group]
    }
  }
  if {$usable && [dict size $found] == [dict size $expected]} {
    lappend complete [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  } else {
    incr incomplete
  }
}

# Coverage
set misses {}
set group_count [llength $complete]
if {$group_count == 0} {
  fail "no complete spare group"
}
if {[llength $logic_cells] == 0} {
  fail "no logic cells"
}
set share [expr {100.0 * $group_count * [dict size $expected] / $instance_count}]
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
  lappend misses [format "share %.2f%% outside %s%% to %s%%" $share {*}$share_range]
}

set farthest 0.0
set farthest_cell {}
set covered 0
foreach cell $logic_cells {
  lassign $cell x y
  set nearest 1e12
  foreach group $complete {
    set nearest [expr {min($nearest, hypot($x - [lindex $group 1], $y - [lindex $group 2]))}]
  }
  if {$nearest <= $logic_reach} {
    incr covered
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $cell
  }
}
if {$farthest > $logic_reach} {
  lappend misses [format "logic cell at (%.1f, %.1f) is %.1f um from a complete group" {*}$farthest_cell $farthest]
}

# Report
puts [format "%-44s %10s" "spare figure" "value"]
puts [format "%-44s %10d" "complete groups" $group_count]
puts [format "%-44s %10d" "incomplete or used groups" $incomplete]
puts [format "%-44s %10d" "instances (taps, fill and decap excluded)" $instance_count]
puts [format "%-44s %9.2f%%" "share in complete groups" $share]
puts [format "%-44s %10d" "logic cells" [llength $logic_cells]]
puts [format "%-44s %9.2f%%" "logic cells within $logic_reach um of a group" [expr {100.0 * $covered / [llength $logic_cells]}]]
puts [format "%-44s %7.1f um" "farthest logic cell from a group" $farthest]
puts [format "%-44s %10d" "spare cells in use" [llength $used_cells]]
if {$farthest_cell ne ""} {
  puts [format "farthest logic cell at (%.1f, %.1f)" {*}$farthest_cell]
}

# Spare cells in use, for the report of a change
if {[info exists ::env(SPARE_CHECK_USED)]} {
  set stream [open $::env(SPARE_CHECK_USED) w]
  foreach cell [lsort -index 0 -dictionary $used_cells] {
    puts $stream [join $cell " "]
  }
  close $stream
}

if {[llength $misses] > 0} {
  foreach miss $misses {
    puts "SPARE CHECK MISS: $miss"
  }
  fail "[llength $misses] misses"
}
puts "SPARE CHECK PASS"
exit 0
