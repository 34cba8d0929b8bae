# B0 change (b) on a copy of the routed layout: STATUS[9] EMPTY_POP, set when a pop request finds the
# heap empty and cleared by writing one to it

set vector_count 1024

foreach lib $::env(B0_LIBS) {
  read_liberty $lib
}
read_db $::env(B0_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

# Frozen state
# Placement, masters and the connections of every clock net are recorded here and compared at the end.
proc frozen_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend state [list [$net getName] [lsort $pins]]
    }
  }
  return $state
}
set frozen_before [frozen_state $block]

set report_dir $::env(B0_REPORTS)
file mkdir $report_dir

# Registers by their RTL name
# Synthesis names a flop after its register and adds the cell kind after a dollar sign
# (u_heap.count[3]$_DFF_PN0_).
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  if {[regexp {^([^$]+)\$_} [string map {\\ ""} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error ECO 40 "no register $name in the layout"
  }
  return [dict get $::registers $name]
}

proc register_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 41 "register $name drives nothing"
  }
  return $net
}

# Test vectors
# One bit per vector. The heap count and the core address take values at and next to zero and
# STATUS in most vectors, or a decode of only some of their bits would pass for the whole one. Every
# other register, port and macro output takes random values.
expr {srand(20261)}
set mask [expr {(1 << $vector_count) - 1}]

proc random_word {} {
  set word 0
  for {set bit 0} {$bit < $::vector_count} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & $::mask}]
}

proc pack {bits} {
  set word 0
  set index 0
  foreach bit $bits {
    set word [expr {$word | ($bit << $index)}]
    incr index
  }
  return $word
}

proc ::tcl::mathfunc::one_hot {width} {
  return [expr {1 << int(rand() * $width)}]
}
proc ::tcl::mathfunc::sparse {width} {
  set value 0
  for {set bit 0} {$bit < $width} {incr bit} {
    if {rand() < 0.125} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return $value
}

# Words of a register vector, with the given value in the vectors that pick it
proc vector_words {width picks} {
  set columns {}
  for {set vector 0} {$vector < $::vector_count} {incr vector} {
    set value [expr {int(rand() * (1 << $width))}]
    set draw [expr {rand()}]
    foreach {share pick} $picks {
      if {$draw < $share} {
        set value [expr $pick]
        break
      }
      set draw [expr {$draw - $share}]
    }
    lappend columns $value
  }
  set words {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend words [pack [lmap value $columns {expr {($value >> $bit) & 1}}]]
  }
  return $words
}

set net_value [dict create]
set value_of [dict create]
proc set_register {name value} {
  dict set ::net_value [register_net $name] $value
  dict set ::value_of $name $value
}

set single_names {
  u_registers.fold_enable u_self_test.running u_bitmap.fetch_pending u_heap.pop_valid
  u_apb.executing u_apb.armed u_apb.core_write u_apb.core_write_data[9]
}
foreach name $single_names {
  set_register $name [random_word]
}
foreach name {u_bitmap.victim_count u_bitmap.loaded_count} {
  foreach word [vector_words 2 {}] bit {0 1} {
    set_register $name\[$bit\] $word
  }
}
foreach word [vector_words 11 {0.25 0 0.25 one_hot(11) 0.25 sparse(11)}] bit {0 1 2 3 4 5 6 7 8 9 10} {
  set_register u_heap.count\[$bit\] $word
}
foreach word [vector_words 12 {0.2 0x008 0.2 {(int(rand() * 4096) & ~0x3c) | 0x008} 0.2 {0x008 ^ one_hot(12)} 0.2 {0x008 ^ sparse(12)}}] bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set_register u_apb.core_address\[$bit\] $word
}

proc reg {name} {
  return [dict get $::value_of $name]
}
proc all_of {args} {
  set word $::mask
  foreach value $args {
    set word [expr {$word & $value}]
  }
  return $word
}
proc inverse {value} {
  return [expr {$value ^ $::mask}]
}

