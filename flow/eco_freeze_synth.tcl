# Rawson-AEC freeze ECO on the synthesized netlist
#
# The ECO's synthesized netlist is the base's synthesized netlist with the
# edits that the routed ECO makes: the same cells, under the same names as
# the spares that it rewired, connected by the same edit script. The final
# netlist of the ECO and this netlist then share their structure everywhere
# but in the clock tree, the repair buffers and the scan chains, as the
# base's final and synthesized netlists do. make equiv-eco-edited proves this
# netlist against the ECO RTL.

source flow/common.tcl
set ::clock_tree_built 0
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design rawson_aec
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Add the recorded spares, with their inputs tied as the spare stage ties them
set spare_record $::env(ECO_SPARES)
set record [open $spare_record]
set recorded_names [dict values [read $record]]
close $record
if {[llength $recorded_names] == 0} {
  error "freeze: no spare in $spare_record"
}
foreach name $recorded_names {
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> cluster kind]} {
    error "freeze: $name is no spare name"
  }
  set found 0
  foreach {spare_kind master pins} $spare_cells {
    if {$spare_kind ne $kind} {
      continue
    }
    set found 1
    if {[$block findInst $name] ne "NULL"} {
      error "freeze: the synthesized netlist already has an instance $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin level} $pins {
      set tie spare_${cluster}_$level
      set net [$block findNet $tie]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $tie]
      }
      [$inst findITerm $pin] connect $net
    }
  }
  if {!$found} {
    error "freeze: no spare cell of kind $kind"
  }
}

# Make the edits on them
# Every net may take any number of loads here, since the layout buffers them.
set eco_fanout_limit 1000000
source flow/eco_freeze_edits.tcl

# Every spare must have been taken and no tie may be left
foreach name $recorded_names {
  if {[lsearch -exact [dict values $eco_roles] $name] < 0} {
    error "freeze: the recorded spare $name was not used"
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    if {[llength [$net getITerms]] > 0} {
      error "freeze: tie net [$net getName] still has loads"
    }
    odb::dbNet_destroy $net
  }
}

write_verilog $::env(ECO_SYNTH_NETLIST)
puts "freeze: wrote $::env(ECO_SYNTH_NETLIST) with [llength $recorded_names] edited cells"
