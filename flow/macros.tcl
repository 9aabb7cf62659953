# Rawson-AEC macro placement

# Find the macros by instance name
# Channel c is served by lane floor(c * LANES / 4), and its weight SRAM m is
# gen_weight[4 * (c mod (4 / LANES)) + m] of that lane.
set weights {}
set lines {}
set rings {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.gen_weight\[(\d+)\]\.u_weight\.u_macro$} $name -> lane index]} {
    lappend weights [list $lane $index $inst]
  } elseif {[regexp {^u_delay\.gen_line\[(\d+)\]\.u_line\.u_macro$} $name -> line]} {
    dict set lines $line $inst
  } elseif {[regexp {^u_samples\.u_(mic|ref)_ring\.u_macro$} $name -> ring]} {
    dict set rings $ring $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set lanes [llength [lsort -unique [lmap weight $weights { lindex $weight 0 }]]]
set channels_per_lane [expr {4 / $lanes}]
set places {}
foreach weight $weights {
  lassign $weight lane index inst
  set channel [expr {$lane * $channels_per_lane + $index / 4}]
  dict set places $inst [list weight $channel [expr {$index % 4}]]
}
if {[llength $weights] != 16 || [dict size $lines] != 6 || [dict size $rings] != 2} {
  error "expected 16 weight, 6 delay-line and 2 sample SRAMs, found [llength $weights], [dict size $lines] and [dict size $rings]"
}
puts "macros: 16 weight SRAMs in $lanes lanes, 6 delay lines, 2 sample rings"

# Lay out the rows of the core from the south
# Each band is a row of MX macros with pins facing north, a logic channel and
# a row of R0 macros with pins facing south. The bands stand back to back.
# Channels take an even number of rows, and an odd row left over goes to the
# strip at the north core edge.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set wide_master [[dict get $lines 0] getMaster]
set macro_width [expr {double([$wide_master getWidth]) / $dbu}]
set macro_height [expr {double([$wide_master getHeight]) / $dbu}]
set macro_rows [expr {int(ceil(($macro_height + 2 * $macro_row_gap) / $row_height))}]
set channel_rows [expr {$core_rows - 6 * $macro_rows - 4 * $strip_rows}]
set side_channel_rows [expr {2 * ($channel_rows / 6)}]
set middle_channel_rows [expr {($channel_rows - 2 * $side_channel_rows) / 2 * 2}]
set row $strip_rows
set band_rows {}
foreach band {south middle north} channel [list $side_channel_rows $middle_channel_rows $side_channel_rows] {
  dict set band_rows $band MX $row
  dict set band_rows $band R0 [expr {$row + $macro_rows + $channel}]
  set row [expr {$row + 2 * $macro_rows + $channel + $strip_rows}]
}
puts "rows: $macro_rows a macro row, $strip_rows a strip, channels of $side_channel_rows, $middle_channel_rows and $side_channel_rows"

# Slots 0 and 1 stand at the west edge, 2 and 3 at the east edge, and the
# central gap lies between slots 1 and 2.
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}
set slot_x [list $core_x0 \
  [expr {$core_x0 + [snap_down [expr {$macro_width + $pair_gap}] $site_width]}] \
  [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - 2 * $macro_width - $pair_gap}] $site_width]}] \
  [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - $macro_width}] $site_width]}]]
set central_gap [expr {[lindex $slot_x 2] - [lindex $slot_x 1] - $macro_width}]
puts [format "central gap %.2f um" $central_gap]

# Place one macro in its slot, against the channel edge of its row
proc place_in_slot {inst band orientation slot {east_flush 0}} {
  global band_rows macro_rows row_height core_x1 core_y0 slot_x site_width dbu
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set rows [expr {int(ceil($height / $row_height))}]
  set first [dict get $band_rows $band $orientation]
  if {$orientation eq "MX"} {
    set first [expr {$first + $macro_rows - $rows}]
  }
  set y [expr {$core_y0 + $first * $row_height + ($rows * $row_height - $height) / 2}]
  set y [expr {round($y * 200) / 200.0}]
  set x [lindex $slot_x $slot]
  if {$east_flush} {
    set x [expr {[lindex $slot_x 0] + [snap_down [expr {$core_x1 - [lindex $slot_x 0] - $width}] $site_width]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Weights: channels 0 and 1 in the north band, 2 and 3 in the south band,
# each channel a 2 by 2 group with SRAMs 0 and 1 in the row nearer the core
# edge.
dict for {inst place} $places {
  lassign $place kind channel sram
  set band [expr {$channel < 2 ? "north" : "south"}]
  set outer [expr {$band eq "north" ? "R0" : "MX"}]
  set inner [expr {$band eq "north" ? "MX" : "R0"}]
  set orientation [expr {$sram < 2 ? $outer : $inner}]
  set slot [expr {2 * ($channel % 2) + $sram % 2}]
  place_in_slot $inst $band $orientation $slot
}

# Delay lines: X1 and X2 in the west half of the middle band, X3 and the
# sample rings in the east half
place_in_slot [dict get $lines 0] middle R0 0
place_in_slot [dict get $lines 1] middle R0 1
place_in_slot [dict get $lines 2] middle MX 0
place_in_slot [dict get $lines 3] middle MX 1
place_in_slot [dict get $lines 4] middle R0 2
place_in_slot [dict get $lines 5] middle MX 2
place_in_slot [dict get $rings mic] middle R0 3 1
place_in_slot [dict get $rings ref] middle MX 3 1
