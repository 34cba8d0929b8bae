# Spare groups for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_share 0.02
set spare_reach 140.0
set site_step 10.0
set heap_cluster_groups 16
set heap_cluster_radius 50.0
set status_groups 2
set status_reach 150.0
set macro_keepout 14.0

# The status register has no register of that name: its bits are the sticky
# write-one-to-clear flags (bitmap_dropped_seen, unknown_tag_seen, self_test_refused).
set status_pattern {^u_registers[./].*(status|_seen|_refused)}

# Cells of one group, two rows of about 22 um
set spare_kinds {
  nand2 sky130_fd_sc_hd__nand2_1  0 0
  nor2  sky130_fd_sc_hd__nor2_1   1 0
  aoi21 sky130_fd_sc_hd__a21oi_1  2 0
  inv   sky130_fd_sc_hd__inv_1    3 0
  flop0 sky130_fd_sc_hd__sdfrtp_1 4 0
  mux2  sky130_fd_sc_hd__mux2_1   0 1
  xor2  sky130_fd_sc_hd__xor2_1   1 1
  buf   sky130_fd_sc_hd__buf_4    2 1
  tie   sky130_fd_sc_hd__conb_1   3 1
  flop1 sky130_fd_sc_hd__sdfrtp_1 4 1
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Core and keep-outs
set core [$block getCoreArea]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list \
      [expr {[micron [$box xMin]] - $macro_keepout}] [expr {[micron [$box yMin]] - $macro_keepout}] \
      [expr {[micron [$box xMax]] + $macro_keepout}] [expr {[micron [$box yMax]] + $macro_keepout}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [micron [$box xMin]] [micron [$box yMin]] \
    [micron [$box xMax]] [micron [$box yMax]]]
}

# Rows as they are now
# The channel rows are out until after the clock tree, so a group set down in a channel or over a
# macro is carried off to the nearest row by the detailed placer, up to 300 um away. Sites are
# therefore taken on existing rows only.
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set ::row_height [micron $row_height_dbu]
set ::row_origin 1e9
foreach row [$block getRows] {
  set ::row_origin [expr {min($::row_origin, [micron [[$row getBBox] yMin]])}]
}
array set ::row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([micron [$box yMin]] - $::row_origin) / $::row_height)}]
  lappend ::row_spans($index) [list [micron [$box xMin]] [micron [$box xMax]]]
}
foreach index [array names ::row_spans] {
  set merged {}
  foreach span [lsort -real -index 0 $::row_spans($index)] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1] + 0.01} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set ::row_spans($index) $merged
}

# Runs of rows with the same spans, as rectangles
set ::row_boxes {}
set open_boxes [dict create]
set previous ""
foreach index [lsort -integer [array names ::row_spans]] {
  set next_boxes [dict create]
  foreach span $::row_spans($index) {
    if {$previous ne "" && $index == $previous + 1 && [dict exists $open_boxes $span]} {
      dict set next_boxes $span [dict get $open_boxes $span]
    } else {
      dict set next_boxes $span [expr {$::row_origin + $index * $::row_height}]
    }
  }
  dict for {span bottom} $open_boxes {
    if {![dict exists $next_boxes $span] || [dict get $next_boxes $span] != $bottom} {
      lappend ::row_boxes [list [lindex $span 0] $bottom [lindex $span 1] \
        [expr {$::row_origin + ($previous + 1) * $::row_height}]]
    }
  }
  set open_boxes $next_boxes
  set previous $index
}
dict for {span bottom} $open_boxes {
  lappend ::row_boxes [list [lindex $span 0] $bottom [lindex $span 1] \
    [expr {$::row_origin + ($previous + 1) * $::row_height}]]
}

