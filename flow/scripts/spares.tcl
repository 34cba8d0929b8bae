# Spare groups for metal-only changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every point of every row lies within spare_reach less spare_margin of a group's centre, so any cell
# that the clock tree or repair adds later is reached as well. The cells of a group are fixed where
# they are put, so only a flop that repair resizes in place can move the centre, by 0.14 um at most.
set spare_reach 150.0
set spare_margin 1.5

# Candidate windows of 60 um on every 20th row keep the program small enough for the solver to prove
# its optimum in seconds. With 40 um windows it had not closed the gap at its work limit.
set site_step 60.0
set site_rows 20
set macro_keepout 14.0

# Cells of one group by row, left to right
set spare_rows {
  {nand2 sky130_fd_sc_hd__nand2_1 nor2 sky130_fd_sc_hd__nor2_1 aoi21 sky130_fd_sc_hd__a21oi_1
   inv sky130_fd_sc_hd__inv_1 flop0 sky130_fd_sc_hd__sdfrtp_1}
  {mux2 sky130_fd_sc_hd__mux2_1 tie sky130_fd_sc_hd__conb_1 xor2 sky130_fd_sc_hd__xor2_1
   buf sky130_fd_sc_hd__buf_4 flop1 sky130_fd_sc_hd__sdfrtp_1}
}

# The same cells on four rows, for strips too narrow for two
set narrow_rows {
  {nand2 sky130_fd_sc_hd__nand2_1 nor2 sky130_fd_sc_hd__nor2_1 aoi21 sky130_fd_sc_hd__a21oi_1
   inv sky130_fd_sc_hd__inv_1}
  {mux2 sky130_fd_sc_hd__mux2_1 tie sky130_fd_sc_hd__conb_1 xor2 sky130_fd_sc_hd__xor2_1
   buf sky130_fd_sc_hd__buf_4}
  {flop0 sky130_fd_sc_hd__sdfrtp_1}
  {flop1 sky130_fd_sc_hd__sdfrtp_1}
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Width of each row of a group in dbu, with one free site between cells so that the tie cell keeps
# its padding. A flop ends its row, with room to grow to the largest size that repair may choose.
set flop_largest sky130_fd_sc_hd__sdfrtp_4
proc row_widths {rows} {
  upvar site_width site_width flop_largest flop_largest
  set widths {}
  foreach row $rows {
    set width [expr {-$site_width}]
    foreach {kind master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 914 "$master_name not in the libraries"
      }
      set width [expr {$width + [$master getWidth] + $site_width}]
    }
    if {[string match flop* $kind]} {
      set width [expr {$width + [[[ord::get_db] findMaster $flop_largest] getWidth] - [$master getWidth]}]
    }
    lappend widths $width
  }
  return $widths
}
set spare_widths [row_widths $spare_rows]
set narrow_widths [row_widths $narrow_rows]

# Keep-outs
# Groups on two rows keep macro_keepout from the macros, where the memory pin buffers will stand.
# Groups on four rows serve the edge strips, which are too narrow for that, and keep only off
# placement blockages and fences.
set macro_keepouts {}
set margin [expr {round($macro_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by index from the lowest, each a list of spans in dbu
set row_origin {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$row_origin eq "" || $y < $row_origin} {
    set row_origin $y
  }
}
array set row_spans {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $row_origin) / $row_height}]
  lappend row_spans($index) [list [$box xMin] [$box xMax]]
  set row_orient($index) [$row getOrient]
}
foreach index [array names row_spans] {
  set merged {}
  foreach span [lsort -integer -index 0 $row_spans($index)] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set row_spans($index) $merged
}

# Cut intervals out of a list of spans
proc cut_spans {spans cuts} {
  foreach cut $cuts {
    lassign $cut c0 c1
    set left {}
    foreach span $spans {
      lassign $span x0 x1
      if {$c1 <= $x0 || $c0 >= $x1} {
        lappend left $span
        continue
      }
      if {$c0 > $x0} {
        lappend left [list $x0 $c0]
      }
      if {$c1 < $x1} {
        lappend left [list $c1 $x1]
      }
    }
    set spans $left
  }
  return $spans
}

