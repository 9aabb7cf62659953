# Rawson-AEC clock report

source flow/settings.tcl
set database $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set lead_window 0.3
set port_window 0.3
set_thread_count $threads

# Read the database at both corners with the tree propagated
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
if {[info exists ::env(CLOCK_EXTRACT)]} {
  # A routed database: extract its wires as the layout flow does
  set ::env(FLOW_DIR) [file dirname $database]
  source flow/common.tcl
  set_flow_rc
  extract_parasitics -for_timing -ext_model_file $rcx_rules
} elseif {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner {slow fast} {
    set spef $::env(CLOCK_SPEF)
    if {[info exists ::env(CLOCK_SPEF_[string toupper $corner])]} {
      set spef $::env(CLOCK_SPEF_[string toupper $corner])
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
puts "clock report: $database"

# Latency of a rising clock at a pin, midway between early and late
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2}
}

# Registers of clk, apart from clock gates
set flops {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  if {[string match sg13g2_slgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  lappend flops $pin
}

# Registers on the paths of the west and east ports
set port_flops {}
set west [get_ports {in_ref[*] in_mic[*] in_strobe}]
set east [get_ports {out_cancel[*] out_estimate[*] out_strobe}]
foreach pin [concat [get_fanout -from $west -endpoints_only] [get_fanin -to $east -startpoints_only]] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] eq ""} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    dict set port_flops [get_full_name $clock_pin] $clock_pin
  }
}
set port_flops [dict values $port_flops]

# SRAM clock pins and the registers at each SRAM's pins
set srams {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
  set name [get_full_name $cell]
  set registers {}
  set outputs [get_pins $name/A_DOUT*]
  set inputs [get_pins [list $name/A_ADDR* $name/A_DIN* $name/A_BM* $name/A_MEN $name/A_WEN $name/A_REN]]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -levels 4] [get_fanin -to $inputs -startpoints_only -levels 4]] {
    set other [get_cells -of_objects $pin]
    if {[get_property $other is_memory] || [get_property $other is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $other -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  dict set srams $name [list [get_pins $name/A_CLK] [dict values $registers]]
}
puts "groups: [llength $flops] flip-flops, [dict size $srams] SRAMs, [llength $port_flops] port registers"

# Summarize a list of latencies
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $low $mean $high [expr {$high - $low}]
}

# Measure each group at each corner
set failures {}
set judged {}
set out [open $report_file w]
puts $out [format "%-6s %-16s %6s %8s %8s %8s %8s" corner group count min mean max skew]
foreach corner {slow fast} {
  set values {}
  foreach group {flops port_flops} {
    set list {}
    foreach pin [set $group] {
      set value [latency $pin $corner]
      if {$value eq {}} {
        lappend failures "$corner: [get_full_name $pin] has no clk arrival"
        continue
      }
      lappend list $value
    }
    dict set values $group $list
  }
  set sram_latencies {}
  set leads {}
  dict for {name entry} $srams {
    lassign $entry clock_pin registers
    set own [latency $clock_pin $corner]
    if {$own eq {} || ![llength $registers]} {
      lappend failures "$corner: $name has no clk arrival or no registers at its pins"
      continue
    }
    set around [lmap pin $registers { latency $pin $corner }]
    set around [lsearch -all -inline -not $around {}]
    set lead [expr {[tcl::mathop::+ {*}$around] / [llength $around] - $own}]
    lappend sram_latencies $own
    lappend leads $lead
    puts $out [format "%-6s %-52s latency %6.3f lead %6.3f over %d registers" $corner $name $own $lead [llength $around]]
    if {$corner eq "slow" && abs($lead - $sram_clock_lead) > $lead_window} {
      lappend failures [format "%s: %s leads its registers by %.3f ns, aim %.1f" $corner $name $lead $sram_clock_lead]
    }
  }
  foreach {group list} [list flip-flops [dict get $values flops] sram-clock-pins $sram_latencies sram-lead $leads port-registers [dict get $values port_flops]] {
    if {![llength $list]} {
      lappend failures "$corner: group $group is empty"
      continue
    }
    lassign [spread $list] low mean high skew
    set line [format "%-6s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $corner $group [llength $list] $low $mean $high $skew]
    puts $out $line
    puts $line
    if {$corner eq "slow" && $group eq "flip-flops"} {
      set judged [list skew $skew CLOCK_MAX_SKEW insertion $high CLOCK_MAX_INSERTION]
    }
  }
  if {[llength [dict get $values flops]] && [llength [dict get $values port_flops]]} {
    set mean [lindex [spread [dict get $values flops]] 1]
    foreach value [dict get $values port_flops] {
      if {abs($value - $mean) > $port_window} {
        lappend failures [format "%s: a port register lies %.3f ns from the mean latency" $corner [expr {$value - $mean}]]
        break
      }
    }
  }
}

# Judge the flip-flops' skew and insertion delay at the slow corner
# The specification states no limit for either, so both come from the
# environment, and a figure without a limit is reported only.
foreach {name value variable} $judged {
  if {![info exists ::env($variable)]} {
    set line [format "flip-flop %s %.3f ns at the slow corner, not judged: %s not given" $name $value $variable]
  } elseif {$value > $::env($variable)} {
    set line [format "flip-flop %s %.3f ns at the slow corner, over %s = %s ns" $name $value $variable $::env($variable)]
    lappend failures [format "slow: flip-flop %s %.3f ns over the limit of %s ns" $name $value $::env($variable)]
  } else {
    set line [format "flip-flop %s %.3f ns at the slow corner, within %s = %s ns" $name $value $variable $::env($variable)]
  }
  puts $out $line
  puts $line
}

# Scan enable tree
set scan_net [get_nets -of_objects [get_ports scan_en]]
set levels 0
set widest 0
set front [list $scan_net]
set reached 0
while {[llength $front]} {
  incr levels
  set next {}
  foreach net $front {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr reached
      }
    }
  }
  set front $next
}
set line "scan_en: $reached loads over $levels levels, widest net $widest loads"
puts $out $line
puts $line
if {$widest > 8 * 4} {
  lappend failures "scan_en has a net of $widest loads"
}

foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $failure"
}
close $out
if {[llength $failures]} {
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: pass"
