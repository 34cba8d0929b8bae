# B0 change (a) on a copy of the routed A0 layout: equal sibling counts resolve toward the older block

set reach 75.0
set vector_count 512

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

# Sibling registers
# Signals are named by their RTL bit: right_key_3, left_age_0 (entry bits 19:16).
set signal_net [dict create]
set signal_place [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_heap\.(left|right)_child\\?\[([0-9]+)\\?\]} [$inst getName] -> side bit]} {
    continue
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend registers $inst
  if {$bit <= 14} {
    set name ${side}_key_$bit
  } elseif {$bit >= 16 && $bit <= 19} {
    set name ${side}_age_[expr {$bit - 16}]
  } else {
    continue
  }
  dict set signal_net $name [$q getNet]
  dict set signal_place $name [center $inst]
}
set key_names {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend key_names left_key_$bit right_key_$bit
}
set input_names $key_names
for {set bit 0} {$bit < 4} {incr bit} {
  lappend input_names left_age_$bit right_age_$bit
}
foreach name $input_names {
  if {![dict exists $signal_net $name]} {
    utl::error ECO 1 "no register output for $name"
  }
}

# Compare centre as the spare checks take it: the registers' centroid, moved to a macro edge if on one
set sum_x 0.0
set sum_y 0.0
foreach inst $registers {
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set compare_center [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]] x0 y0 x1 y1
  lassign $compare_center x y
  if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set compare_center [lrange [lindex [lsort -real -index 0 $exits] 0] 1 2]
  }
}
utl::report [format "compare centre (%.1f, %.1f) from %d sibling registers" {*}$compare_center [llength $registers]]

# Test vectors
# Half the vectors hold equal keys with every pair of ages, the rest random keys, keys one bit apart
# and random equal keys.
expr {srand(20260)}
set mask [expr {(1 << $vector_count) - 1}]
set values [dict create]
foreach name $input_names {
  dict set values $name 0
}
for {set vector 0} {$vector < $vector_count} {incr vector} {
  set left_key [expr {int(rand() * 32768)}]
  set right_key [expr {int(rand() * 32768)}]
  set left_age [expr {int(rand() * 16)}]
  set right_age [expr {int(rand() * 16)}]
  if {$vector < 256} {
    set right_key $left_key
    set left_age [expr {$vector & 15}]
    set right_age [expr {$vector >> 4}]
  } elseif {$vector % 3 == 0} {
    set right_key [expr {$left_key ^ (1 << int(rand() * 15))}]
  } elseif {$vector % 3 == 1} {
    set right_key $left_key
  }
  foreach {side key age} [list left $left_key $left_age right $right_key $right_age] {
    for {set bit 0} {$bit < 15} {incr bit} {
      if {($key >> $bit) & 1} {
        dict set values ${side}_key_$bit [expr {[dict get $values ${side}_key_$bit] | (1 << $vector)}]
      }
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      if {($age >> $bit) & 1} {
        dict set values ${side}_age_$bit [expr {[dict get $values ${side}_age_$bit] | (1 << $vector)}]
      }
    }
  }
  if {$right_key < $left_key} {
    set less_bit 1
  } else {
    set less_bit 0
  }
  if {$right_key < $left_key || ($right_key == $left_key && $right_age > $left_age)} {
    set patched_bit 1
  } else {
    set patched_bit 0
  }
  lappend less_list $less_bit
  lappend patched_list $patched_bit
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
set expect_less [pack $less_list]
set expect_patched [pack $patched_list]

# Cell simulation
# A cell's output is its Liberty function, evaluated on all vectors at once, one bit per vector.
set net_value [dict create]
foreach name $input_names {
  dict set net_value [dict get $signal_net $name] [dict get $values $name]
}

proc function_expr {master_name pin} {
  set port [lindex [get_lib_pins -quiet */$master_name/$pin] 0]
  if {$port eq ""} {
    utl::error ECO 2 "$master_name/$pin is not in the Liberty"
  }
  set function [$port function]
  if {$function eq ""} {
    utl::error ECO 3 "$master_name/$pin has no function"
  }
  set result ""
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
      default { utl::error ECO 4 "$master_name/$pin: cannot read function $function" }
    }
  }
  # Mixed operators are bracketed, so Tcl's precedence never decides.
  if {[regexp {\^} $result] && [regexp {[&|]} [regsub -all {\([^()]*\)} $result ""]]} {
    utl::error ECO 5 "$master_name/$pin: unbracketed function $function"
  }
  return $result
}

