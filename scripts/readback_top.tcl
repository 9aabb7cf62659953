# Read-back of the hand-off views

source flow/settings.tcl
source scripts/port_slacks.tcl
set views_dir $::env(VIEWS_DIR)
set readback_dir $::env(READBACK_DIR)
set sdc $::env(READBACK_SDC)
file mkdir $readback_dir

# Read the kit and the block's abstract and slow timing model
read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/rawson_aec.lef
read_liberty [lindex $slow_libs 0]
read_liberty $views_dir/rawson_aec_slow.lib

# Collect the block's signal pins from the abstract
set lef [open $views_dir/rawson_aec.lef]
set pin ""
set widths [dict create]
set directions [dict create]
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*USE (POWER|GROUND)} $line]} {
    dict unset directions [lindex [split $pin {[}] 0]
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\S+)} $line -> direction]} {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
      dict set widths $name [expr {max([dict exists $widths $name] ? [dict get $widths $name] : 0, $bit + 1)}]
    } else {
      set name $pin
    }
    dict set directions $name [string tolower $direction]
  }
}
close $lef
puts "readback: [dict size $directions] ports of the block"

# Write a top that holds the block, with a port of the same name for each pin
set top_netlist $readback_dir/rawson_aec_top.v
set output [open $top_netlist w]
puts $output "module rawson_aec_top ([join [dict keys $directions] {, }]);"
foreach {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $output "  $direction $range$name;"
}
set connections [lmap name [dict keys $directions] { string cat ".$name" "($name)" }]
puts $output "  rawson_aec u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $top_netlist
link_design rawson_aec_top

# Place the block with a margin of 50 um
set block_master [[ord::get_db] findMaster rawson_aec]
set width [expr {[$block_master getWidth] / 1000.0 + 100}]
set height [expr {[$block_master getHeight] / 1000.0 + 100}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
place_macro -macro_name u_block -location {50 50} -orientation R0 -exact
puts "readback: u_block placed at (50, 50) in a die of $width by $height um"

# Constrain the top's ports with the block's constraints
# The copy leaves out current_design, which names the block.
set source_file [open $sdc]
set lines [split [read $source_file] \n]
close $source_file
set top_sdc $readback_dir/top.sdc
set output [open $top_sdc w]
puts $output [join [lsearch -all -inline -not -regexp $lines {^\s*current_design\M}] \n]
close $output
read_sdc $top_sdc

# Time the ports
report_worst_slack -max
report_worst_slack -min
write_port_slacks $readback_dir/ports_top.txt
report_port_paths $readback_dir/paths_top.rpt