proc on_row {x y} {
  set index [expr {int(floor(($y - $::row_origin) / $::row_height))}]
  if {![info exists ::row_spans($index)]} {
    return 0
  }
  foreach span $::row_spans($index) {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Nearest point on a row, where legalization will take a cell that global placement left over a
# macro, a halo or a channel
proc row_point {x y} {
  if {[on_row $x $y]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e9
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
    set py [expr {min(max($y, $y0 + $::row_height / 2), $y1 - $::row_height / 2)}]
    set d [expr {hypot($px - $x, $py - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best [list $px $py]
    }
  }
  return $best
}

# Group outline about its site, which lies on the boundary between its two rows
set column_width 4.6
set group_left -11.0
set group_right 0.0
foreach {kind master_name column row} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 914 "$master_name not in the libraries"
  }
  set group_right [expr {max($group_right, $group_left + $column * $column_width + [micron [$master getWidth]])}]
}

proc group_fits {x y left right} {
  set upper [expr {round(($y - $::row_origin) / $::row_height)}]
  foreach index [list [expr {$upper - 1}] $upper] {
    if {![info exists ::row_spans($index)]} {
      return 0
    }
    set inside 0
    foreach span $::row_spans($index) {
      if {$x + $left - 1.0 >= [lindex $span 0] && $x + $right + 1.0 <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set y0 [expr {$y - $::row_height}]
  set y1 [expr {$y + $::row_height}]
  foreach box $::spare_keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x + $right > $kx0 && $x + $left < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      return 0
    }
  }
  return 1
}

# Candidate sites, every site_step along every second row boundary
set candidates {}
foreach index [lsort -integer [array names ::row_spans]] {
  if {$index % 2 == 0 || ![info exists ::row_spans([expr {$index - 1}])]} {
    continue
  }
  set y [expr {$::row_origin + $index * $::row_height}]
  foreach span $::row_spans($index) {
    lassign $span x0 x1
    for {set x [expr {ceil(($x0 - $group_left) / $site_step) * $site_step}]} {$x + $group_right < $x1} {set x [expr {$x + $site_step}]} {
      if {[group_fits $x $y $group_left $group_right]} {
        lappend candidates [list $x $y wide]
      }
    }
  }
}

# Narrow groups
# The edge strips are too narrow for a group of two rows, but the pass-through's port buffers stand
# there. A group of four rows, 13 um wide, fits between a halo and the core edge.
set narrow_half 7.0
set narrow_layout {
  nand2 {0.0 0}  nor2 {2.3 0}  aoi21 {4.6 0}  inv {7.4 0}
  mux2 {0.0 1}  xor2 {5.0 1}  buf {9.2 1}  tie {11.5 1}
  flop0 {0.0 2}
  flop1 {0.0 3}
}
foreach index [lsort -integer [array names ::row_spans]] {
  if {$index % 2 == 0} {
    continue
  }
  set y [expr {$::row_origin + $index * $::row_height}]
  set common {}
  for {set row [expr {$index - 2}]} {$row <= $index + 1} {incr row} {
    if {![info exists ::row_spans($row)]} {
      set common {}
      break
    }
    if {$row == $index - 2} {
      set common $::row_spans($row)
      continue
    }
    set overlap {}
    foreach a $common {
      foreach b $::row_spans($row) {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x1 > $x0} {
          lappend overlap [list $x0 $x1]
        }
      }
    }
    set common $overlap
  }
  foreach span $common {
    lassign $span x0 x1
    if {$x1 - $x0 < 2 * $narrow_half + 1.0} {
      continue
    }
    for {set x [expr {$x0 + $narrow_half + 0.5}]} {$x + $narrow_half + 0.5 <= $x1} {set x [expr {$x + $site_step}]} {
      if {![group_fits $x $y $group_left $group_right]} {
        lappend candidates [list $x $y narrow]
      }
    }
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 915 "no row has room for a spare group"
}

# Nets the spares hang on
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net ""
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$sce getNet] ne "NULL"} {
    set scan_enable_net [$sce getNet]
    break
  }
}
if {$scan_enable_net eq ""} {
  utl::error FLW 911 "no scan flop found, run the scan swap first"
}

