# Heap compare slack and overall timing of one layout at the slow corner, on extracted wires

foreach lib $::env(B0_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)

# Heap compare
set label $::env(TIMING_LABEL)
set starts [get_cells {u_heap.left_child* u_heap.right_child* u_heap.sinking*}]
set ends [get_pins {u_heap_bank0.u_macro/addr0* u_heap_bank1.u_macro/addr0*}]
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set compare_slack [path_slack -from $starts -to $ends]
if {$compare_slack eq ""} {
  utl::error ECO 20 "no path from the sibling registers to the bank addresses"
}
set summary [list "$label compare_slack $compare_slack"]

# Through the old compare result, which both layouts hold, and through the new logic of the trial.
# A new net that reaches no bank address is listed with slack none.
set replaced [get_nets -quiet $::env(REPLACED_NET)]
if {$replaced eq "" || [path_slack -from $starts -through $replaced -to $ends] eq ""} {
  utl::error ECO 21 "no path through $::env(REPLACED_NET) to the bank addresses in $::env(TIMING_ODB)"
}
set through $replaced
foreach pattern {b0_compare_result b0_key_differ b0_not_right_older} {
  foreach net [get_nets -quiet $pattern] {
    lappend through $net
  }
}
foreach net $through {
  set slack [path_slack -from $starts -through $net -to $ends]
  if {$slack eq ""} {
    set slack none
  } else {
    report_checks -from $starts -through $net -to $ends -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3
  }
  lappend summary "$label compare_slack_through_[get_full_name $net] $slack"
}

# Whole block
lappend summary "$label setup_wns [format %.3f [worst_slack -max]]"
lappend summary "$label setup_tns [format %.3f [total_negative_slack -max]]"
lappend summary "$label hold_wns [format %.3f [worst_slack -min]]"
lappend summary "$label hold_tns [format %.3f [total_negative_slack -min]]"

set stream [open $::env(TIMING_SUMMARY) w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