proc net_value {net} {
  global net_value mask
  if {[dict exists $net_value $net]} {
    return [dict get $net_value $net]
  }
  set out [driver $net]
  if {$out eq ""} {
    utl::error ECO 6 "[$net getName] has no driver inside the compare cone"
  }
  set inst [$out getInst]
  set master_name [[$inst getMaster] getName]
  if {![is_logic $inst]} {
    utl::error ECO 7 "[$net getName] comes from $master_name [$inst getName], outside the compare cone"
  }
  array set in {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  set value [expr "([function_expr $master_name [[$out getMTerm] getName]]) & $mask"]
  dict set net_value $net $value
  return $value
}

# Support of a net: the key registers it depends on, or -1 for anything else
set support [dict create]
foreach name $key_names {
  dict set support [dict get $signal_net $name] [list $name]
}
proc support {net} {
  global support
  if {[dict exists $support $net]} {
    return [dict get $support $net]
  }
  dict set support $net {-1}
  set out [driver $net]
  if {$out eq "" || ![is_logic [$out getInst]]} {
    return {-1}
  }
  set result {}
  foreach iterm [[$out getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        set result [concat $result -1]
      } else {
        set result [concat $result [support [$iterm getNet]]]
      }
    }
  }
  set result [lsort -unique $result]
  dict set support $net $result
  return $result
}

# Compare result in A0
# The nets that depend on exactly the 30 key bits are simulated. Those equal to right_key < left_key,
# or to its complement, are the compare, and a root is one not driven by a buffer or inverter of another.
set full_support [lsort -unique $key_names]
set cone {}
set frontier [lmap name $key_names {dict get $signal_net $name}]
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_logic [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set out_net [$output getNet]
        if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $seen $out_net]} {
          continue
        }
        dict set seen $out_net 1
        set out_support [support $out_net]
        if {-1 ni $out_support} {
          lappend next $out_net
          if {$out_support eq $full_support} {
            lappend cone $out_net
          }
        }
      }
    }
  }
  set frontier $next
}
set compare_nets [dict create]
foreach net $cone {
  set value [net_value $net]
  if {$value == $expect_less} {
    dict set compare_nets $net 1
  } elseif {$value == ($expect_less ^ $mask)} {
    dict set compare_nets $net 0
  }
}
set roots {}
dict for {net polarity} $compare_nets {
  set out [driver $net]
  set inputs {}
  foreach iterm [[$out getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] == 1 && [dict exists $compare_nets [lindex $inputs 0]]} {
    continue
  }
  lappend roots $net
}
if {[llength $roots] == 0} {
  utl::error ECO 8 "no net of the layout equals right_key < left_key ([llength $cone] nets depend on the keys alone)"
}
if {[llength $roots] > 1} {
  utl::error ECO 9 "the compare is built [llength $roots] times: [lmap net $roots {$net getName}]"
}
set less_net [lindex $roots 0]
set less_polarity [dict get $compare_nets $less_net]
set consumers {}
foreach iterm [$less_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend consumers $iterm
  }
}
set consumer_names [lmap iterm $consumers {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
utl::report "compare: [$less_net getName] is [expr {$less_polarity ? {right_key < left_key} : {its complement}}], driven by [[[driver $less_net] getInst] getName], read by [join $consumer_names {, }]"
dict for {net polarity} $compare_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_logic [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $seen [$output getNet]] \
            && [support [$output getNet]] eq $full_support && ![dict exists $compare_nets [$output getNet]]} {
          utl::error ECO 10 "[[$output getNet] getName] is another function of the keys alone, built on the compare"
        }
      }
    }
  }
}

# Free spares
# A spare is free while every input sits on its group's tie cell and its output drives nothing.
proc tie_driven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [driver $net] eq ""} {
    return 0
  }
  return [regexp {__conb_} [[[[driver $net] getInst] getMaster] getName]]
}