# Logic cells and anchors
# These are the cells that the spare check measures, taken where legalization will put them.
set logic_cells {}
set heap_compare {}
set status_register {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {__(tap|fill|decap|diode|conb)} [$master getName]]} {
    continue
  }
  lappend logic_cells [row_point {*}[inst_center $inst]]
  set name [$inst getName]
  if {[is_register $inst] && [regexp {^u_heap[./].*(left|right)_child} $name]} {
    lappend heap_compare $inst
  }
  if {[is_register $inst] && [regexp $status_pattern $name]} {
    lappend status_register $inst
  }
}

# Memory pins
# After the clock tree the flow buffers the memory pins 14 um outside the halos, in the channels and
# strips. Each connected signal pin of a memory counts as a cell there, so that those buffers are
# covered too.
set pin_reach [expr {$macro_keepout + 3.0}]
set pin_points 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set west [expr {$x - [micron [$macro_box xMin]]}]
    set east [expr {[micron [$macro_box xMax]] - $x}]
    set south [expr {$y - [micron [$macro_box yMin]]}]
    set north [expr {[micron [$macro_box yMax]] - $y}]
    set nearest [expr {min($west, $east, $south, $north)}]
    if {$nearest == $west} {
      set x [expr {[micron [$macro_box xMin]] - $pin_reach}]
    } elseif {$nearest == $east} {
      set x [expr {[micron [$macro_box xMax]] + $pin_reach}]
    } elseif {$nearest == $south} {
      set y [expr {[micron [$macro_box yMin]] - $pin_reach}]
    } else {
      set y [expr {[micron [$macro_box yMax]] + $pin_reach}]
    }
    lappend logic_cells [row_point $x $y]
    incr pin_points
  }
}
utl::report "spares: $pin_points memory pins counted where their buffers will stand"

if {[llength $heap_compare] == 0} {
  utl::error FLW 912 "no u_heap left_child or right_child register found"
}
if {[llength $status_register] == 0} {
  utl::error FLW 913 "no u_registers status bit found"
}

# A centroid that falls on a macro, with registers on both of its faces, is moved to the
# nearest row, where the compare logic has to sit.
set heap_center [row_point {*}[centroid $heap_compare]]
set status_center [row_point {*}[centroid $status_register]]
utl::report [format "spares: heap compare %d registers at (%.1f, %.1f), status %d registers at (%.1f, %.1f)" \
  [llength $heap_compare] {*}$heap_center [llength $status_register] {*}$status_center]

set instance_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![regexp {__(tap|fill|decap)} [[$inst getMaster] getName]]} {
    incr instance_count
  }
}
set cells_per_group [expr {[llength $spare_kinds] / 4 - 1}]
set group_target [expr {int(ceil($spare_share * $instance_count / (1.0 - $spare_share) / $cells_per_group))}]

# Group sites
proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set sites {}

# Two groups overlap when they share a column of rows
proc sites_clash {a b width} {
  set half_a [expr {[lindex $a 2] eq "narrow" ? 2.0 : 1.0}]
  set half_b [expr {[lindex $b 2] eq "narrow" ? 2.0 : 1.0}]
  expr {abs([lindex $a 0] - [lindex $b 0]) < $width
        && abs([lindex $a 1] - [lindex $b 1]) < ($half_a + $half_b) * $::row_height - 0.01}
}