# RTL functions of the registers
set count_zero $mask
for {set bit 0} {$bit < 11} {incr bit} {
  set count_zero [expr {$count_zero & [inverse [reg u_heap.count\[$bit\]]]}]
}
set address_bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {reg u_apb.core_address\[$bit\]}]
set status_address $mask
foreach value $address_bits bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set status_address [expr {$status_address & ($bit == 3 ? $value : [inverse $value])}]
}
set status_index [all_of [inverse [lindex $address_bits 5]] [inverse [lindex $address_bits 4]] [lindex $address_bits 3] [inverse [lindex $address_bits 2]]]
set access_valid [all_of [reg u_apb.executing] [reg u_apb.armed]]
set victim_slot_free [expr {[inverse [reg u_bitmap.victim_count\[1\]]] | [all_of [reg u_bitmap.victim_count\[1\]] \
  [inverse [reg u_bitmap.victim_count\[0\]]] [reg u_bitmap.loaded_count\[1\]] [inverse [reg u_bitmap.loaded_count\[0\]]]]}]
set pop_request [all_of [reg u_registers.fold_enable] [inverse [reg u_self_test.running]] [inverse [reg u_bitmap.fetch_pending]] $victim_slot_free]

# A read takes the register by its index alone, but a write is refused unless the whole address
# is that of STATUS.
set status_read [all_of $access_valid $status_index]
set write_status [all_of $access_valid [reg u_apb.core_write] $status_address]
set targets [dict create count_zero $count_zero victim_slot_free $victim_slot_free \
  write_status $write_status status_read $status_read]

# Cell simulation
# A cell's output is its Liberty function, evaluated on all vectors at once. Flops, latches, clock
# gates, macros, ports and cells whose function can't be read here are sources of random values.
set function_cache [dict create]
set unread_functions [dict create]
proc function_expr {master_name pin} {
  set key $master_name/$pin
  if {[dict exists $::function_cache $key]} {
    return [dict get $::function_cache $key]
  }
  set result ""
  set port [lindex [get_lib_pins -quiet */$master_name/$pin] 0]
  set function [expr {$port eq "" ? "" : [$port function]}]
  set last ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|\S} $function] {
    set operand [expr {[regexp {^[A-Za-z_(!]} $token]}]
    if {$operand && ($last eq "operand" || $last eq ")")} {
      append result " & "
    }
    switch -regexp -- $token {
      {^[A-Za-z_]} { append result "\$in($token)"; set last operand }
      {^[01]$} { append result [expr {$token ? -1 : 0}]; set last operand }
      {^!$} { append result "~"; set last op }
      {^[*&]$} { append result " & "; set last op }
      {^[+|]$} { append result " | "; set last op }
      {^\^$} { append result " ^ "; set last op }
      {^\($} { append result "("; set last op }
      {^\)$} { append result ")"; set last ")" }
      default { set result ""; break }
    }
  }
  # Mixed operators are bracketed, so Tcl's precedence never decides.
  if {[regexp {\^} $result] && [regexp {[&|]} [regsub -all {\([^()]*\)} $result ""]]} {
    set result ""
  }
  if {$result eq ""} {
    dict set ::unread_functions $key 1
  }
  dict set ::function_cache $key $result
  return $result
}

proc net_value {net} {
  global net_value mask
  if {[dict exists $net_value $net]} {
    return [dict get $net_value $net]
  }
  set out [driver $net]
  if {$out eq ""} {
    set value [expr {[llength [$net getBTerms]] > 0 ? [random_word] : 0}]
  } else {
    set inst [$out getInst]
    set function ""
    if {[is_logic $inst]} {
      set function [function_expr [[$inst getMaster] getName] [[$out getMTerm] getName]]
    }
    if {$function eq ""} {
      set value [random_word]
    } else {
      array set in {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          set in([[$iterm getMTerm] getName]) [expr {$input eq "NULL" ? 0 : [net_value $input]}]
        }
      }
      set value [expr "($function) & $mask"]
    }
  }
  dict set net_value $net $value
  return $value
}

