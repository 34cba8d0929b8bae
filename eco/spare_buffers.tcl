# Spare buffers on slow changed nets, for both B0 changes
#
# A spare gate is a single-strength cell, and a changed net can come out too long for it or for the
# register that it taps. Such a net gets a free spare buffer, wired in metal only: the pins that the
# change added to an A0 net move behind the buffer, so that the A0 driver sees one short branch and
# its old readers keep their load; on a net of the change itself, the farthest readers move behind
# it. Every choice of readers and every free buffer near them is tried on the estimate, and the one
# that leaves the lower of the two nets' ratios to their margins is kept. Nets are taken worst first,
# and a net that no buffer improves is left to the caller's own check, which then stops the change.
#
# The caller provides the procedures driver and center, a list of its free buffers and MUX2s ({inst
# group place} each), the estimate's wire values already set, and a connect procedure that records the
# nets it changes.

set ::eco_liberty_text ""
foreach lib $::env(B0_LIBS) {
  set stream [open $lib]
  append ::eco_liberty_text [read $stream]
  close $stream
}

proc eco_capacitance_limit {master_name} {
  set start [string first "cell (\"$master_name\")" $::eco_liberty_text]
  if {$start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $::eco_liberty_text -> limit]} {
    utl::error ECO 80 "no capacitance limit for $master_name in the Liberty"
  }
  return $limit
}

proc eco_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Ratio of a net's estimated transition and load to the margins: above 1 breaks them
proc eco_net_ratio {net slew_limit capacitance_share} {
  set out [driver $net]
  if {$out eq ""} {
    return 0.0
  }
  set slew 0.0
  foreach iterm [$net getITerms] {
    set slew [expr {max($slew, [get_property [eco_pin $iterm] slew_max])}]
  }
  sta::with_output_to_variable net_text {
    report_net -digits 4 [$net getName]
  }
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_text -> load]} {
    utl::error ECO 81 "no capacitance in the report of [$net getName]"
  }
  set limit [eco_capacitance_limit [[[$out getInst] getMaster] getName]]
  return [expr {max($slew / $slew_limit, $load / ($capacitance_share * $limit))}]
}

# Trial wiring, undone after each estimate, so it records nothing
proc eco_trial_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc eco_trial_disconnect {iterm} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $held
}

# A spare buffer passes A to X. A spare MUX2 does the same from A0, since its select and other
# input stay on the group's tie-low net.
proc eco_buffer_pins {inst} {
  set master_name [[$inst getMaster] getName]
  if {[regexp {__mux2_} $master_name]} {
    return [list [$inst findITerm A0] [$inst findITerm X]]
  }
  if {[regexp {__buf_} $master_name]} {
    return [list [$inst findITerm A] [$inst findITerm X]]
  }
  utl::error ECO 83 "[$inst getName] ($master_name) is neither a buffer nor a MUX2"
}

proc eco_mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc eco_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Choices of readers to move behind a buffer. On an A0 net that keeps A0 readers, the pins that the
# change added (on spare cells) move together, so that the A0 readers keep their load. Otherwise,
# the net being the change's own or read only by added pins, the farthest reader from the driver,
# the two farthest and so on move, up to all of them.
proc eco_reader_choices {net} {
  set out [driver $net]
  set origin [center [$out getInst]]
  set own [string match spare_g* [[$out getInst] getName]]
  set added {}
  set old {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $out || ![$iterm isInputSignal]} {
      continue
    }
    if {[string match spare_g* [[$iterm getInst] getName]]} {
      lappend added $iterm
    } else {
      lappend old $iterm
    }
  }
  if {!$own && [llength $old] > 0} {
    return [expr {[llength $added] > 0 ? [list $added] : {}}]
  }
  set readers [concat $added $old]
  set by_distance [lmap entry [lsort -real -decreasing -index 0 \
      [lmap iterm $readers {list [eco_distance [center [$iterm getInst]] $origin] $iterm}]] {lindex $entry 1}]
  set choices {}
  for {set count 1} {$count <= [llength $by_distance]} {incr count} {
    lappend choices [lrange $by_distance 0 [expr {$count - 1}]]
  }
  return $choices
}