# Free candidate nearest to a point, clear of the groups already placed
proc free_site {point} {
  upvar candidates candidates sites sites group_left group_left group_right group_right
  set width [expr {$group_right - $group_left + 2.0}]
  set best {}
  set best_distance 1e9
  foreach candidate $candidates {
    set d [distance $candidate $point]
    if {$d >= $best_distance} {
      continue
    }
    set clear 1
    foreach site $sites {
      if {[sites_clash $site $candidate $width]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best_distance $d
      set best $candidate
    }
  }
  if {$best eq ""} {
    utl::error FLW 916 [format "no free spare site near (%.1f, %.1f)" {*}$point]
  }
  return $best
}

# Groups at the registers that B0's tie-break reads
# The tie-break taps the key bits (0 to 14) and age bits (16 to 19) of both children, and a
# single-strength register takes only about 45 um of new wire before the change's estimate margin.
# Every such register therefore gets a group within tap_reach, by a greedy cover of their places.
set tap_reach 30.0
set tap_points {}
foreach inst $heap_compare {
  if {[regexp {(left|right)_child\\?\[([0-9]+)\\?\]} [$inst getName] -> side bit]
      && ($bit <= 14 || ($bit >= 16 && $bit <= 19))} {
    lappend tap_points [row_point {*}[inst_center $inst]]
  }
}
if {[llength $tap_points] != 38} {
  utl::error FLW 918 "[llength $tap_points] key and age registers of the heap's children found, not 38"
}
set open_points $tap_points
while {[llength $open_points] > 0} {
  set best_point {}
  set best_count 0
  foreach point $open_points {
    set count 0
    foreach other $open_points {
      if {[distance $point $other] <= $tap_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_point $point
    }
  }
  set site [free_site $best_point]
  lappend sites $site
  set still_open {}
  foreach point $open_points {
    if {[distance $point $site] > $tap_reach && $point ne $best_point} {
      lappend still_open $point
    }
  }
  set open_points $still_open
}
set tap_groups [llength $sites]

# Sunflower around the heap compare, until 16 groups lie within 75 um of it
set golden_angle [expr {acos(-1) * (3.0 - sqrt(5.0))}]
set near_heap 0
foreach site $sites {
  if {[distance $site $heap_center] <= 75.0 - 5.0} {
    incr near_heap
  }
}
for {set index 0} {$near_heap < $heap_cluster_groups} {incr index} {
  set radius [expr {$heap_cluster_radius * sqrt(($index + 0.5) / $heap_cluster_groups)}]
  set angle [expr {$index * $golden_angle}]
  set site [free_site [list [expr {[lindex $heap_center 0] + $radius * cos($angle)}] \
                            [expr {[lindex $heap_center 1] + $radius * sin($angle)}]]]
  lappend sites $site
  if {[distance $site $heap_center] <= 75.0 - 5.0} {
    incr near_heap
  }
  if {$index > 4 * $heap_cluster_groups} {
    utl::error FLW 919 "only $near_heap free group sites within 70 um of the heap compare"
  }
}
utl::report "spares: $tap_groups groups at the tie-break's registers, [expr {[llength $sites] - $tap_groups}] more about the heap compare"

set near_status 0
foreach site $sites {
  if {[distance $site $status_center] <= $status_reach - 30.0} {
    incr near_status
  }
}
for {set index $near_status} {$index < $status_groups} {incr index} {
  set angle [expr {$index * $golden_angle}]
  lappend sites [free_site [list [expr {[lindex $status_center 0] + 25.0 * cos($angle)}] \
                                 [expr {[lindex $status_center 1] + 25.0 * sin($angle)}]]]
}

# Cover of the rows
# Every row is sampled, so that whatever the clock tree and repair add later lies within reach of a
# group. Samples every third row and 8 um apart lie within 5.7 um of any site, and a narrow group's
# cells centre 2 um off its site, so the samples are reached within 140 um for the rule's 150 um.
set sample_rows 3
set sample_step 8.0
set problem_file [file join $::env(RESULTS_DIR) spare_cover.txt]
set chosen_file [file join $::env(RESULTS_DIR) spare_cover_chosen.txt]
set problem [open $problem_file w]
puts $problem "reach $spare_reach"
puts $problem "width [expr {$group_right - $group_left + 2.0}]"
puts $problem "row_height $::row_height"
set index 0
foreach candidate $candidates {
  puts $problem [format "site %d %.3f %.3f %s" $index {*}$candidate]
  incr index
}
foreach site $sites {
  puts $problem [format "fixed %.3f %.3f %s" {*}$site]
}
foreach index [lsort -integer [array names ::row_spans]] {
  if {$index % $sample_rows != 1} {
    continue
  }
  set y [expr {$::row_origin + ($index + 0.5) * $::row_height}]
  foreach span $::row_spans($index) {
    lassign $span x0 x1
    set steps [expr {int(ceil(($x1 - $x0) / $sample_step))}]
    for {set step 0} {$step <= $steps} {incr step} {
      puts $problem [format "point %.3f %.3f" [expr {min($x0 + $step * $sample_step, $x1)}] $y]
    }
  }
}
close $problem
file delete $chosen_file
if {[catch {exec python3 [file join [file dirname [info script]] spare_cover.py] \
      $problem_file $chosen_file 2>@1} output]} {
  puts $output
  utl::error FLW 917 "spare cover failed"
}
puts $output
set chosen [open $chosen_file]
foreach index [split [string trim [read $chosen]] "\n"] {
  lappend sites [lindex $candidates $index]
}
close $chosen
set covering_groups [llength $sites]

# Groups beyond the cover go to the logic cell farthest from a group, until the share is met.
set reach {}
foreach cell $logic_cells {
  set nearest 1e9
  foreach site $sites {
    set nearest [expr {min($nearest, [distance $cell $site])}]
  }
  lappend reach $nearest
}
while {[llength $sites] < $group_target} {
  set farthest 0
  set farthest_distance -1.0
  set index 0
  foreach value $reach {
    if {$value > $farthest_distance} {
      set farthest_distance $value
      set farthest $index
    }
    incr index
  }
  set site [free_site [lindex $logic_cells $farthest]]
  lappend sites $site

  set updated {}
  foreach cell $logic_cells value $reach {
    lappend updated [expr {min($value, [distance $cell $site])}]
  }
  set reach $updated
}

# Build the groups
set site_width [micron [[[lindex [$block getRows] 0] getSite] getWidth]]

set group_index 0
foreach site $sites {
  lassign $site center_x center_y shape
  set prefix "spare_g${group_index}"
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]

  foreach {kind master_name column row} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 914 "$master_name not in the libraries"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}"]
    if {$shape eq "narrow"} {
      set place [dict get $narrow_layout $kind]
      set x [expr {$center_x - $narrow_half + [lindex $place 0]}]
      set y [expr {$center_y - 2 * $::row_height + [lindex $place 1] * $::row_height}]
    } else {
      set x [expr {$center_x + $group_left + $column * $column_width}]
      set y [expr {$center_y - $::row_height + $row * $::row_height}]
    }
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED

    switch $kind {
      tie {
        [$inst findITerm LO] connect $low_net
        [$inst findITerm HI] connect $high_net
        $inst setDoNotTouch 1
      }
      flop0 -
      flop1 {
        [$inst findITerm D] connect $low_net
        [$inst findITerm RESET_B] connect $high_net
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  incr group_index
}

# Report
set farthest_distance 0.0
foreach value $reach {
  set farthest_distance [expr {max($farthest_distance, $value)}]
}
set heap_count 0
set status_count 0
foreach site $sites {
  if {[distance $site $heap_center] <= 75.0} {
    incr heap_count
  }
  if {[distance $site $status_center] <= $status_reach} {
    incr status_count
  }
}
set spare_cells [expr {$group_index * $cells_per_group}]
utl::report [format "spares: %d groups, %d cells, %.2f%% of %d instances" \
  $group_index $spare_cells [expr {100.0 * $spare_cells / ($instance_count + $spare_cells)}] \
  [expr {$instance_count + $spare_cells}]]
utl::report [format "spares: farthest logic cell %.1f um from a group site, %d groups within 75 um of the heap compare, %d within %.0f um of the status register" \
  $farthest_distance $heap_count $status_count $status_reach]