# Free spans of each row: off the keep-outs and between the fixed cells (taps) already there
proc row_cuts {boxes y0 y1} {
  set cuts {}
  foreach box $boxes {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $ky1 > $y0} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  return $cuts
}
array set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend fixed_cells([expr {($y - $row_origin) / $row_height}]) [list [$box xMin] [$box xMax]]
  }
}
array set open_spans {}
array set wide_spans {}
array set narrow_spans {}
foreach index [array names row_spans] {
  set y0 [expr {$row_origin + $index * $row_height}]
  set y1 [expr {$y0 + $row_height}]
  set open_spans($index) [cut_spans $row_spans($index) [row_cuts $keepouts $y0 $y1]]
  set fixed {}
  if {[info exists fixed_cells($index)]} {
    set fixed $fixed_cells($index)
  }
  set narrow_spans($index) [cut_spans $open_spans($index) $fixed]
  set wide_spans($index) [cut_spans $narrow_spans($index) [row_cuts $macro_keepouts $y0 $y1]]
}

# Spans common to a set of rows, off the keep-outs
proc common_spans {indices} {
  upvar open_spans open_spans
  foreach index $indices {
    if {![info exists open_spans($index)]} {
      return {}
    }
  }
  set common $open_spans([lindex $indices 0])
  foreach index [lrange $indices 1 end] {
    set overlap {}
    foreach a $common {
      foreach b $open_spans($index) {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x1 > $x0} {
          lappend overlap [list $x0 $x1]
        }
      }
    }
    set common $overlap
  }
  return $common
}

