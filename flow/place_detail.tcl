# Rawson-AEC detailed placement

source flow/common.tcl
load_stage 6_stitch

# Buffer the ports, then the long and wide nets, the scan enable among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup with ideal clocks on the legal placement
# Long wires to and from the transform banks and the lanes' SRAM pins are
# buffered now, so that the tree is built on a placement that meets timing.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $flow_dir/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt

save_stage 7_detail
write_def $flow_dir/rawson_aec.def
