# Rawson-AEC spare clusters

source flow/common.tcl
load_stage 4_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Lay out a cluster as one row of cells from the west
set layout {}
set cluster_width 0
foreach {kind master pin} $spare_ties {
  lappend layout $kind $master $cluster_width
  incr cluster_width [[$db findMaster $master] getWidth]
}
foreach {kind master pins} $spare_cells {
  lappend layout $kind $master $cluster_width
  incr cluster_width [[$db findMaster $master] getWidth]
}

# Collect the row pieces by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Find room for a cluster in the row at y, nearest to x, clear of the
# clusters placed before; gives the west end and the row's orientation
set taken {}
proc find_room {x y} {
  global rows taken cluster_width
  if {![dict exists $rows $y]} {
    return {}
  }
  set others {}
  if {[dict exists $taken $y]} {
    set others [dict get $taken $y]
  }
  set best {}
  foreach piece [dict get $rows $y] {
    lassign $piece low high orient site
    if {$high - $low < $cluster_width} {
      continue
    }
    set west [expr {max($low, min($high - $cluster_width, $x - $cluster_width / 2))}]
    set west [expr {$low + ($west - $low) / $site * $site}]
    set clear 1
    foreach other $others {
      if {$west < [lindex $other 1] && [lindex $other 0] < $west + $cluster_width} {
        set clear 0
      }
    }
    if {$clear && ($best eq {} || abs($west - $x) < abs([lindex $best 0] - $x))} {
      set best [list $west $orient]
    }
  }
  return $best
}

# Build a cluster in the row at y near x, with its inputs tied
# The gates and ties are kept from repair, the flip-flop is left free for the
# clock tree builder. All are fixed in place for the legalizer.
set clusters 0
proc add_cluster {x y} {
  global block db layout spare_ties spare_cells clusters taken cluster_width
  set room [find_room $x $y]
  if {$room eq {}} {
    return 0
  }
  lassign $room west orient
  set name spare_$clusters
  incr clusters
  set cells {}
  foreach {kind master offset} $layout {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation [expr {$west + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
  }
  set nets {}
  foreach {kind master pin} $spare_ties {
    set net [odb::dbNet_create $block ${name}_$kind]
    [[dict get $cells $kind] findITerm $pin] connect $net
    dict set nets $kind $net
  }
  foreach {kind master pins} $spare_cells {
    foreach {pin level} $pins {
      [[dict get $cells $kind] findITerm $pin] connect [dict get $nets $level]
    }
  }
  dict for {kind inst} $cells {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {kind net} $nets {
    $net setDoNotTouch 1
  }
  dict lappend taken $y [list $west [expr {$west + $cluster_width}]]
  return 1
}

# Line both long edges of every macro, in the rows next to them
# The clusters of the north edge stand halfway between those of the south
# edge, so that the macro's centre line lies near one of them everywhere.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set pitch [expr {round($spare_edge_pitch * $dbu)}]
set edge_clusters 0
foreach box $macros {
  set stations [expr {max(1, round(double([$box dx]) / $pitch))}]
  set step [expr {double([$box dx]) / $stations}]
  set below [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height - 1) * $row_height}]
  set above [expr {[$core yMin] + (([$box yMax] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  for {set i 0} {$i < $stations} {incr i} {
    incr edge_clusters [add_cluster [expr {round([$box xMin] + ($i + 0.25) * $step)}] $below]
    incr edge_clusters [add_cluster [expr {round([$box xMin] + ($i + 0.75) * $step)}] $above]
  }
}

# Cover the rest of the core
# Sample the core outside the macros, whose interiors the edge clusters cover,
# and while a sample lies out of reach of every cluster, place a new cluster
# ahead of it in the sweep, so that it also covers the samples still to come.
# The reach is kept short of the limit by a margin for the sampling step.
set reach [expr {($spare_reach - $spare_margin) * $dbu}]
set step [expr {round($spare_sample_step * $dbu)}]
set bucket [expr {round($spare_reach * $dbu)}]
set buckets {}
proc add_to_buckets {x0 y0 x1 y1} {
  global buckets bucket
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend buckets $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}
proc covered {x y} {
  global buckets bucket reach
  set i [expr {$x / $bucket}]
  set j [expr {$y / $bucket}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {![dict exists $buckets [expr {$i + $di}],[expr {$j + $dj}]]} {
        continue
      }
      foreach box [dict get $buckets [expr {$i + $di}],[expr {$j + $dj}]] {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {$dx * $dx + $dy * $dy <= $reach * $reach} {
          return 1
        }
      }
    }
  }
  return 0
}
dict for {y pieces} $taken {
  foreach piece $pieces {
    add_to_buckets [lindex $piece 0] $y [lindex $piece 1] [expr {$y + $row_height}]
  }
}
set fill_clusters 0
set ahead [expr {round(0.7 * $reach)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set inside 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside || [covered $x $y]} {
      continue
    }
    set placed 0
    foreach {want_x want_y} [list [expr {min($x + $ahead, [$core xMax])}] [expr {min($y + $ahead, [$core yMax])}] $x $y] {
      set row [expr {[$core yMin] + ($want_y - [$core yMin]) / $row_height * $row_height}]
      for {set shift 0} {$shift < 40 && !$placed} {incr shift} {
        foreach side {1 -1} {
          set candidate [expr {$row + $side * $shift * $row_height}]
          if {!$placed && [add_cluster $want_x $candidate]} {
            set placed 1
            set piece [lindex [dict get $taken $candidate] end]
            add_to_buckets [lindex $piece 0] $candidate [lindex $piece 1] [expr {$candidate + $row_height}]
          }
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "no room for a spare cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    incr fill_clusters
  }
}
global_connect
puts "spares: $clusters clusters, $edge_clusters along macro edges and $fill_clusters elsewhere"

# Open the blockages of the rows in front of the macro pins where spares stand
# Spares do not switch, so they may stand in those rows, but the detailed
# placer refuses fixed cells under a blockage.
set spare_boxes {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend spare_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set split 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  if {![dict exists $spare_boxes [$box yMin]]} {
    continue
  }
  set free_from [$box xMin]
  set pieces {}
  foreach spare [lsort -integer -index 0 [dict get $spare_boxes [$box yMin]]] {
    lassign $spare x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    lappend pieces [list $free_from $x0]
    set free_from [expr {max($free_from, $x1)}]
  }
  if {![llength $pieces]} {
    continue
  }
  lappend pieces [list $free_from [$box xMax]]
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 > $x0} {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
  }
  incr split
}
puts "spares: $split blockages in front of macro pins opened for spares"

save_stage 5_spares
