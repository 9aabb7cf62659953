# Rawson-AEC pin placement

# Every pin takes its layer, shape and place from release 1.0's final DEF, as
# written into the pin table by scripts/pin_table.py, so that a later netlist
# cannot move it and the block stays a drop-in replacement for release 1.0.
set pin_table flow/pins_release_1.0.tsv

# Read the table
set pin_rows [dict create]
set table_file [open $pin_table]
foreach line [split [read $table_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "pin\t*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 9} {
    close $table_file
    error "pins: $pin_table: 9 columns expected in: $line"
  }
  dict set pin_rows [lindex $fields 0] [lrange $fields 1 end]
}
close $table_file

# Match the table with the netlist's ports
set port_names [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set missing {}
foreach name $port_names {
  if {![dict exists $pin_rows $name]} {
    lappend missing $name
  }
}
set unknown {}
foreach name [dict keys $pin_rows] {
  if {$name ni $port_names} {
    lappend unknown $name
  }
}
if {[llength $missing] || [llength $unknown]} {
  error "pins: $pin_table does not match the netlist. Ports missing from the table: [llength $missing]\
    ([join [lrange $missing 0 19] {, }]). Table pins that are no port: [llength $unknown] ([join [lrange $unknown 0 19] {, }])"
}

# Place every pin on its layer and at its position
set tech [ord::get_db_tech]
set die [$block getDieArea]
set edge_counts [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [dict get $pin_rows $name] direction edge order layer_name x y width height
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: $name is on $layer_name, which the technology lacks"
  }
  if {[$bterm getIoType] ne $direction} {
    error "pins: $name is an [$bterm getIoType] port in the netlist and $direction in $pin_table"
  }
  set x0 [expr {round(($x - $width / 2.0) * $dbu)}]
  set y0 [expr {round(($y - $height / 2.0) * $dbu)}]
  set x1 [expr {round(($x + $width / 2.0) * $dbu)}]
  set y1 [expr {round(($y + $height / 2.0) * $dbu)}]
  set touches [dict get {west 0 north 1 east 2 south 3} $edge]
  set edge_line [lindex [list [$die xMin] [$die yMax] [$die xMax] [$die yMin]] $touches]
  set pin_side [lindex [list $x0 $y1 $x1 $y0] $touches]
  if {$pin_side != $edge_line} {
    error "pins: $name does not reach the $edge die edge ([expr {double($pin_side) / $dbu}] against\
      [expr {double($edge_line) / $dbu}] um), so the die differs from that of $pin_table"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  dict incr edge_counts $edge
}
puts "pins: [llength $port_names] placed from $pin_table, [join [lmap {edge count} $edge_counts { list $count $edge }] {, }]"