# Left edge of a block of the given width in one row, inside the window and nearest its centre, or
# empty where no free span holds it. Blocks start on the row's sites.
proc block_left {spans_name index width w0 w1} {
  upvar $spans_name free_spans
  upvar site_width site_width row_spans row_spans
  set centre [expr {($w0 + $w1) / 2}]
  set best {}
  set best_distance {}
  set origin [lindex $row_spans($index) 0 0]
  foreach span $free_spans($index) {
    set lo [expr {max([lindex $span 0], $w0)}]
    set hi [expr {min([lindex $span 1], $w1) - $width}]
    set lo [expr {$origin + (($lo - $origin + $site_width - 1) / $site_width) * $site_width}]
    set hi [expr {$origin + (($hi - $origin) / $site_width) * $site_width}]
    if {$hi < $lo} {
      continue
    }
    set left [expr {$centre - $width / 2}]
    set left [expr {$origin + round(double($left - $origin) / $site_width) * $site_width}]
    set left [expr {min(max($left, $lo), $hi)}]
    set distance [expr {abs($left + $width / 2 - $centre)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $left
      set best_distance $distance
    }
  }
  return $best
}

# Cells of a group in a window: kind, master, row index and left edge, or empty where it does not fit
proc group_cells {spans_name rows widths first w0 w1} {
  upvar $spans_name free_spans
  upvar site_width site_width row_spans row_spans
  set cells {}
  foreach row $rows width $widths {
    set left [block_left free_spans $first $width $w0 $w1]
    if {$left eq ""} {
      return {}
    }
    foreach {kind master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      lappend cells [list $kind $master $first $left]
      set left [expr {$left + [$master getWidth] + $site_width}]
    }
    incr first
  }
  return $cells
}

# Candidate groups
# Every site_rows rows, the spans common to four rows are cut into windows of about site_step. Each
# window holds at most one group, two rows in the middle of the four or, where those do not fit, all
# four, so no two candidates overlap.
set candidates {}
set window_step [expr {round($site_step * $dbu)}]
foreach first [lsort -integer [array names row_spans]] {
  if {$first % $site_rows != 0} {
    continue
  }
  set indices [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]]
  foreach span [common_spans $indices] {
    lassign $span x0 x1
    set count [expr {max(1, ($x1 - $x0) / $window_step)}]
    for {set window 0} {$window < $count} {incr window} {
      set w0 [expr {$x0 + ($x1 - $x0) * $window / $count}]
      set w1 [expr {$x0 + ($x1 - $x0) * ($window + 1) / $count}]
      set cells [group_cells wide_spans $spare_rows $spare_widths [expr {$first + 1}] $w0 $w1]
      set shape wide
      if {[llength $cells] == 0} {
        set cells [group_cells narrow_spans $narrow_rows $narrow_widths $first $w0 $w1]
        set shape narrow
      }
      if {[llength $cells] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach cell $cells {
        lassign $cell kind master index left
        set sum_x [expr {$sum_x + $left + [$master getWidth] / 2.0}]
        set sum_y [expr {$sum_y + $row_origin + ($index + 0.5) * $row_height}]
      }
      lappend candidates [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $shape $cells]
    }
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 915 "no row has room for a spare group"
}

# Cover problem
set problem_file [file join $::env(RESULTS_DIR) spare_cover.txt]
set chosen_file [file join $::env(RESULTS_DIR) spare_cover_chosen.txt]
set log_file [file join $::env(RESULTS_DIR) spare_cover.log]
set problem [open $problem_file w]
puts $problem [format "reach %.3f" [expr {$spare_reach - $spare_margin}]]
set index 0
foreach candidate $candidates {
  puts $problem [format "site %d %.3f %.3f %s" $index [micron [lindex $candidate 0]] [micron [lindex $candidate 1]] \
    [lindex $candidate 2]]
  incr index
}
foreach index [lsort -integer [array names row_spans]] {
  set y [micron [expr {$row_origin + ($index + 0.5) * $row_height}]]
  foreach span $row_spans($index) {
    puts $problem [format "row %.3f %.3f %.3f" $y [micron [lindex $span 0]] [micron [lindex $span 1]]]
  }
}
close $problem

# Least cover
# The solver runs from its own environment, which the build makes before placement.
if {![info exists ::env(LEAST_COVER_PYTHON)] || ![file executable $::env(LEAST_COVER_PYTHON)]} {
  utl::error FLW 917 "no solver environment in LEAST_COVER_PYTHON, run make least-cover-env"
}
file delete $chosen_file
set status [catch {exec $::env(LEAST_COVER_PYTHON) [file join [file dirname [info script]] least_spare_cover.py] \
  $problem_file --threads 4 --chosen $chosen_file >& $log_file} message]
set log [open $log_file]
puts [string trimright [read $log]]
close $log
if {$status != 0 || ![file exists $chosen_file]} {
  utl::error FLW 918 "spare cover not solved to optimality: $message"
}
set chosen [open $chosen_file]
set sites {}
foreach index [split [string trim [read $chosen]] "\n"] {
  lappend sites [lindex $candidates $index]
}
close $chosen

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

# Build the groups
# Every cell is fixed, the flops too, so that legalization never takes a group away from the place
# that the cover counted on.
set group_index 0
foreach site $sites {
  set prefix "spare_g${group_index}"
  set low_net [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]

  foreach cell [lindex $site 3] {
    lassign $cell kind master index left
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}"]
    $inst setOrient $row_orient($index)
    $inst setLocation $left [expr {$row_origin + $index * $row_height}]
    $inst setPlacementStatus FIRM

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
set instance_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![regexp {__(tap|fill|decap)} [[$inst getMaster] getName]]} {
    incr instance_count
  }
}
set counted [expr {$group_index * 9}]
set narrow 0
foreach site $sites {
  if {[lindex $site 2] eq "narrow"} {
    incr narrow
  }
}
utl::report [format "spares: %d groups (%d on four rows) from %d candidates, %d counted cells, %.2f%% of %d instances" \
  $group_index $narrow [llength $candidates] $counted [expr {100.0 * $counted / $instance_count}] $instance_count]
