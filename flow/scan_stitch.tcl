# Rawson-AEC scan stitching

source flow/common.tcl
load_stage 5_spares
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict values $scan_masters]

# Find the clock port that a net comes from, through buffers and clock gates
set roots {}
proc clock_root {net} {
  global roots
  set start $net
  while {![dict exists $roots $net]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set roots $net [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set roots $net {}
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[llength $inputs] == 2} {
      set net [lindex $inputs 1]
    } else {
      dict set roots $net {}
      break
    }
  }
  set root [dict get $roots $net]
  dict set roots $start $root
  return $root
}

# Sort the scan flip-flops by clock and place along a path that sweeps each
# band of the core from west to east and back
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flip-flop [$inst getName] runs on '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * $dbu))}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $clock [list $band $along $inst]
}
foreach clock {clk pclk} {
  dict set flops $clock [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] { lindex $entry 2 }]
}

# Cut the sweep of clk into chains of equal length, and take pclk whole
set chains {}
set count [llength [dict get $flops clk]]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains clk [lrange [dict get $flops clk] $first $last]
}
lappend chains pclk [dict get $flops pclk]

# Stitch each chain from its scan input to its scan output
# The scan outputs are tied low in the netlist until now: the tie goes where
# it drives nothing else.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach {clock members} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [string map {\\ {}} [$inst getName]]_scan]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts $report [format "%2d %-4s %5d %s %s" $index $clock [llength $members] \
    [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
  incr index
}
close $report
puts "scan: [expr {$index}] chains, [llength [dict get $flops clk]] flip-flops on clk, [llength [dict get $flops pclk]] on pclk"

save_stage 6_stitch
