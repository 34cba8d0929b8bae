# Channel rows
# Every pair of macros side by side in one row, with a gap of at most 60 um, leaves a channel between
# their halos. The placer would fill it with logic and global routing then overflows at its mouths.
# A soft placement blockage would keep it clear, but the global placer counts every placement blockage
# against each fence region and then diverges, so the channel has no rows while cells are
# placed. The rows are taken out only after the taps and the rails are laid, and each removed stretch
# is kept in a property of the block. After global placement the rows come back, before the spares are
# placed, because the buffers that the flow puts at the memory pins after the clock tree have no other
# place near those pins and must lie within reach of a spare group.
#
# The caller sets ::channel_rows to remove (after the power grid) or restore (after global placement).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0
set widest_channel 60.0
set property_name channel_rows

if {$::channel_rows eq "remove"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  # Channel boxes between the halos
  set channels {}
  foreach left $macros {
    foreach right $macros {
      set left_box [$left getBBox]
      set right_box [$right getBBox]
      set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
      if {$gap <= 0 || $gap > $widest_channel} continue
      set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
      set top [expr {min([$left_box yMax], [$right_box yMax])}]
      if {$top <= $bottom} continue
      set margin [expr {round($halo * $dbu)}]
      lappend channels [list [expr {[$left_box xMax] + $margin}] $bottom [expr {[$right_box xMin] - $margin}] $top]
    }
  }

  # Each row is split round the channel, and the stretch in it is recorded.
  set removed {}
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set site [$row getSite]
      set step [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set name [$row getName]
      set orient [$row getOrient]
      set last_x [expr {$origin_x + [$row getSiteCount] * $step}]
      odb::dbRow_destroy $row

      set left_count [expr {max(0, ($x0 - $origin_x) / $step)}]
      if {$left_count > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_count $step
      }
      set right_x [expr {max($origin_x, $origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step)}]
      set right_count [expr {($last_x - $right_x) / $step}]
      if {$right_count > 0} {
        odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_count $step
      }

      set channel_x [expr {$origin_x + $left_count * $step}]
      set channel_count [expr {(min($right_x, $last_x) - $channel_x) / $step}]
      if {$channel_count > 0} {
        lappend removed [list ${name}_channel [$site getName] $channel_x $origin_y $orient $channel_count $step]
      }
    }
  }
  # Taps in the channels go with their rows, since the detailed placer fails a fixed cell off the rows.
  # Only taps are placed at this stage, so every cell in a channel is one.
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lassign [$inst getLocation] x y
        lappend taps [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  odb::dbStringProperty_create $block $property_name $removed
  odb::dbStringProperty_create $block ${property_name}_taps $taps
  puts "channel_rows: [llength $channels] channels, [llength $removed] row stretches and [llength $taps] taps removed"

} elseif {$::channel_rows eq "restore"} {
  set property [odb::dbStringProperty_find $block $property_name]
  if {$property eq "NULL"} {
    utl::error FLW 921 "channel_rows: the block holds no record of removed channel rows"
  }
  set restored 0
  foreach stretch [$property getValue] {
    lassign $stretch name site_name x y orient count step
    set site ""
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $site_name]
      if {$site ne "NULL"} break
    }
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $step
    incr restored
  }
  odb::dbProperty_destroy $property

  set property [odb::dbStringProperty_find $block ${property_name}_taps]
  set taps 0
  foreach tap [$property getValue] {
    lassign $tap name master_name x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr taps
  }
  odb::dbProperty_destroy $property
  global_connect
  puts "channel_rows: $restored row stretches and $taps taps restored"

} else {
  utl::error FLW 922 "channel_rows: ::channel_rows must be remove or restore"
}