# Spares within reach of the compare centre are free to the change, and so are those within
# register_reach of a register that it reads, where A0 places groups beside the key and age bits.
set register_reach 40.0
proc near_register {place} {
  global signal_place input_names register_reach
  foreach name $input_names {
    if {[distance $place [dict get $signal_place $name]] <= $register_reach} {
      return 1
    }
  }
  return 0
}

set gate_kinds {nand2 nor2 aoi21 inv mux2 xor2 buf}
set free [dict create]
foreach kind $gate_kinds {
  dict set free $kind {}
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind] || $kind ni $gate_kinds} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_driven $iterm]} {
      set usable 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set usable 0
    }
  }
  set place [center $inst]
  if {$usable && ([distance $place $compare_center] <= $reach || [near_register $place])} {
    dict lappend free $kind [list $inst $group $place]
  }
}
set free_before [dict map {kind spares} $free {llength $spares}]
set reach_groups [lsort -unique [concat {*}[lmap {kind spares} $free {lmap spare $spares {lindex $spare 1}}]]]
utl::report "free spares within $reach um or $register_reach um of a register read: [join [lmap {kind count} $free_before {string cat $kind " " $count}] {, }]"

# Copies of the sibling bits
# A net behind buffers and inverters of a register carries its bit or the complement, often from a
# stronger driver than the register's own sedfxtp_1. Each such net is a tap.
proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc drive_strength {net} {
  regexp {_([0-9]+)$} [[[[driver $net] getInst] getMaster] getName] -> strength
  return $strength
}

