# Route of an ECO that holds every wire but those of the changed nets

set start_time [clock milliseconds]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

# DEF text by section and entry
# An entry starts with "- name" and ends on the first line that ends in a semicolon. Names are
# compared without their escapes, because a list of names need not escape them as the DEF does.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc read_def_entries {path sections} {
  set entries [dict create]
  foreach section $sections {
    dict set entries $section [dict create]
  }
  set stream [open $path]
  set section ""
  set name ""
  while {[gets $stream line] >= 0} {
    set text [string trim $line]
    if {$section eq ""} {
      if {[regexp {^([A-Z]+) [0-9]+ ;$} $text -> word] && $word in $sections} {
        set section $word
      }
      continue
    }
    if {$text eq "END $section"} {
      set section ""
      continue
    }
    if {$name eq ""} {
      if {![regexp {^- (\S+)} $text -> name]} {
        close $stream
        utl::error ECO 20 "$path: unexpected line in $section: $text"
      }
      set name [plain_name $name]
      set body {}
    }
    lappend body $text
    if {[string index $text end] eq ";"} {
      dict set entries $section $name [join $body \n]
      set name ""
    }
  }
  close $stream
  if {$name ne "" || $section ne ""} {
    utl::error ECO 21 "$path ends inside $section"
  }
  return $entries
}

# Patched layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set changed [dict create]
set stream [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 22 "changed net $name is not in the patched DEF"
  }
  if {[$net isSpecial]} {
    utl::error ECO 23 "changed net $name is a special net"
  }
  dict set changed [plain_name [$net getName]] $net
}
close $stream
if {[dict size $changed] == 0} {
  utl::error ECO 24 "no changed nets in $::env(ECO_CHANGED_NETS)"
}

# Held nets
# Every other net becomes special, with each segment and via of its wire as a special shape. The
# routers leave special nets alone and see their shapes as fixed metal, so only the changed nets
# are routed. Marking wires FIXED does not do this, because the router still rips them up.
# A special net also loses its non-default rule, so the segments of a net with such a rule are
# widened on each side by the rule's spacing less the layer's own. New wires then keep the rule's
# spacing to them, as the metal of other nets already does.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set die [$block getDieArea]
set held_nets {}
set held_shapes 0
set widened {}
set widened_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [plain_name [$net getName]]]} {
    continue
  }
  set margin [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      dict set margin $layer [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr widened_nets [expr {$rule ne "NULL"}]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set layer [$shape getTechLayer]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[dict exists $margin $layer] && [dict get $margin $layer] > 0} {
          set extra [dict get $margin $layer]
          set wide [list [expr {max([$die xMin], [lindex $box 0] - $extra)}] [expr {max([$die yMin], [lindex $box 1] - $extra)}] \
                         [expr {min([$die xMax], [lindex $box 2] + $extra)}] [expr {min([$die yMax], [lindex $box 3] + $extra)}]]
          set sbox [odb::dbSBox_create $swire $layer {*}$wide NONE]
          lappend widened [list $swire $sbox $layer $box]
        } else {
          odb::dbSBox_create $swire $layer {*}$box NONE
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
set held_count [llength $held_nets]
utl::report "held $held_count nets with $held_shapes shapes, routing [dict size $changed] changed nets"

# Route of the changed nets
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

# Options from tools/ keep the router from curing antennas with diodes, which would add cells.
set route_options {}
if {[info exists ::env(ECO_ROUTE_OPTIONS)]} {
  set route_options $::env(ECO_ROUTE_OPTIONS)
}
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -droute_end_iter 64 -verbose 1 {*}$route_options

# Violations in a report, all of them and those on a changed net
proc drc_counts {path} {
  global changed
  if {![file exists $path]} {
    utl::error ECO 25 "no DRC report $path"
  }
  set total 0
  set on_changed 0
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type} $line]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed [plain_name $name]]} {
          incr on_changed
          break
        }
      }
    }
  }
  close $stream
  return [list $total $on_changed]
}