# Existing nets that carry a function
# Nets within ten cells of the registers are simulated, and each that equals a target or its
# complement is kept, with its polarity. Clock nets and the outputs of spares are left out.
set source_nets [lmap name [dict keys $value_of] {register_net $name}]
set frontier $source_nets
set seen_nets [dict create]
foreach net $frontier {
  dict set seen_nets $net 1
}
set found [dict create]
for {set level 0} {$level < 10 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_logic [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set out_net [$output getNet]
        if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $seen_nets $out_net]} {
          continue
        }
        dict set seen_nets $out_net 1
        lappend next $out_net
      }
    }
  }
  set frontier $next
}
dict for {net -} $seen_nets {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set out [driver $net]
  if {$out ne "" && [string match spare_g* [[$out getInst] getName]]} {
    continue
  }
  set value [net_value $net]
  dict for {target expected} $targets {
    if {$value == $expected} {
      dict lappend found $target [list $net 1]
    } elseif {$value == ($expected ^ $mask)} {
      dict lappend found $target [list $net 0]
    }
  }
}
set found_polarity [dict create]
dict for {target expected} $targets {
  if {![dict exists $found $target]} {
    utl::error ECO 42 "no net of the layout equals $target or its complement"
  }
  foreach match [dict get $found $target] {
    lassign $match net polarity
    dict lappend found_polarity [expr {$polarity ? $target : "${target}_n"}] $net
  }
}
utl::report "[dict size $seen_nets] nets simulated, [dict size $unread_functions] cell functions not read"
dict for {signal nets} $found_polarity {
  utl::report "$signal: [join [lmap net $nets {$net getName}] {, }]"
}

# Status register
# The read data bit 9 of STATUS is replaced at the response register.
set sticky {}
foreach name [dict keys $registers] {
  if {[regexp {^u_registers\.(\w+_seen|self_test_refused)$} $name]} {
    lappend sticky [register $name]
  }
}
if {[llength $sticky] == 0} {
  utl::error ECO 43 "no sticky status register in u_registers"
}
set status_center [mean_point [lmap inst $sticky {center $inst}]]
set response [register u_apb.response_data\[9\]]
set old_read_net [[$response findITerm D] getNet]
utl::report [format "status centre (%.1f, %.1f) from %d sticky registers, read data bit 9 %s" \
  {*}$status_center [llength $sticky] [$old_read_net getName]]

# Free spares
# A gate is free while every input sits on its group's tie cell and its output drives nothing. A
# flop is free while its data and reset are tied. A complete group has every cell free.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [driver $net] eq ""} {
    return 0
  }
  return [regexp {__conb_} [[[[driver $net] getInst] getMaster] getName]]
}

set free [dict create]
set group_free [dict create]
set group_size [dict create]
set group_place [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
    continue
  }
  dict incr group_size $group
  dict lappend group_place $group [center $inst]
  set usable 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match flop* $kind]} {
      if {$pin in {D RESET_B} && ![tie_driven $iterm]} {
        set usable 0
      }
    } elseif {[$iterm isInputSignal] && ![tie_driven $iterm]} {
      set usable 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set usable 0
    }
  }
  if {$usable} {
    dict incr group_free $group
    dict lappend free [expr {[string match flop* $kind] ? "flop" : $kind}] [list $inst $group [center $inst]]
  }
}
set complete_groups {}
dict for {group size} $group_size {
  if {[dict exists $group_free $group] && [dict get $group_free $group] == $size} {
    lappend complete_groups $group
  }
}
utl::report "[llength $complete_groups] complete spare groups of [dict size $group_size]"

# The ECO router finds no access point on the output of spare_g15_buf between the held A0 wires
# in run route-5, so that spare is not offered.
set unreachable {spare_g15_buf}
dict for {kind spares} $free {
  set kept {}
  foreach spare $spares {
    if {[[lindex $spare 0] getName] ni $unreachable} {
      lappend kept $spare
    }
  }
  dict set free $kind $kept
}

# Flop of the new bit
# The event's registers lie on both sides of the heap, and no spare group stands on the 300 um
# between them and the status register, where a single-strength spare can't drive the wire. The
# flop is therefore placed beside the event's sources and its bit goes to the read data register
# instead. The spares there belong to groups that change (a) has already opened.
set source_places {}
foreach pattern {u_registers.fold_enable u_self_test.running u_bitmap.fetch_pending u_heap.pop_valid
  {u_bitmap.*_count\[*\]} {u_heap.count\[*\]}} {
  set places [lmap name [dict keys $registers $pattern] {center [register $name]}]
  if {[llength $places] == 0} {
    utl::error ECO 59 "no register matches $pattern"
  }
  lappend source_places [mean_point $places]
}
set source_center [mean_point $source_places]
set best_distance 1e9
set flop ""
foreach spare [dict get $free flop] {
  if {[distance [lindex $spare 2] $source_center] < $best_distance} {
    set best_distance [distance [lindex $spare 2] $source_center]
    set flop $spare
  }
}
if {$flop eq ""} {
  utl::error ECO 45 "no free spare flop left"
}
lassign $flop flop_inst flop_group flop_place
set seen_net [[$flop_inst findITerm Q] getNet]
if {$seen_net eq "NULL"} {
  utl::error ECO 46 "[$flop_inst getName] has no net on Q"
}