set taps [dict create]
foreach name $input_names {
  set frontier [list [list [dict get $signal_net $name] 1]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      set places [lmap iterm [$net getITerms] {center [$iterm getInst]}]
      set xs [lmap point $places {lindex $point 0}]
      set ys [lmap point $places {lindex $point 1}]
      set span [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] + [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
      dict lappend taps $name [list $net $polarity [drive_strength $net] $places [expr {$span + 12.0 * [llength $places]}]]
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

# A tap costs what the distance from the gate to the nearest pin of its net adds to the fourth power
# of the net's length. A pin counts as 12 um of wire. The cost is weighted three times for a
# single-strength driver and dropped for strength 4 and up, so that a weak register that already
# drives a long net keeps its new wire short, and a strong copy takes the long ones.
proc tap_cost {tap place} {
  lassign $tap net polarity strength places length
  set nearest 1e9
  foreach point $places {
    set nearest [expr {min($nearest, [distance $point $place])}]
  }
  set weight [expr {$strength == 1 ? 3.0 : ($strength < 4 ? 1.0 : 0.0)}]
  return [expr {($weight * ($length + $nearest + 12.0) / 50.0) ** 4 - ($weight * $length / 50.0) ** 4}]
}

proc tap_distance {tap place} {
  set nearest 1e9
  foreach point [lindex $tap 3] {
    set nearest [expr {min($nearest, [distance $point $place])}]
  }
  return $nearest
}

# Taps of a gate's sibling inputs at a place. A single input takes its bit in true polarity. The two
# inputs of a key bit's XOR2 take equal polarities (parity 0, high where the bits differ) or opposite
# ones (parity 1, high where they match).
proc best_taps {signals parity place} {
  global taps
  set best [list 1e18 {}]
  if {[llength $signals] == 1} {
    foreach tap [dict get $taps [lindex $signals 0]] {
      set cost [tap_cost $tap $place]
      if {[lindex $tap 1] == 1 && $cost < [lindex $best 0]} {
        set best [list $cost [list $tap]]
      }
    }
    return $best
  }
  lassign $signals first second
  foreach first_tap [dict get $taps $first] {
    set first_cost [tap_cost $first_tap $place]
    foreach second_tap [dict get $taps $second] {
      if {([lindex $first_tap 1] ^ [lindex $second_tap 1]) != $parity} {
        continue
      }
      set cost [expr {$first_cost + [tap_cost $second_tap $place]}]
      if {$cost < [lindex $best 0]} {
        set best [list $cost [list $first_tap $second_tap]]
      }
    }
  }
  return $best
}

# Patch logic
# Each line is a gate: output, spare kind, then its pins. Each key bit is an XOR2 of two taps, and
# takes the parity whose taps lie nearest to a free XOR2. right_older comes from a two-level carry
# tree over the ages, and the result is less | (key_same & right_older).
if {$less_polarity} {
  set patch {}
} else {
  set patch {{less inv A less_n}}
}
# Each key bit takes, in turn, the free XOR2 and the parity whose taps cost least, the cheapest bit first.
set parity_of [dict create]
set xor_place [dict create]
set xor_spares [dict get $free xor2]
set open_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
while {[llength $open_bits] > 0} {
  set best {}
  foreach bit $open_bits {
    foreach parity {0 1} {
      foreach spare $xor_spares {
        set cost [lindex [best_taps [list right_key_$bit left_key_$bit] $parity [lindex $spare 2]] 0]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $bit $parity $spare]
        }
      }
    }
  }
  lassign $best cost bit parity spare
  set open_bits [lsearch -all -inline -not -exact $open_bits $bit]
  set xor_spares [lsearch -all -inline -not -exact $xor_spares $spare]
  dict set parity_of key_bit_$bit $parity
  dict set xor_place key_bit_$bit [lindex $spare 2]
}
set nodes {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend patch [list key_bit_$bit xor2 A right_key_$bit B left_key_$bit]
  lappend nodes [list key_bit_$bit [expr {[dict get $parity_of key_bit_$bit] ? {same} : {differ}}] [dict get $xor_place key_bit_$bit]]
}

# Key reduction
# Two differ nodes meet in a NOR2 and two same nodes in a NAND2, the nearest pair of a kind first. An
# odd node waits for the next level, and where only one of each kind is left, an inverter turns the
# differ node.
set level 0
while {[llength $nodes] > 1} {
  incr level
  set next {}
  set index 0
  foreach kind {differ same} {
    set group [lsearch -all -inline -index 1 $nodes $kind]
    while {[llength $group] > 1} {
      set best {}
      for {set i 0} {$i < [llength $group]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $group]} {incr j} {
          set gap [distance [lindex $group $i 2] [lindex $group $j 2]]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $i $j]
          }
        }
      }
      lassign $best gap i j
      lassign [lindex $group $i] first - first_place
      lassign [lindex $group $j] second - second_place
      set group [lreplace [lreplace $group $j $j] $i $i]
      set output key_${level}_$index
      incr index
      set middle [list [expr {([lindex $first_place 0] + [lindex $second_place 0]) / 2.0}] \
                       [expr {([lindex $first_place 1] + [lindex $second_place 1]) / 2.0}]]
      if {$kind eq "differ"} {
        lappend patch [list $output nor2 A $first B $second]
        lappend next [list $output same $middle]
      } else {
        lappend patch [list $output nand2 A $first B $second]
        lappend next [list $output differ $middle]
      }
    }
    lappend next {*}$group
  }
  if {[llength $next] == 2 && [lindex $next 0 1] ne [lindex $next 1 1]} {
    lassign [lsearch -inline -index 1 $next differ] signal - place
    lassign [lsearch -inline -index 1 $next same] other - other_place
    lappend patch [list ${signal}_n inv A $signal]
    lappend patch [list key_${level}_$index nand2 A ${signal}_n B $other]
    set next [list [list key_${level}_$index differ $other_place]]
  }
  set nodes $next
}
lassign [lindex $nodes 0] key_root key_root_kind
if {$key_root_kind eq "same"} {
  lappend patch [list key_differ inv A $key_root]
  set key_root key_differ
}

# Per age bit, older is right & !left and younger is !right & left. right_older is
# older_high | (no_younger_high & older_low), taken here in its complement.
for {set bit 0} {$bit < 4} {incr bit} {
  lappend patch [list left_age_n_$bit inv A left_age_$bit]
  lappend patch [list not_older_$bit nand2 A right_age_$bit B left_age_n_$bit]
  if {$bit > 0} {
    lappend patch [list younger_$bit nor2 A right_age_$bit B left_age_n_$bit]
  }
}
lappend patch {older_low aoi21 A1 not_older_1 A2 not_older_0 B1 younger_1}
lappend patch {older_high aoi21 A1 not_older_3 A2 not_older_2 B1 younger_3}
lappend patch {no_younger_high nor2 A younger_3 B younger_2}
lappend patch {not_right_older aoi21 A1 no_younger_high A2 older_low B1 older_high}

