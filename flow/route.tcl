# Rawson-AEC routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 8_cts
set block [ord::get_db_block]
estimate_parasitics -placement
read_flow_constraints

# Route globally
# The adjustments leave the lower layers room for the pins and the vias of
# the rails; the congestion report shows where they bind.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $flow_dir/congestion.rpt -critical_nets_percentage 10 \
  -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Keep the clock tree out of the data path repair
set tree_cells [clock_tree_cells]
set_dont_touch [get_cells $tree_cells]

# Repair setup and hold on the global routes at both corners
# Hold buffers take some setup slack, which the second setup repair wins back.
# The margin covers the legalizing and rerouting after it, which cost the
# transform engine's bank reads 0.4 ns without one.
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

unset_dont_touch [get_cells $tree_cells]

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose

# Reports on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
save_stage 9_groute

# Fill the rows before the detailed route, decap in every gap that fits one
# and plain fill cells in the rest
# Decap cells placed after routing can break the Metal1 spacing rules. The
# blockages of the rows in front of the macro pins, which kept the switching
# cells out, are lifted first, so that those rows take decap too.
set lifted 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "route: $lifted blockages in front of the macro pins lifted for decap"
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# Route in detail on Metal1 to Metal5
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $max_routing_layer \
  -output_drc $flow_dir/route_drc.rpt -droute_time_limit $route_time_limit

# Mend the markers that the route left
mend_route
check_routed_wiring

# Reports on the routed design
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $flow_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $flow_dir/route_hold.rpt
check_antennas
report_design_area
save_stage 10_route