# Gates come from the groups within this distance of the flop.
set cluster_reach 100.0
set cluster_groups {}
dict for {group places} $group_place {
  if {[distance [mean_point $places] $flop_place] <= $cluster_reach} {
    lappend cluster_groups $group
  }
}

# Copies of the registers
# A net behind buffers and inverters of a register carries its value or the complement. Nets that
# only equal a register on the test vectors are not taken, because some of them also depend on
# registers that the vectors seldom set (the heap's pop start has such a net for running).
proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
foreach {signal name} {
  fold_enable u_registers.fold_enable running u_self_test.running fetch_pending u_bitmap.fetch_pending
  pop_valid u_heap.pop_valid write_data_9 u_apb.core_write_data[9]
} {
  set frontier [list [list [register_net $name] 1]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      dict lappend found_polarity [expr {$polarity ? $signal : "${signal}_n"}] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst] || [string match spare_g* [$inst getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
            set inverting [string match *inv* [[$inst getMaster] getName]]
            lappend next [list [$output getNet] [expr {$inverting ? !$polarity : $polarity}]]
          }
        }
      }
    }
    set frontier $next
  }
}

# Write strobe
# write_status has a weak driver beside the status register, 200 um from the flop. A write of
# STATUS is also the read decode of STATUS without the strobe of the write decode, and the strobe's
# net crosses the heap, so the clear is built from the read decode and any net that acts as that strobe.
set status_read_n_value [inverse $status_read]
dict for {net -} $seen_nets {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [driver $net] eq ""} {
    continue
  }
  if {[string match spare_g* [[[driver $net] getInst] getName]]} {
    continue
  }
  if {([net_value $net] | $status_read_n_value) == [inverse $write_status]} {
    dict lappend found_polarity write_strobe_n $net
  }
}
if {![dict exists $found_polarity write_strobe_n]} {
  utl::error ECO 60 "no net of the layout acts as the write strobe of STATUS"
}

# Reset net
# The flop takes the sticky bits' reset from the net of its buffer tree that passes nearest.
proc nearest_pin {net point} {
  set best_place ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    set place [center [$iterm getInst]]
    if {[distance $place $point] < $best_distance} {
      set best_distance [distance $place $point]
      set best_place $place
    }
  }
  return [list $best_place $best_distance]
}
set reset_root [[[register u_registers.bitmap_dropped_seen] findITerm RESET_B] getNet]
if {$reset_root eq "NULL"} {
  utl::error ECO 44 "u_registers.bitmap_dropped_seen has no reset net"
}
while {[driver $reset_root] ne "" && [regexp {__(clk)?buf_} [[[[driver $reset_root] getInst] getMaster] getName]]} {
  set reset_root [[[[driver $reset_root] getInst] findITerm A] getNet]
}
set reset_net ""
set best_distance 1e9
set frontier [list $reset_root]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set reach [lindex [nearest_pin $net $flop_place] 1]
    if {$reach < $best_distance} {
      set best_distance $reach
      set reset_net $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set frontier $next
}

# Nets of the layout
# Of the nets that carry a signal, the one with a pin nearest to the flop is tapped there. Within
# 10 um of that, the stronger driver wins, so that a weak gate in front of a buffer keeps its load.
proc drive_strength {net} {
  regexp {_([0-9]+)$} [[[[driver $net] getInst] getMaster] getName] -> strength
  return $strength
}
dict set found_polarity old_read [list $old_read_net]
set signal_net [dict create empty_pop_seen $seen_net]
set signal_place [dict create empty_pop_seen $flop_place]
dict for {signal nets} $found_polarity {
  set best ""
  set best_score {}
  foreach net $nets {
    if {[driver $net] eq ""} {
      continue
    }
    lassign [nearest_pin $net $flop_place] place reach
    set step [expr {int($reach / 10.0)}]
    set strength [drive_strength $net]
    if {$best eq "" || $step < [lindex $best_score 0] || ($step == [lindex $best_score 0] && $strength > [lindex $best_score 1])} {
      set best $net
      set best_score [list $step $strength]
      dict set signal_place $signal $place
    }
  }
  dict set signal_net $signal $best
}

