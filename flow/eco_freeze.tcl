# Rawson-AEC freeze ECO on spare cells and metal

source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 11_eco
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/final

# Note the master and place of every cell
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Count the base's own markers and wiring faults
# The base may keep a ring of wire that the router could not open, which is
# no open or short but counts as both; the ECO must add none.
set base_markers [mend_route]
set base_faults [check_routed_wiring]

# Rewire the spares within an incremental global route
# A net that gains a load keeps to the kit's fanout limit of 8, like the
# clock leaves.
set eco_fanout_limit $clock_fanout_limit
global_route -start_incremental
source flow/eco_freeze_edits.tcl

# Route every touched net again
foreach name $eco_touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_metal_only [list -bottom_routing_layer $detail_bottom_layer -top_routing_layer $max_routing_layer \
  -output_drc $eco_dir/route_drc.rpt -droute_time_limit $route_time_limit]
set markers [mend_route]
set faults [check_routed_wiring]
set antennas [check_antennas]
puts "freeze: $markers route markers and $faults wiring faults ($base_markers and $base_faults in the base), $antennas antenna violations"

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "freeze: added [$inst getName]"
    incr changed
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "freeze: changed [$inst getName]"
    incr changed
  }
}
incr changed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
if {$changed != 0 || $markers > $base_markers || $faults > $base_faults || $antennas != 0} {
  error "freeze: $changed cells changed, $markers route markers, $faults wiring faults, $antennas antenna violations"
}

# Save with the record of the spares used
write_db $eco_dir/12_freeze.odb
set record [open $eco_dir/freeze_spares.txt w]
dict for {role name} $eco_roles {
  puts $record "$role $name"
}
close $record
puts "saved $eco_dir/12_freeze.odb and freeze_spares.txt"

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
report_checks -through [get_nets {eco_freeze eco_coef_write eco_freeze_read}] -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/freeze_setup.rpt
report_checks -through [get_nets {eco_freeze eco_freeze_next}] -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $eco_dir/freeze_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/freeze_electrical.rpt

# Write the final DEF and netlist as the base's final views do
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
write_def $eco_dir/final/rawson_aec.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $eco_dir/final/rawson_aec.v
puts "freeze: wrote $eco_dir/final/rawson_aec.def and rawson_aec.v"
