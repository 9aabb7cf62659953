# Rawson-AEC detailed placement

source flow/common.tcl
load_stage 6_stitch

# Build the core reset tree
# Repair buffered the synchronizer's net in the order it met the loads, which
# left a chain of up to 27 buffers to the sample rings. The tree splits the
# loads into equal groups by place, level by level, so that every reset pin
# sits at the same depth and each cell drives at most eight pins.
proc split_by_place {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc build_reset_level {net loads} {
  global block reset_tree_fanout reset_tree_masters reset_tree_count reset_tree_kept
  set capacity 1
  set height 0
  while {$capacity * $reset_tree_fanout < [llength $loads]} {
    set capacity [expr {$capacity * $reset_tree_fanout}]
    incr height
  }
  set master [[ord::get_db] findMaster [lindex $reset_tree_masters [expr {min($height, [llength $reset_tree_masters]) - 1}]]]
  set placed {}
  foreach group [split_by_place $loads [expr {int(ceil([llength $loads] / double($capacity)))}]] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set name reset_tree_$reset_tree_count
    incr reset_tree_count
    set buffer [odb::dbInst_create $block $master $name]
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    if {$height <= 2} {
      lappend reset_tree_kept $buffer $output
    }
    if {[llength $group] <= $reset_tree_fanout} {
      foreach load $group {
        [lindex $load 0] connect $output
      }
    } else {
      build_reset_level $output $group
    }
    lappend placed [$buffer findITerm A]
  }
  foreach iterm $placed {
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set synchronizer [get_pins -of_objects [get_cells -hierarchical $reset_synchronizer] -filter "direction == output"]
set reset_net {}
foreach pin [get_pins -of_objects [get_nets -of_objects $synchronizer] -filter "direction == input"] {
  if {[string match sg13g2_mux2* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    set reset_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
  }
}
if {$reset_net eq {}} {
  error "no scan bypass found behind $reset_synchronizer"
}
set reset_db_net [$block findNet [get_full_name $reset_net]]

# Gather the reset pins behind the buffers that placement put in, and remove these
set reset_loads {}
set old_buffers {}
set old_nets {}
set queue [list $reset_db_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[get_property [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] is_buffer]} {
      lappend old_buffers $inst
      lappend old_nets [[$inst findITerm X] getNet]
      lappend queue [[$inst findITerm X] getNet]
      continue
    }
    set box [$iterm getBBox]
    lappend reset_loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach load $reset_loads {
  [lindex $load 0] disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "reset tree: [llength $old_buffers] placement buffers removed from [get_full_name $reset_net]"

set reset_tree_count 0
set reset_tree_kept {}
build_reset_level $reset_db_net $reset_loads

# Keep the lower levels from repair
# Repair otherwise removes their buffers and strings the pins in a chain
# again. The top nets stay free, so that repair can buffer their long wires.
foreach {buffer net} $reset_tree_kept {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
detailed_placement
puts "reset tree: [get_full_name $reset_net] drives [llength $reset_loads] pins through $reset_tree_count buffers"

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