# Patch logic
# Each line is a gate: output, spare kind, then its pins. pop_request is not a net of the layout,
# because synthesis spread it over the heap's pop start, so it is built again from its registers:
# fold_enable & !running & !fetch_pending & victim_slot_free. hold needs no term, because a self-test
# can only start while fold_enable is low.
set patch {}
proc gate {output kind args} {
  global patch signal_net
  set known [dict keys $signal_net]
  foreach gate $patch {
    lappend known [lindex $gate 0]
  }
  foreach {pin signal} $args {
    if {$signal ni $known} {
      utl::error ECO 47 "no net for $signal"
    }
  }
  lappend patch [list $output $kind {*}$args]
}

gate enabled_empty_n nand2 A fold_enable B count_zero
gate not_running_fetch nor2 A fetch_pending B running
gate local_pop_valid inv A pop_valid_n
gate slot_free_idle nor2 A victim_slot_free_n B local_pop_valid
gate not_pop_ready nand2 A not_running_fetch B slot_free_idle
gate empty_pop nor2 A enabled_empty_n B not_pop_ready
# status_read_n comes 190 um from the decode on an or2_4 that already drives the decode's readers.
# A spare buffer takes it into the groups, so that the or2_4 carries one branch and one pin.
gate status_read_local buf A status_read_n
gate local_write_status nor2 A status_read_local B write_strobe_n
gate not_clear nand2 A local_write_status B write_data_9
gate not_next aoi21 A1 empty_pop_seen A2 not_clear B1 empty_pop
gate next_empty_pop_seen inv A not_next

# The old read data bit is zero while STATUS is read, so the mux only replaces it there. The bit
# travels 200 um to the response register, so an inverter pair drives it.
gate read_select mux2 A0 empty_pop_seen A1 old_read S status_read_local
gate read_data_9_n inv A read_select
gate read_data_9 inv A read_data_9_n

