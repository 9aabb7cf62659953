# Rawson-AEC router hooks

# Mend the markers that detailed routing left
proc mend_route {} {
  finish_route
}

# Check the routed wires for opens and faults
proc check_routed_wiring {} {
  check_wiring
}

# Repair timing on extracted wires in rounds that route again and keep a
# round only if it gains
proc repair_routed {rounds setup_margin hold_margin rules route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Route changed nets in detail, curing antennas with metal alone
proc route_metal_only {route_args} {
  detailed_route {*}$route_args -bridge_antennas
}
