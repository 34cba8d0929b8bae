# Buffers at the memory pins
# A memory input pin has a gate area of only 0.06 um2. A long met3 wire into it breaks the antenna rule,
# and no row near the pin holds a diode, so every input whose net reaches farther than a short reach
# gets a buffer in the rows just outside its macro's halo. A tie cell of an unused input is moved there instead.
# A memory output may drive only 27.56 fF, which a wire of about 100 um uses up, so every output with a
# load farther than a short reach drives a buffer just outside the halo, and the buffer takes the net.
# The buffers are kept by dont_touch, or setup repair would take them out again.

set input_reach 50.0
set output_reach 40.0
set tie_reach 20.0
set clearance 14.0
set buffer_cell sky130_fd_sc_hd__buf_4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [to_microns $x] [to_microns $y]
}

# Place just outside the halo, across the macro edge nearest to the pin
proc outside_point {inst pin_x pin_y clearance} {
  set box [$inst getBBox]
  set left [to_microns [$box xMin]]
  set bottom [to_microns [$box yMin]]
  set right [to_microns [$box xMax]]
  set top [to_microns [$box yMax]]
  set edges [list \
    [list [expr {$pin_x - $left}] [expr {$left - $clearance}] $pin_y] \
    [list [expr {$right - $pin_x}] [expr {$right + $clearance}] $pin_y] \
    [list [expr {$pin_y - $bottom}] $pin_x [expr {$bottom - $clearance}]] \
    [list [expr {$top - $pin_y}] $pin_x [expr {$top + $clearance}]]]
  lassign [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2] x y

  # A strip narrower than the clearance keeps the cell inside the core.
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [to_microns [$core xMin]] + 3.0), [to_microns [$core xMax]] - 3.0)}]
  set y [expr {min(max($y, [to_microns [$core yMin]] + 3.0), [to_microns [$core yMax]] - 3.0)}]
  list $x $y
}

set buffered_inputs 0
set buffered_outputs 0
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [pin_xy $iterm] pin_x pin_y
    lassign [outside_point $inst $pin_x $pin_y $clearance] x y
    set location [list $x $y]

    # Memory outputs
    if {[$iterm isOutputSignal]} {
      set farthest 0.0
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        lassign [pin_xy $other] load_x load_y
        set farthest [expr {max($farthest, abs($pin_x - $load_x) + abs($pin_y - $load_y))}]
      }
      if {$farthest <= $output_reach} continue
      set net_object [get_nets -quiet [$net getName]]
      if {[llength $net_object] != 1} {
        error "macro_pin_buffers: no single net [$net getName]"
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -net $net_object -location $location \
        -buffer_name macro_output -net_name macro_output]
      set_dont_touch $buffer
      incr buffered_outputs
      continue
    }

    # Memory inputs
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} continue
    set tie [expr {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
    if {$tie && [llength [$net getITerms]] != 2} continue

    # A driver next to the pin can still hang a long wire on it when the net runs on to other loads.
    set farthest 0.0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [pin_xy $other] other_x other_y
      set farthest [expr {max($farthest, abs($pin_x - $other_x) + abs($pin_y - $other_y))}]
    }
    if {$farthest <= ($tie ? $tie_reach : $input_reach)} continue

    if {$tie} {
      set tie_inst [$driver getInst]
      $tie_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie_inst setPlacementStatus PLACED
      incr moved
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
      -buffer_name macro_input -net_name macro_input]
    set_dont_touch $buffer
    incr buffered_inputs
  }
}
puts "buffered $buffered_inputs memory inputs on nets reaching over $input_reach um and $buffered_outputs memory\
  outputs with loads over $output_reach um, moved $moved tie cells"