# Spare choice
# Gates are placed from the readers back, each on the free spare of its kind in the flop's groups
# nearest to the mean of its readers. Where no NOR2 is left, an AOI21 with both AND inputs on one net
# does its work. Spare gates are single-strength, so we keep their wires short and leave the long
# ones to the layout's drivers of the registers' nets: placed between readers and sources (run b0-3),
# a NOR2 drove 80 um at 0.76 ns. A gate without placed readers goes to its sources' taps, apart from
# the write strobe (buf_8) and write data bit 9 (buf_6), which already run across the region.
set strong_sources {write_strobe_n write_data_9}
set readers [dict create next_empty_pop_seen [list $flop_place] read_data_9 [list [center $response]]]
set chosen [dict create]
set used_groups [list $flop_group]
foreach gate [lreverse $patch] {
  set pins [lassign $gate output kind]
  set points [expr {[dict exists $readers $output] ? [dict get $readers $output] : {}}]
  if {[llength $points] == 0} {
    foreach {pin signal} $pins {
      if {[dict exists $signal_place $signal] && $signal ni $strong_sources} {
        lappend points [dict get $signal_place $signal]
      }
    }
  }
  set target [mean_point $points]
  set kinds [expr {$kind eq "nor2" ? {nor2 aoi21} : [list $kind]}]
  set best ""
  set best_distance 1e9
  foreach candidate_kind $kinds {
    set index 0
    foreach spare [dict get $free $candidate_kind] {
      set spare_distance [distance [lindex $spare 2] $target]
      if {[lindex $spare 1] in $cluster_groups && $spare_distance < $best_distance} {
        set best [list $candidate_kind $index]
        set best_distance $spare_distance
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error ECO 48 "no free $kind spare within $cluster_reach um of the flop for $output"
  }
  lassign $best spare_kind index
  lassign [lindex [dict get $free $spare_kind] $index] inst group place
  dict set free $spare_kind [lreplace [dict get $free $spare_kind] $index $index]
  if {$spare_kind ne $kind} {
    lassign $pins - first - second
    set pins [list A1 $first A2 $first B1 $second]
  }
  dict set chosen $output [list $output $spare_kind $inst $group $place $best_distance $pins]
  lappend used_groups $group
  foreach {pin signal} $pins {
    dict lappend readers $signal $place
  }
}
set assignment [lmap gate $patch {dict get $chosen [lindex $gate 0]}]

# Logic depth from the registers to the flop
set depth [dict create]
foreach gate $patch {
  set level 0
  foreach {pin signal} [lrange $gate 2 end] {
    if {[dict exists $depth $signal]} {
      set level [expr {max($level, [dict get $depth $signal])}]
    }
  }
  dict set depth [lindex $gate 0] [expr {$level + 1}]
}

# Rewiring
proc connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net 1
  $inst setDoNotTouch $held
}

set touched [dict create]
set net_of $signal_net
foreach entry $assignment {
  set output [lindex $entry 0]
  set net [odb::dbNet_create $block b0_$output]
  if {$net eq "NULL"} {
    utl::error ECO 49 "net b0_$output already exists"
  }
  dict set net_of $output $net
}
foreach entry $assignment {
  lassign $entry output kind inst group place reach pins
  foreach {pin signal} $pins {
    connect [$inst findITerm $pin] [dict get $net_of $signal]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $iterm [dict get $net_of $output]
    } elseif {[$iterm isInputSignal] && [tie_driven $iterm]} {
      utl::error ECO 50 "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# The flop keeps its clock leaf and its place in the scan chain.
connect [$flop_inst findITerm D] [dict get $net_of next_empty_pop_seen]
connect [$flop_inst findITerm RESET_B] $reset_net
connect [$response findITerm D] [dict get $net_of read_data_9]
dict set touched $seen_net 1
foreach net [dict keys $touched] {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    utl::error ECO 51 "[$net getName] would change, but it is a clock or special net"
  }
}
# Spare buffers
# A changed net whose estimated transition passes 0.70 ns, or whose load passes its driver's
# capacitance limit, gets a free spare buffer where one improves it.
set_wire_rc -signal -resistance 0.00016 -capacitance 0.00026
source [file join [file dirname [info script]] spare_buffers.tcl]
set buffer_candidates {}
foreach net [dict keys $touched] {
  set out [driver $net]
  if {$out ne "" && ![regexp {__conb_} [[[$out getInst] getMaster] getName]]} {
    lappend buffer_candidates $net
  }
}
set free_buffers [concat [dict get $free buf] [dict get $free mux2]]
set buffers_used [eco_buffer_slow_nets $block $buffer_candidates free_buffers 0.70 1.0 b0_status_buffer]
dict set free buf {}
dict set free mux2 {}
foreach spare $free_buffers {
  dict lappend free [expr {[string match *_mux2 [[lindex $spare 0] getName]] ? "mux2" : "buf"}] $spare
}
foreach entry $buffers_used {
  lappend used_groups [regsub {^spare_g([0-9]+)_.*$} [[lindex $entry 0] getName] {\1}]
}

# Check of the new logic
# The flop's next state and the read data bit must follow the patched RTL on every vector, and the
# old bit must be zero wherever STATUS is read.
set seen_value [net_value $seen_net]
set old_read_value [net_value $old_read_net]
set empty_pop [all_of $pop_request [inverse [reg u_heap.pop_valid]] $count_zero]
set clear [all_of $write_status [reg u_apb.core_write_data\[9\]]]
set expected_next [expr {$empty_pop | ($seen_value & [inverse $clear])}]
set expected_read [expr {($status_read & $seen_value) | ([inverse $status_read] & $old_read_value)}]
if {($old_read_value & $status_read) != 0} {
  utl::error ECO 52 "read data bit 9 is not zero in A0 while STATUS is read"
}
if {[net_value [dict get $net_of next_empty_pop_seen]] != $expected_next} {
  utl::error ECO 53 "next state of the status flop differs from the patched RTL"
}
if {[net_value [dict get $net_of read_data_9]] != $expected_read} {
  utl::error ECO 54 "read data bit 9 differs from the patched RTL"
}
set ones 0
for {set bit 0} {$bit < $vector_count} {incr bit} {
  incr ones [expr {($empty_pop >> $bit) & 1}]
}
utl::report "new status bit matches the patched RTL on $vector_count vectors, $ones of them with an empty pop"

# Nothing placed, resized or reclocked
set frozen_after [frozen_state $block]
set changes 0
foreach before $frozen_before after $frozen_after {
  if {$before ne $after} {
    incr changes
    if {$changes <= 5} {
      utl::warn ECO 55 "changed: $before -> $after"
    }
  }
}
if {$changes > 0} {
  utl::error ECO 56 "$changes cells or clock nets differ from the start"
}


# Load of the changed nets
# Wires are estimated along Steiner trees at 0.26 fF/um, the extracted 0.22 fF/um of routed ECO nets
# at the slow corner with a 20% detour. A changed net stops the change above 0.73 ns or its driver's
# Liberty capacitance limit, and the spare buffers aim at 0.70 ns. On b0-3 the extraction read up to
# 10% above this estimate, so the B0 slew check judges the routed nets again.
set_wire_rc -signal -resistance 0.00016 -capacitance 0.00026
estimate_parasitics -placement
set_max_transition 0.73 [current_design]
sta::with_output_to_variable check_text {
  report_check_types -max_slew -max_capacitance -violators
}
set over {}
foreach net [dict keys $touched] {
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[regexp -line "^[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $pin_name]\\s.*VIOLATED" $check_text line]} {
      lappend over $line
    }
  }
}
set load_lines {}
foreach net [lsort [lmap net [dict keys $touched] {$net getName}]] {
  sta::with_output_to_variable net_text {
    report_net -digits 4 $net
  }
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_text -> load
  set out [driver [$block findNet $net]]
  set driver_name "[[$out getInst] getName]/[[$out getMTerm] getName]"
  set slew [get_property [get_pins $driver_name] slew_max]
  lappend load_lines [format "%-28s %-40s %-28s %7.1f fF %6.3f ns" $net $driver_name \
    [string map {sky130_fd_sc_hd__ ""} [[[$out getInst] getMaster] getName]] [expr {$load * 1000}] $slew]
}
if {[llength $over] > 0} {
  foreach line $over {
    utl::warn ECO 57 $line
  }
  utl::error ECO 58 "[llength $over] pins of the changed nets break a limit in the estimate"
}

