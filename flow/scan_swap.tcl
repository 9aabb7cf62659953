# Rawson-AEC scan flip-flop swap

source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each flip-flop by its scan twin under the same name
# The twins have the scan data and enable pins besides those of the plain
# flip-flop, so the instance is built anew and its nets are carried over. The
# scan pins stay open until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept kept out of the chains"

save_stage 2_scan
