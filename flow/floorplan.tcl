# Rawson-AEC floorplan

source flow/common.tcl

# Netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $flow_dir/synth/rawson_aec.v
link_design rawson_aec
read_flow_constraints
set_flow_rc

# Sum the cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_masters [$master getName]] && ![scan_excluded [string map {\\ {}} [$inst getName]]]} {
    set scan_master [$db findMaster [dict get $scan_masters [$master getName]]]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set spare_area 0.0
foreach name $spare_masters {
  set master [$db findMaster $name]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$spare_area * $spare_cluster_estimate}]
set placed_area [expr {$cell_area + $scan_growth + $spare_area}]
puts [format "cells %.0f um2, scan flip-flops %+.0f um2, spares %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $spare_area $macro_area]

# Report the utilization that the fixed core gives
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
puts [format "core %.2f x %.2f um (%d rows), %.3f mm2 for %.3f mm2 placed, utilization %.1f%% (target %.0f%%), aspect ratio %.3f" \
  $core_width $core_height $core_rows [expr {$core_width * $core_height / 1e6}] [expr {($placed_area + $macro_area) / 1e6}] \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
source flow/macros.tcl
set core [$block getCoreArea]

# Cut the rows around the macros and their halos
# Rows are cut here rather than by the stock command, which also drops the
# strips of two rows between back-to-back macros.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set least_width [expr {round($row_min_width * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1} {
      lappend blocked [list $x0 $x1]
    }
  }
  if {![llength $blocked]} {
    continue
  }
  set row_site [$row getSite]
  set site_step [$row_site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  set free_from [$box xMin]
  set row_end [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  lappend blocked [list $row_end $row_end]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    set low [expr {[$core xMin] + ($free_from - [$core xMin] + $site_step - 1) / $site_step * $site_step}]
    set sites [expr {(min($x0, $row_end) - $low) / $site_step}]
    if {$sites * $site_step >= $least_width} {
      odb::dbRow_create $block ${name}_$pieces $row_site $low $row_y $orient HORIZONTAL $sites $site_step
      incr pieces
    }
    set free_from [expr {max($free_from, $x1)}]
  }
}

# Turn every row's VSS rail to the macro edges beside it
# Rows alternate from R0 at the core's south edge. Each macro row of the wide
# SRAMs spans an odd number of rows, so the rows beside it lose the one
# against the macros' back edge, and the alternation starts afresh above it.
set core [$block getCoreArea]
set row_step [$site_master getHeight]
set wide_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wide_width [expr {max($wide_width, [[$inst getMaster] getWidth])}]
  }
}
set breaks {}
set edge_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $halo_y - [$core yMin]) / $row_step}]
  set last [expr {([$box yMax] + $halo_y - [$core yMin] - 1) / $row_step}]
  lappend edge_rows [list [expr {$first - 1}] MX [$box xMin] [$box xMax]] [list [expr {$last + 1}] R0 [$box xMin] [$box xMax]]
  if {[[$inst getMaster] getWidth] == $wide_width && ($last - $first) % 2 == 0} {
    lappend breaks [expr {[$inst getOrient] eq "MX" ? $first : $last}]
  }
}
set breaks [lsort -integer -unique $breaks]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_step}]
  if {$index in $breaks} {
    odb::dbRow_destroy $row
    incr removed_rows
    continue
  }
  set below [llength [lsearch -all -integer -exact [lmap item $breaks { expr {$item < $index ? 1 : 0} }] 1]]
  set orient [expr {($index - $below) % 2 == 0 ? "R0" : "MX"}]
  if {[$row getOrient] ne $orient} {
    set name [$row getName]
    set row_site [$row getSite]
    set sites [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
  }
}
puts "rows: breaks at rows [join $breaks {, }], $removed_rows row pieces removed"

# Check the rows along the long edges
set wrong 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_step}]
  foreach edge $edge_rows {
    lassign $edge edge_index want x0 x1
    if {$edge_index == $index && [$box xMin] < $x1 && $x0 < [$box xMax] && [$row getOrient] ne $want} {
      incr wrong
    }
  }
}
if {$wrong} {
  error "$wrong row pieces turn their NWell to a macro's long edge"
}

# Keep switching cells out of the row in front of each macro's pins
# That row's rail toward the macro loses its vias in front of the pins, so it
# is fed only where the pins leave room. Decap, fill and spares may stand
# there.
set pin_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set row_top [expr {[$core yMin] + ([$box yMin] - $halo_y - [$core yMin]) / $row_step * $row_step}]
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {$row_top - $row_step}] [$box xMax] $row_top]
  } else {
    set row_low [expr {[$core yMin] + (([$box yMax] + $halo_y - [$core yMin] - 1) / $row_step + 1) * $row_step}]
    set blockage [odb::dbBlockage_create $block [$box xMin] $row_low [$box xMax] [expr {$row_low + $row_step}]]
  }
  incr pin_rows
}
puts "pin rows: $pin_rows placement blockages in front of the macro pins"

# Keep the global placer out of the strips beside the macros' back edges
# The strips hold the spare clusters that reach into the macros. Logic that
# the placer spread there would be moved far into a channel when legalized.
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set back_low [expr {[$inst getOrient] eq "R0" ? [$box yMax] : [$core yMin]}]
  set back_high [expr {[$inst getOrient] eq "R0" ? [$core yMax] : [$box yMin]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || ![[$other getMaster] isBlock] || [$other_box xMin] >= [$box xMax] || [$box xMin] >= [$other_box xMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [$other_box yMin] >= [$box yMax]} {
      set back_high [expr {min($back_high, [$other_box yMin])}]
    }
    if {[$inst getOrient] eq "MX" && [$other_box yMax] <= [$box yMin]} {
      set back_low [expr {max($back_low, [$other_box yMax])}]
    }
  }
  if {$back_high - $back_low <= ($strip_rows + 1) * $row_height * $dbu} {
    set blockage [odb::dbBlockage_create $block [$box xMin] $back_low [$box xMax] $back_high]
    $blockage setSoft
    incr strips
  }
}
puts "strips: $strips soft blockages behind the macros"

# Pins
source flow/pins.tcl

save_stage 1_floorplan
