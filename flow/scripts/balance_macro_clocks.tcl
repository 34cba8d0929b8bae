# Early memory clock pins
# The tree builder balances the memory clock pins on the register tree only coarsely, and the bank at
# the north-west corner came out 0.37 ns ahead of the registers' mean on estimated wires and 0.58 ns
# on extracted ones. A memory clocked early loses that much setup on its address and data inputs.
# Each memory clock pin more than 0.15 ns ahead of the mean gets small clock buffers in front of it,
# one at a time, until it is within that bound. A delay cell adds 0.85 ns at ss and overshoots.

set ::fold_macro_delay_cells 0
set ::fold_register_insertion [::fold_mean_clock_arrival clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [outside_point $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 14.0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    for {set cells 0} {$cells < 4} {incr cells} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival >= $::fold_register_insertion - 0.15} break
      insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
        -buffer_name macro_clock_delay -net_name macro_clock_delayed
      incr ::fold_macro_delay_cells
      estimate_parasitics -placement
    }
    puts [format "balance_macro_clocks: %s at %.3f ns against the registers' %.3f ns" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $::fold_register_insertion]
  }
}
puts "balance_macro_clocks: $::fold_macro_delay_cells buffers"
