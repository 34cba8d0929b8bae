# Swap every flip-flop for its scan twin
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set ::scan_enable_net [$scan_enable_port getNet]

# The twin of a kit flop is the same name with an s in front (dfrtp to sdfrtp, edfxtp to
# sedfxtp). Where the drive strength has no twin we take the nearest one that exists.
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    return ""
  }
  foreach strength [list $drive 1 2 4] {
    set twin [[ord::get_db] findMaster "${prefix}s${base}_${strength}"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  utl::error FLW 902 "no scan twin for $master_name"
}

# Candidates
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    lappend flops [list $inst $twin]
  }
}

# Swap
# A cell with other pins cannot take swapMaster, so each flop is rebuilt under its own name
# with the same connections, and SCE goes to scan_en. SCD is left open for stitching.
set swap_count [dict create]
foreach flop $flops {
  lassign $flop inst twin
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 903 "$name: pin $pin missing on [$twin getName]"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $::scan_enable_net

  dict incr swap_count "$old_master -> [$twin getName]"
}

# Report
set total 0
dict for {kind count} $swap_count {
  utl::report [format "scan swap  %-58s %6d" $kind $count]
  incr total $count
}
utl::report [format "scan swap  %-58s %6d" total $total]

set left_alone [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {__(dl|sdl)[a-z]*_[0-9]+$} $master_name]} {
    dict incr left_alone $master_name
  }
}
dict for {kind count} $left_alone {
  utl::report [format "kept as is %-58s %6d" $kind $count]
}
