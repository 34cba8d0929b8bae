# Macro placement on the grid of the 45% outline

source [file join [file dirname [info script]] grid_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [grid_plan]

# place_macro takes the lower-left corner of the turned macro; the database is set directly, as for
# the other floorplan.
dict for {unit placement} [dict get $plan macro] {
  lassign $placement inst orient x y
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro_placement: %-15s %-4s at %8.2f %8.2f" $unit $orient $x $y]
}

cut_rows -halo_width_x $::grid_halo -halo_width_y $::grid_halo

foreach gap [grid_gaps $plan] {
  lassign $gap row left right bottom top
  puts [format "macro_placement: %s row gap %.2f um wide at x %.2f" $row [expr {$right - $left}] $left]
}
dict for {row feet} [dict get $plan row] {
  puts [format "macro_placement: %s row from %.2f to %.2f um" $row {*}$feet]
}

# Unit fences for trials
# FOLD_UNIT_FENCES holds a name pattern and a box in um for each fence. Only cells that keep their
# unit's name in the flat netlist (registers and memory wrappers) join a fence.
if {[info exists ::env(FOLD_UNIT_FENCES)]} {
  set index 0
  foreach {pattern x0 y0 x1 y1} $::env(FOLD_UNIT_FENCES) {
    set region [odb::dbRegion_create $block unit_fence$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region unit_fence$index]
    set count 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp "^$pattern" $name] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr count
      }
    }
    puts "macro_placement: unit fence $index, $count cells match $pattern"
    incr index
  }
}