# Router and clearance counts
# With the widened segments in place, a violation between held nets only is one of the widening
# (two clock trunks at the rule's spacing, say), so only those on a changed net count here.
lassign [drc_counts $report_dir/eco_route_drc.rpt] route_all route_drc
drt::check_drc -output_file $report_dir/eco_clearance_check.rpt
lassign [drc_counts $report_dir/eco_clearance_check.rpt] clearance_all clearance_drc

# Check of the finished wiring
# The held segments get back their own size, and every violation of the whole layout counts.
foreach item $widened {
  lassign $item swire sbox layer box
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $layer {*}$box NONE
}
drt::check_drc -output_file $report_dir/eco_drc_check.rpt
set check_drc [lindex [drc_counts $report_dir/eco_drc_check.rpt] 0]
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
set route_time [expr {([clock milliseconds] - $start_time) / 1000.0}]

# The held shapes are dropped before the scratch DEF is written. Only the changed nets are taken
# from it, and a shape of odd width can't be written as a special wire.
foreach net $held_nets {
  $net destroySWires
}
set scratch_def [file rootname $::env(ECO_ROUTED_DEF)].scratch.def
write_def $scratch_def

# Splice
# The changed nets' entries of the scratch DEF replace theirs in the patched DEF, and vias that
# the router defined are added. Every other line of the patched DEF is copied as it stands.
set scratch [read_def_entries $scratch_def {VIAS NETS}]
set patched [read_def_entries $::env(ECO_PATCHED_DEF) {VIAS NETS}]
set patched_vias [dict get $patched VIAS]
set new_vias {}
dict for {name text} [dict get $scratch VIAS] {
  if {![dict exists $patched_vias $name]} {
    lappend new_vias $text
  } elseif {[dict get $patched_vias $name] ne $text} {
    utl::error ECO 26 "via $name differs between the patched and the routed DEF"
  }
}

# A changed net must keep the connections of the patched DEF, which the netlist was written from.
proc connections {entry} {
  return [lindex [split [string map {" + " \x01} [regsub -all {\s+} $entry " "]] \x01] 0]
}
dict for {name net} $changed {
  if {![dict exists $scratch NETS $name]} {
    utl::error ECO 27 "changed net $name is not among the routed nets"
  }
  if {[connections [dict get $scratch NETS $name]] ne [connections [dict get $patched NETS $name]]} {
    utl::error ECO 34 "changed net $name has other connections after the route"
  }
}

# The routed DEF keeps a temporary name until every check below has passed.
set routed_def $::env(ECO_ROUTED_DEF).new
set input [open $::env(ECO_PATCHED_DEF)]
set output [open $routed_def w]
set section ""
set skipping 0
set spliced 0
set vias_written 0
while {[gets $input line] >= 0} {
  set text [string trim $line]
  if {$skipping} {
    if {[string index $text end] eq ";"} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^VIAS ([0-9]+) ;$} $text -> count]} {
    puts $output "VIAS [expr {$count + [llength $new_vias]}] ;"
    set section VIAS
    set vias_written 1
    continue
  }
  if {$section eq "VIAS" && $text eq "END VIAS"} {
    foreach via $new_vias {
      puts $output "    $via"
    }
    set section ""
  }
  if {[regexp {^NETS [0-9]+ ;$} $text]} {
    set section NETS
  } elseif {$section eq "NETS" && $text eq "END NETS"} {
    set section ""
  } elseif {$section eq "NETS" && [regexp {^- (\S+)} $text -> name] && [dict exists $changed [plain_name $name]]} {
    set lines [split [dict get $scratch NETS [plain_name $name]] \n]
    puts $output "    [lindex $lines 0]"
    foreach routed_line [lrange $lines 1 end] {
      puts $output "      $routed_line"
    }
    incr spliced
    set skipping [expr {[string index $text end] ne ";"}]
    continue
  }
  puts $output $line
}
close $input
close $output
if {[llength $new_vias] > 0 && !$vias_written} {
  utl::error ECO 28 "the patched DEF has no VIAS section for the router's [llength $new_vias] new vias"
}
if {$spliced != [dict size $changed]} {
  utl::error ECO 29 "$spliced of [dict size $changed] changed nets spliced into the routed DEF"
}
file delete $scratch_def

