# Rawson-AEC power grid

source flow/common.tcl
load_stage 2_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal2 straps so that the outer pairs lie along the north and
# south core edges
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set topmetal2_span [expr {$core_height - 2 * $topmetal2_edge - 2 * $topmetal2_width - $topmetal2_width}]
set topmetal2_pairs [expr {int(round($topmetal2_span / $topmetal2_pitch)) + 1}]
set topmetal2_step [expr {floor(100 * $topmetal2_span / ($topmetal2_pairs - 1)) / 100}]

# Core grid
# The rail vias to TopMetal1 are kept narrow, since their stacks block the
# vertical signal tracks of Metal2 and Metal4 on every row.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_width \
  -pitch $topmetal2_step -offset [expr {$topmetal2_edge + $topmetal2_width / 2}] -number_of_straps [expr {2 * $topmetal2_pairs}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the Metal4 supply pins of every SRAM, both the
# periphery's VDD! and the array's VDDARRAY!, and join the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset $sram_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Clear the SRAM pins of rail vias
# The cell row beside an SRAM's pin edge gets a via stack up to TopMetal1
# wherever a strap crosses its rail, half a micron from the pins, and a stack
# in line with a pin leaves the router no way into it. Those stacks are
# removed, and the rail is fed at the straps on either side.
set clearance [expr {round($sram_pin_via_clearance * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set spans {}
  set low_edge 0
  set high_edge 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend spans [list [expr {[$pin xMin] - $clearance}] [expr {[$pin xMax] + $clearance}]]
    incr low_edge [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
    incr high_edge [expr {[$pin yMin] - [$box yMin] >= [$box yMax] - [$pin yMax]}]
  }
  if {$high_edge > $low_edge} {
    set band [list [$box yMax] [expr {[$box yMax] + $clearance}]]
  } else {
    set band [list [expr {[$box yMin] - $clearance}] [$box yMin]]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via yMax] <= [lindex $band 0] || [$via yMin] >= [lindex $band 1]} {
          continue
        }
        foreach span $spans {
          if {[$via xMin] < [lindex $span 1] && [$via xMax] > [lindex $span 0]} {
            odb::dbSBox_destroy $via
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "power: $removed rail vias removed in front of SRAM pins"

# Clear the SRAM straps' ends of rail via stacks
# The Metal5 straps of the SRAM grid reach out to the nearest TopMetal1 strap.
# Where a row ends under that strap, its stack up to TopMetal1 lands beside
# the Metal5 strap and breaks the cut and spacing rules of TopVia1 and Metal5.
# Those stacks are removed, and the rail is fed at the next strap.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set strap_ends {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > 10 * $dbu} {
        lappend strap_ends $box
      }
    }
  }
}
set reach [expr {round(1.0 * $dbu)}]
set stacks 0
foreach net_name {VDD VSS} {
  set swires [[$block findNet $net_name] getSWires]
  set footprints {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne {Metal5 TopMetal1} || [$box getDX] > 2 * $dbu} {
        continue
      }
      foreach strap $strap_ends {
        if {[$box xMin] < [$strap xMax] + $reach && [$strap xMin] - $reach < [$box xMax] &&
            [$box yMin] < [$strap yMax] + $reach && [$strap yMin] - $reach < [$box yMax]} {
          lappend footprints [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]]
          break
        }
      }
    }
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {!([$box isVia] || [[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5})} {
        continue
      }
      foreach footprint $footprints {
        lassign $footprint x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
  incr stacks [llength $footprints]
}
puts "power: $stacks rail via stacks removed beside the ends of SRAM straps"

# Check that every supply pin reaches the grid
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Feed points
# Each point lies on the net's TopMetal2 strap nearest the edge.
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set sources [open $flow_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set low 1e12
  set high -1e12
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
  }
  set points {}
  foreach {net edge sixths} $feed_points {
    if {$net ne $net_name} {
      continue
    }
    foreach sixth $sixths {
      set x [expr {$core_x0 + $core_width * $sixth / 6.0}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $x [expr {$edge eq "north" ? $high : $low}]]
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "feed points of $net_name: [join $points {, }]"
}
close $sources

save_stage 3_power