# Report
set stream [open $report_dir/b0_status_spares.rpt w]
puts $stream [format "status centre (%.1f, %.1f) um, event sources' centre (%.1f, %.1f) um" {*}$status_center {*}$source_center]
puts $stream [format "flop %s (group %s), %.1f um from the sources' centre, reset net %s, clock %s" [$flop_inst getName] $flop_group \
  [distance $flop_place $source_center] [$reset_net getName] [[[$flop_inst findITerm CLK] getNet] getName]]
puts $stream "read data bit 9 taken from [$old_read_net getName] at [$response getName]"
puts $stream "nets of the layout read by the patch:"
dict for {signal net} $signal_net {
  if {[dict exists $readers $signal] && $signal ne "empty_pop_seen"} {
    puts $stream [format "  %-20s %-12s tapped at (%.1f, %.1f)" $signal [$net getName] {*}[dict get $signal_place $signal]]
  }
}
puts $stream [format "%-22s %-6s %-16s %5s %14s" gate kind spare group "from the flop"]
foreach entry $assignment {
  lassign $entry output kind inst group place
  puts $stream [format "%-22s %-6s %-16s %5s %11.1f um" $output $kind [$inst getName] $group [distance $place $flop_place]]
}
set used_groups [lsort -unique -integer $used_groups]
puts $stream ""
puts $stream "[llength $assignment] gates and one flop from [llength $used_groups] groups ([join $used_groups {, }]), [dict get $depth next_empty_pop_seen] levels from the registers to the flop"
puts $stream "[dict size $touched] nets changed, left to the ECO route"
puts $stream ""
puts $stream "spare buffers on nets that broke the limits"
puts $stream [format "  %-16s %-28s %-28s %8s %8s" buffer net "readers moved to" before after]
foreach entry $buffers_used {
  lassign $entry inst before_net after_net before after
  puts $stream [format "  %-16s %-28s %-28s %8.3f %8.3f" [$inst getName] [$before_net getName] [$after_net getName] $before $after]
}
if {[llength $buffers_used] == 0} {
  puts $stream "none"
}
puts $stream ""
puts $stream "estimated load of the changed nets at the slow corner"
puts $stream [format "%-28s %-40s %-28s %10s %9s" net driver cell load slew]
puts $stream [join $load_lines \n]
close $stream
set stream [open $report_dir/b0_status_spares.rpt]
puts [read $stream]
close $stream

# The changed nets keep their old wires here. The ECO route removes them and routes the nets anew.
write_def $::env(B0_PATCHED_DEF)
write_verilog $::env(B0_NETLIST)
set stream [open $::env(B0_CHANGED_NETS) w]
puts $stream [join [lsort [lmap net [dict keys $touched] {$net getName}]] \n]
close $stream