# Result
# less passes two gates. An inverter drives the old compare's readers, because at the slow corner a
# spare a21oi_1 took 1 ns to raise them and a spare mux2_1 takes about 0.95 ns from any input.
lappend patch [list same_key_right_older nor2 A $key_root B not_right_older]
if {$less_polarity} {
  lappend patch {not_below nor2 A less B same_key_right_older}
  lappend patch {compare_result inv A not_below}
} else {
  lappend patch {compare_result nor2 A less B same_key_right_older}
}

proc sibling_inputs {gate} {
  global input_names
  set signals {}
  foreach {pin signal} [lrange $gate 2 end] {
    if {$signal in $input_names} {
      lappend signals $signal
    }
  }
  return $signals
}

# Spare choice
# The gates behind the old compare, which is the late input, take their spares first, near its driver
# and its readers. The others follow in order, each on the free spare of its kind nearest to the mean
# of its sources.
set place_of $signal_place
set less_signal [expr {$less_polarity ? {less} : {less_n}}]
dict set place_of $less_signal [center [[driver $less_net] getInst]]
set consumer_places [lmap iterm $consumers {center [$iterm getInst]}]

set late [dict create $less_signal 1]
set first {}
set rest {}
foreach gate $patch {
  set output [lindex $gate 0]
  foreach {pin signal} [lrange $gate 2 end] {
    if {[dict exists $late $signal]} {
      dict set late $output 1
    }
  }
  if {[dict exists $late $output]} {
    lappend first $gate
  } else {
    lappend rest $gate
  }
}