# Comparison with the base layout
# Every component, pin and special net, and every net but the changed ones, must read exactly as
# in the base DEF.
set sections {COMPONENTS PINS SPECIALNETS NETS}
set before [read_def_entries $::env(ECO_BASE_DEF) $sections]
set after [read_def_entries $routed_def $sections]
set differences {}
set clock_nets 0
set clock_differences {}
set changed_clocks {}
foreach section $sections {
  set compared 0
  dict for {name text} [dict get $before $section] {
    if {$section eq "NETS" && [dict exists $changed $name]} {
      if {[regexp {\+ USE CLOCK} $text]} {
        lappend changed_clocks $name
      }
      continue
    }
    incr compared
    set is_clock [expr {$section eq "NETS" && [regexp {\+ USE CLOCK} $text]}]
    incr clock_nets $is_clock
    if {![dict exists $after $section $name] || [dict get $after $section $name] ne $text} {
      lappend differences "$section $name"
      if {$is_clock} {
        lappend clock_differences $name
      }
    }
  }
  dict set compared_count $section $compared
  dict for {name text} [dict get $after $section] {
    if {![dict exists $before $section $name] && !($section eq "NETS" && [dict exists $changed $name])} {
      lappend differences "$section $name (new)"
    }
  }
}

# Report
set stream [open $report_dir/eco_route.rpt w]
puts $stream "changed nets routed: [dict size $changed] ([llength $unrouted] left unrouted)"
puts $stream "held nets: $held_count, with $held_shapes wire shapes"
puts $stream "held nets widened for their non-default spacing: $widened_nets, [llength $widened] segments"
foreach section $sections {
  puts $stream [format "%-12s %6d entries compared with the base layout" $section [dict get $compared_count $section]]
}
puts $stream "entries that differ from the base layout: [llength $differences]"
foreach difference [lrange $differences 0 49] {
  puts $stream "  $difference"
}
puts $stream "clock nets held: $clock_nets, of which [llength $clock_differences] differ"
puts $stream "clock nets among the changed nets: [llength $changed_clocks] [join $changed_clocks {, }]"
puts $stream "router violations on changed nets: $route_drc ($route_all in all, with the widened held segments)"
puts $stream "non-default spacing violations on changed nets: $clearance_drc ($clearance_all in all, with the widened held segments)"
puts $stream "violations in the finished wiring: $check_drc"
puts $stream "antenna violations on the changed nets: $antennas"
puts $stream "new vias: [llength $new_vias]"
puts $stream [format "time to the routed and checked wiring: %.1f s" $route_time]
puts $stream ""
puts $stream "changed nets:"
foreach name [lsort [dict keys $changed]] {
  puts $stream "  $name"
}
close $stream
set stream [open $report_dir/eco_route.rpt]
puts [read $stream]
close $stream

if {[llength $differences] > 0} {
  utl::error ECO 30 "[llength $differences] held entries differ from the base layout, [llength $clock_differences] of them clock nets"
}
if {$route_drc != 0 || $clearance_drc != 0 || $check_drc != 0} {
  utl::error ECO 31 "the ECO route left violations: $route_drc by the router, $clearance_drc of non-default spacing, $check_drc in the finished wiring"
}
if {[llength $unrouted] > 0} {
  utl::error ECO 32 "changed nets left unrouted: [join $unrouted {, }]"
}
if {$antennas != 0} {
  utl::error ECO 33 "$antennas changed nets break an antenna rule"
}
file rename -force $routed_def $::env(ECO_ROUTED_DEF)
