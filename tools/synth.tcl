# Rawson-AEC synthesis

lassign $argv out_dir lanes
set sources [lrange $argv 2 end]
source flow/settings.tcl
file mkdir $out_dir
set_thread_count $threads

# Libraries, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set_dont_use $dont_use_cells

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's register comparison and the scan chains see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build the transform engine's two banks of 128 complex words from flip-flops
set_memory_limit 16384

# Group the cells by module for the count by unit, and optimize across the
# module borders as in a flat build
set_keep_hierarchy -all -across

# Design
read_rtl -top rawson_aec -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the unit clock gates, also those that an idle unit holds open
set_dont_touch [get_cells -quiet *.u_cell]

synthesize
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/rawson_aec.v

# Count cells by unit
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit rawson_aec
  } elseif {[string match gate_* $unit]} {
    set unit clock_gates
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set report [open $out_dir/units.tsv w]
puts $report "unit\tcells\tarea_um2"
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%s\t%d\t%.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "total\t%d\t%.0f" $total $total_area]
close $report
puts "cells by unit in $out_dir/units.tsv: $total cells, [format %.0f $total_area] um2"
