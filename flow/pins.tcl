# Rawson-AEC pin placement

# Find the middle channel between the delay-line rows
set channel_low 0
set channel_high 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_delay.gen_line*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, double([$box yMax]) / $dbu)}]
  } else {
    set channel_high [expr {min($channel_high, double([$box yMin]) / $dbu)}]
  }
}

# Find the central gap in the northernmost macro row
set north_boxes {}
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_top [expr {max($north_top, [[$inst getBBox] yMax])}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == $north_top} {
    lappend north_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set north_boxes [lsort -real -index 0 $north_boxes]
set gap_low 0
set gap_high 0
foreach left [lrange $north_boxes 0 end-1] right [lrange $north_boxes 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $gap_high - $gap_low} {
    set gap_low [lindex $left 1]
    set gap_high [lindex $right 0]
  }
}
puts [format "middle channel %.1f to %.1f um, central gap %.1f to %.1f um" $channel_low $channel_high $gap_low $gap_high]

# Sort the ports by edge
set west {}
set east {}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"

# Place the samples at the middle channel's height and the rest in the gap
set_io_pin_constraint -pin_names $west \
  -region left:[expr {$channel_low + $pin_edge_margin}]-[expr {$channel_high - $pin_edge_margin}]
set_io_pin_constraint -pin_names $east \
  -region right:[expr {$channel_low + $pin_edge_margin}]-[expr {$channel_high - $pin_edge_margin}]
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$gap_low + $pin_edge_margin}]-[expr {$gap_high - $pin_edge_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
