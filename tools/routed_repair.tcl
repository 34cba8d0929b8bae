# Repair of the routed layout on extracted wires
# The place-and-route tool's own command repairs timing and the slew and load limits, routes and
# extracts again in rounds, and keeps the best round. flow/scripts/routed_repair.tcl sources this file
# and gives the margins, the extraction rules and the detailed router's options.
proc routed_repair {setup_margin hold_margin rc_rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules] \
    -route_args $route_args
}