# Buffers every net of nets that breaks the margins, while a free buffer improves it. Returns the
# buffers used, one {inst net_before net_after ratio_before ratio_after} each, and takes them out of
# the caller's free list.
proc eco_buffer_slow_nets {block nets free_var slew_limit capacitance_share prefix} {
  upvar $free_var free
  set used {}
  set given_up {}
  set index 0
  while {1} {
    estimate_parasitics -placement
    set worst ""
    set worst_ratio 1.0
    foreach net $nets {
      if {$net in $given_up} {
        continue
      }
      set ratio [eco_net_ratio $net $slew_limit $capacitance_share]
      if {$ratio > $worst_ratio} {
        set worst $net
        set worst_ratio $ratio
      }
    }
    if {$worst eq "" || [llength $free] == 0} {
      break
    }
    set out [driver $worst]
    set origin [center [$out getInst]]
    set best {}
    set best_ratio $worst_ratio
    foreach readers [eco_reader_choices $worst] {
      set reader_center [eco_mean [lmap iterm $readers {center [$iterm getInst]}]]
      set middle [eco_mean [list $origin $reader_center]]
      set candidates {}
      foreach target [list $origin $middle $reader_center] {
        set near [lsort -real -index 0 [lmap spare $free {list [eco_distance [lindex $spare 2] $target] $spare}]]
        foreach entry [lrange $near 0 5] {
          if {[lindex $entry 1] ni $candidates} {
            lappend candidates [lindex $entry 1]
          }
        }
      }
      foreach spare $candidates {
        set inst [lindex $spare 0]
        lassign [eco_buffer_pins $inst] input output
        set tie_net [$input getNet]
        set tie_pins [$tie_net getITerms]
        set trial_net [odb::dbNet_create $block ${prefix}_trial]
        eco_trial_connect $input $worst
        eco_trial_connect $output $trial_net
        foreach iterm $readers {
          eco_trial_connect $iterm $trial_net
        }
        estimate_parasitics -placement
        set ratio [expr {max([eco_net_ratio $worst $slew_limit $capacitance_share],
                             [eco_net_ratio $trial_net $slew_limit $capacitance_share])}]
        foreach iterm $readers {
          eco_trial_connect $iterm $worst
        }
        eco_trial_disconnect $output
        odb::dbNet_destroy $trial_net
        # The tie net gets its pins back in their order, so that it reads as in A0.
        foreach iterm $tie_pins {
          if {[$iterm getNet] ne "NULL"} {
            eco_trial_disconnect $iterm
          }
        }
        foreach iterm $tie_pins {
          eco_trial_connect $iterm $tie_net
        }
        if {$ratio < $best_ratio - 0.005} {
          set best [list $spare $readers]
          set best_ratio $ratio
        }
      }
    }
    if {[llength $best] == 0} {
      lappend given_up $worst
      continue
    }
    lassign $best spare readers
    set inst [lindex $spare 0]
    lassign [eco_buffer_pins $inst] input output
    set new_net [odb::dbNet_create $block ${prefix}_$index]
    if {$new_net eq "NULL"} {
      utl::error ECO 82 "net ${prefix}_$index already exists"
    }
    incr index
    connect $input $worst
    connect $output $new_net
    foreach iterm $readers {
      connect $iterm $new_net
    }
    set position [lsearch -exact $free $spare]
    set free [lreplace $free $position $position]
    lappend nets $new_net
    lappend used [list $inst $worst $new_net $worst_ratio $best_ratio]
    utl::report [format "spare buffer %s on %s: %d readers moved to %s, ratio to the margins %.3f -> %.3f" \
      [$inst getName] [$worst getName] [llength $readers] [$new_net getName] $worst_ratio $best_ratio]
  }
  return $used
}