set chosen [dict create]
foreach gate [concat $first $rest] {
  set pins [lassign $gate output kind]
  set points {}
  foreach {pin signal} $pins {
    if {[dict exists $place_of $signal]} {
      lappend points [dict get $place_of $signal]
    }
  }
  if {$output eq "compare_result"} {
    lappend points {*}$consumer_places
  }
  if {[dict exists $xor_place $output]} {
    set points [list [dict get $xor_place $output]]
  }
  set target [list [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                   [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set best -1
  set best_distance 1e9
  set index 0
  foreach spare [dict get $free $kind] {
    set spare_distance [distance [lindex $spare 2] $target]
    if {$spare_distance < $best_distance} {
      set best $index
      set best_distance $spare_distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error ECO 11 "no free $kind spare left within $reach um of the heap compare or $register_reach um of a register read for $output"
  }
  lassign [lindex [dict get $free $kind] $best] inst group place
  dict set free $kind [lreplace [dict get $free $kind] $best $best]
  dict set place_of $output $place
  dict set chosen $output [list $output $kind $inst $group $place $best_distance]
}

# Refinement
# Each gate moves to a free spare of its kind, or swaps with a gate of its kind, while that lowers the
# cost of its wires. A wire costs the fourth power of its straight-line length, so that no single
# spare output or tap is left with a long one. XOR2, NOR2 and AOI21 spares rise slowly, so their wires count one
# and a half times as long. Wires that spares drive on the late path count twice as long, so
# that the old compare's strong driver takes the long way to its readers. Sibling inputs cost as
# taps, on the nearest copy of the bit.
set edges {}
set tap_gates [dict create]
set kind_of [dict create]
foreach gate $patch {
  dict set kind_of [lindex $gate 0] [lindex $gate 1]
}
foreach gate $patch {
  set output [lindex $gate 0]
  foreach {pin signal} [lrange $gate 2 end] {
    if {$signal in $input_names} {
      continue
    }
    set weight [expr {[dict exists $late $signal] && $signal ne $less_signal ? 2 : 1}]
    if {[dict exists $kind_of $signal] && [dict get $kind_of $signal] in {xor2 nor2 aoi21}} {
      set weight [expr {$weight * 1.5}]
    }
    lappend edges [list $signal $output $weight]
  }
  set signals [sibling_inputs $gate]
  if {[llength $signals] > 0} {
    set parity [expr {[dict exists $parity_of $output] ? [dict get $parity_of $output] : 0}]
    dict set tap_gates $output [list $signals $parity]
  }
}
foreach place $consumer_places {
  lappend edges [list compare_result $place 2]
}
proc point_of {item} {
  global chosen place_of
  if {[dict exists $chosen $item]} {
    return [lindex [dict get $chosen $item] 4]
  }
  if {[dict exists $place_of $item]} {
    return [dict get $place_of $item]
  }
  return $item
}
proc gate_cost {names} {
  global edges tap_gates
  set cost 0.0
  foreach edge $edges {
    lassign $edge from to weight
    if {$from in $names || $to in $names} {
      lassign [point_of $from] x0 y0
      lassign [point_of $to] x1 y1
      set cost [expr {$cost + ($weight * hypot($x0 - $x1, $y0 - $y1) / 50.0) ** 4}]
    }
  }
  foreach name $names {
    if {[dict exists $tap_gates $name]} {
      lassign [dict get $tap_gates $name] signals parity
      set cost [expr {$cost + [lindex [best_taps $signals $parity [point_of $name]] 0]}]
    }
  }
  return $cost
}
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach gate $patch {
    lassign $gate output kind
    set before [gate_cost [list $output]]
    set current [dict get $chosen $output]
    set best_gain 1e-6
    set best_move {}
    set index 0
    foreach spare [dict get $free $kind] {
      lassign $spare inst group place
      dict set chosen $output [list $output $kind $inst $group $place 0]
      set gain [expr {$before - [gate_cost [list $output]]}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list free $index]
      }
      incr index
    }
    dict set chosen $output $current
    foreach other $patch {
      lassign $other other_output other_kind
      if {$other_kind ne $kind || $other_output eq $output} {
        continue
      }
      set other_current [dict get $chosen $other_output]
      set pair_before [gate_cost [list $output $other_output]]
      dict set chosen $output [lreplace $other_current 0 0 $output]
      dict set chosen $other_output [lreplace $current 0 0 $other_output]
      set gain [expr {$pair_before - [gate_cost [list $output $other_output]]}]
      dict set chosen $output $current
      dict set chosen $other_output $other_current
      if {$gain > $best_gain} {
        set best_gain $gain
        set best_move [list swap $other_output]
      }
    }
    if {[llength $best_move] == 0} {
      continue
    }
    set improved 1
    lassign $best_move move target
    if {$move eq "free"} {
      lassign [lindex [dict get $free $kind] $target] inst group place
      dict set free $kind [lreplace [dict get $free $kind] $target $target [lrange $current 2 4]]
      dict set chosen $output [list $output $kind $inst $group $place 0]
    } else {
      set other_current [dict get $chosen $target]
      dict set chosen $output [lreplace $other_current 0 0 $output]
      dict set chosen $target [lreplace $current 0 0 $target]
    }
  }
  if {!$improved} {
    break
  }
}
utl::report "spare choice refined in [expr {$pass + 1}] passes"

set assignment [lmap gate $patch {dict get $chosen [lindex $gate 0]}]

# Logic depth from the registers, and from the old compare
set depth [dict create]
foreach name $input_names {
  dict set depth $name 0
}
dict set depth $less_signal 0
set less_depth [dict create $less_signal 0]
foreach gate $patch {
  set output [lindex $gate 0]
  set level 0
  foreach {pin signal} [lrange $gate 2 end] {
    set level [expr {max($level, [dict get $depth $signal])}]
    if {[dict exists $less_depth $signal]} {
      dict set less_depth $output [expr {[dict get $less_depth $signal] + 1}]
    }
  }
  dict set depth $output [expr {$level + 1}]
}

# Rewiring
set touched [dict create $less_net 1]
set net_of $signal_net
dict set net_of $less_signal $less_net
foreach entry $assignment {
  set output [lindex $entry 0]
  set net [odb::dbNet_create $block b0_$output]
  if {$net eq "NULL"} {
    utl::error ECO 12 "net b0_$output already exists"
  }
  dict set net_of $output $net
  dict set touched $net 1
}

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

# Sibling inputs go to the taps chosen at the gate's spare.
set tap_lines {}
foreach entry $assignment gate $patch {
  lassign $entry output kind inst group place
  set gate_net $net_of
  if {[dict exists $tap_gates $output]} {
    lassign [dict get $tap_gates $output] signals parity
    foreach signal $signals tap [lindex [best_taps $signals $parity $place] 1] {
      lassign $tap net polarity strength
      dict set gate_net $signal $net
      lappend tap_lines [format "%-20s %-16s %-28s %-5s %-26s %6.1f um" $output $signal [$net getName] \
        [expr {$polarity ? {true} : {inv}}] [string map {sky130_fd_sc_hd__ ""} [[[[driver $net] getInst] getMaster] getName]] \
        [tap_distance $tap $place]]
    }
  }
  foreach {pin signal} [lrange $gate 2 end] {
    connect [$inst findITerm $pin] [dict get $gate_net $signal]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $iterm [dict get $net_of $output]
    } elseif {[$iterm isInputSignal] && [tie_driven $iterm]} {
      utl::error ECO 13 "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
foreach iterm $consumers {
  connect $iterm [dict get $net_of compare_result]
}

# Spare buffers
# A changed net that breaks the estimate's margins (below) gets a free spare buffer where one
# improves it.
set estimate_slew_limit 0.62
set capacitance_share 0.8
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
set buffers_used [eco_buffer_slow_nets $block $buffer_candidates free_buffers $estimate_slew_limit $capacitance_share b0_buffer]
dict set free buf {}
dict set free mux2 {}
foreach spare $free_buffers {
  dict lappend free [expr {[string match *_mux2 [[lindex $spare 0] getName]] ? "mux2" : "buf"}] $spare
}

# Check of the new compare
# It must give the patched function on every vector, in the polarity of the net it replaced.
set net_value [dict create]
foreach name $input_names {
  dict set net_value [dict get $signal_net $name] [dict get $values $name]
}
set expected [expr {$less_polarity ? $expect_patched : ($expect_patched ^ $mask)}]
set wrong [expr {[net_value [dict get $net_of compare_result]] ^ $expected}]
if {$wrong != 0} {
  set vector 0
  while {!(($wrong >> $vector) & 1)} {
    incr vector
  }
  utl::error ECO 14 "rewired compare differs from the patched RTL on vector $vector"
}
utl::report "rewired compare matches the patched RTL on $vector_count vectors"

# Nothing placed, resized or reclocked
set frozen_after [frozen_state $block]
set changes 0
foreach before $frozen_before after $frozen_after {
  if {$before ne $after} {
    incr changes
    if {$changes <= 5} {
      utl::warn ECO 15 "changed: $before -> $after"
    }
  }
}
if {$changes > 0} {
  utl::error ECO 16 "$changes cells or clock nets differ from A0"
}

# Load of the changed nets
# Wires are estimated along Steiner trees at 0.26 fF/um. Routed ECO nets near the limit came out up
# to 15% slower than this estimate, so a changed net stops the change where its estimated transition
# passes 0.62 ns, for the limit of 0.75 ns, or its load passes 80% of the driver's Liberty
# capacitance limit.
estimate_parasitics -placement

set liberty_text ""
foreach lib $::env(B0_LIBS) {
  set stream [open $lib]
  append liberty_text [read $stream]
  close $stream
}
proc capacitance_limit {master_name} {
  set start [string first "cell (\"$master_name\")" $::liberty_text]
  if {$start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $::liberty_text -> limit]} {
    utl::error ECO 17 "no capacitance limit for $master_name in the Liberty"
  }
  return $limit
}

set load_lines {}
set over {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $touched]] {
  set out [driver $net]
  if {$out eq "" || [regexp {__conb_} [[[$out getInst] getMaster] getName]]} {
    continue
  }
  sta::with_output_to_variable net_text {
    report_net -digits 4 [$net getName]
  }
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_text -> load
  set master_name [[[$out getInst] getMaster] getName]
  set limit [capacitance_limit $master_name]
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set line [format "%-28s %-26s %7.1f fF %7.1f fF %6.3f ns" [$net getName] [string map {sky130_fd_sc_hd__ ""} $master_name] \
    [expr {$load * 1000}] [expr {$limit * 1000}] $slew]
  lappend load_lines $line
  if {$slew > $estimate_slew_limit || $load > $capacitance_share * $limit} {
    lappend over $line
  }
}

# Report
set stream [open $report_dir/b0_spares.rpt w]
puts $stream [format "compare centre (%.1f, %.1f) um, reach %.0f um" {*}$compare_center $reach]
puts $stream "replaced net [$less_net getName] ([expr {$less_polarity ? {right_key < left_key} : {complement}}]), read by [join $consumer_names {, }]"
puts $stream [format "%-22s %-6s %-16s %5s %12s %12s" gate kind spare group "from centre" "to sources"]
foreach entry $assignment gate $patch {
  lassign $entry output kind inst group place
  set sources [lmap {pin signal} [lrange $gate 2 end] {distance $place [point_of $signal]}]
  puts $stream [format "%-22s %-6s %-16s %5s %9.1f um %9.1f um" $output $kind [$inst getName] $group \
    [distance $place $compare_center] [expr {[::tcl::mathop::+ {*}$sources] / [llength $sources]}]]
}
set used [dict create]
foreach entry $assignment {
  dict incr used [lindex $entry 1]
}
foreach entry $buffers_used {
  dict incr used [expr {[string match *_mux2 [[lindex $entry 0] getName]] ? "mux2" : "buf"}]
}
puts $stream ""
puts $stream [format "%-6s %5s %5s %5s" kind free used left]
foreach kind $gate_kinds {
  set count [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
  puts $stream [format "%-6s %5d %5d %5d" $kind [dict get $free_before $kind] $count [llength [dict get $free $kind]]]
}
set used_groups [lsort -unique [concat [lmap entry $assignment {lindex $entry 3}] \
  [lmap entry $buffers_used {regsub {^spare_g([0-9]+)_.*$} [[lindex $entry 0] getName] {\1}}]]]
set untouched 0
foreach group $reach_groups {
  if {$group ni $used_groups} {
    incr untouched
  }
}
puts $stream "groups within $reach um of the centre or $register_reach um of a register read: [llength $reach_groups], [llength $used_groups] used, $untouched untouched"
puts $stream ""
puts $stream "[llength $assignment] gates, [dict get $depth compare_result] levels from the sibling registers to the compare result, [dict get $less_depth compare_result] after the old compare"
puts $stream "[dict size $touched] nets changed, left to the ECO route"
puts $stream ""
puts $stream "spare buffers on nets that broke the margins"
puts $stream [format "  %-16s %-28s %-28s %8s %8s" buffer net "readers moved to" before after]
foreach entry $buffers_used {
  lassign $entry inst before_net after_net before after
  puts $stream [format "  %-16s %-28s %-28s %8.3f %8.3f" [$inst getName] [$before_net getName] [$after_net getName] $before $after]
}
if {[llength $buffers_used] == 0} {
  puts $stream "none"
}
puts $stream ""
puts $stream "taps of the sibling bits"
puts $stream [format "%-20s %-16s %-28s %-5s %-26s %9s" gate bit net sense driver "new wire"]
puts $stream [join $tap_lines \n]
puts $stream ""
puts $stream "estimated load of the changed nets at the slow corner"
puts $stream [format "%-28s %-26s %10s %10s %9s" net driver load limit slew]
puts $stream [join $load_lines \n]
close $stream
set stream [open $report_dir/b0_spares.rpt]
puts [read $stream]
close $stream

if {[llength $over] > 0} {
  foreach line $over {
    utl::warn ECO 18 $line
  }
  utl::error ECO 19 "[llength $over] changed nets break the margin on the estimate"
}

set stream [open $report_dir/replaced_net w]
puts $stream [$less_net getName]
close $stream

# The changed nets keep their old wires here. The ECO route removes them and routes the nets anew.
write_def $::env(B0_PATCHED_DEF)
write_verilog $::env(B0_NETLIST)
set stream [open $::env(B0_CHANGED_NETS) w]
puts $stream [join [lsort [lmap net [dict keys $touched] {$net getName}]] \n]
close $stream

# Database for a change that follows on the same layout
if {[info exists ::env(B0_PATCHED_ODB)]} {
  write_db $::env(B0_PATCHED_ODB)
}
