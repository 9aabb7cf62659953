# Rawson-AEC timing repair on the routed design

source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 10_route

# Keep the clock tree out of the repair
set tree_cells [clock_tree_cells]
set_dont_touch [get_cells $tree_cells]

# Repair setup, hold and limits on extracted wires
# Each round extracts with the kit's rules, repairs, routes the changed nets
# again and is kept only if it gains. The setup margin covers the sign-off's
# slow corner, which reads 12% more wire capacitance than the rules' nominal.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $rcx_rules \
  [list -bottom_routing_layer $detail_bottom_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit]
unset_dont_touch [get_cells $tree_cells]

# Put decap back into the runs that the repair refilled with plain fill
# The repair's refill keeps decap out where its Metal1 would meet a wire, so
# those runs are packed with decap here, widest first, and the router then
# mends the wires that the decap's Metal1 touches.
set block [ord::get_db_block]
set db [ord::get_db]
set fill_runs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_runs [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set packing [lsort -integer -decreasing -index 1 [lmap name [concat $decap_cells $fill_cells] {
  list [$db findMaster $name] [[$db findMaster $name] getWidth]
}]]
set decap_width [tcl::mathfunc::min {*}[lmap name $decap_cells { [$db findMaster $name] getWidth }]]
set opened 0
set packed 0
dict for {y cells} $fill_runs {
  set run {}
  set run_end -1
  foreach cell [concat [lsort -integer -index 0 $cells] {{-1 -1 {}}}] {
    lassign $cell x0 x1 inst
    if {$x0 != $run_end && [llength $run]} {
      set run_start [lindex $run 0 0]
      if {$run_end - $run_start >= $decap_width} {
        set orient [[lindex $run 0 2] getOrient]
        foreach piece $run {
          odb::dbInst_destroy [lindex $piece 2]
        }
        set x $run_start
        foreach entry $packing {
          lassign $entry master width
          while {$x + $width <= $run_end} {
            set decap [odb::dbInst_create $block $master FILLER_DECAP_$packed]
            $decap setOrient $orient
            $decap setLocation $x $y
            $decap setPlacementStatus PLACED
            incr x $width
            incr packed
          }
        }
        incr opened
      }
      set run {}
    }
    lappend run $cell
    set run_end $x1
  }
}
puts "eco: $opened runs of plain fill packed again with decap, $packed cells"
if {$opened} {
  global_connect
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $max_routing_layer \
    -output_drc $flow_dir/eco_drc.rpt -droute_time_limit $route_time_limit
  mend_route
}

# Bridge the antenna faults that the router leaves on nets whose wires it
# keeps, such as a reset tree net held under dont_touch through the repair;
# the bridges are metal alone. None may remain.
if {[check_antennas] > 0} {
  repair_antennas $antenna_diode -jumper_only
}
check_placement -verbose
check_routed_wiring
set antennas [check_antennas]
if {$antennas != 0} {
  error "eco: $antennas antenna violations remain after the bridges"
}

# Save before the reports' extraction
save_stage 11_eco

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $flow_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco_electrical.rpt

# Register clock pins with the longest slew at the slow corner; sign-off holds
# them to 150 ps at the typical corner
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pin slew, slow corner, longest five:"
foreach entry [lrange $slews 0 4] {
  puts [format "  %.3f ns %s" {*}$entry]
}
