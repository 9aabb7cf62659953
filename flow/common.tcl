# Rawson-AEC flow helpers

source flow/settings.tcl
source tools/layout_hooks.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $threads

# Wire and via values for estimates and extraction
# Estimates follow the kit's extraction rules, which the sign-off extracts
# with, rather than the platform's fitted values. The platform gives each
# Via1 to Via4 cut 2 ohms, also in the database that extraction reads, and
# the technology LEF 20, which the sign-off takes. Every cut gets the LEF's
# value, in the estimates and in the database.
proc set_flow_rc {} {
  global rc_script rcx_rules tech_lef
  source $rc_script
  set_extraction_rules_file -flow $rcx_rules
  set lef [open $tech_lef]
  set layer {}
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\w+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$cut && $layer ne "Cont" && [regexp {^\s*RESISTANCE ([\d.eE+-]+)} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -fitted
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set cut 0
    }
  }
  close $lef
}

# Read the libraries and a saved stage
proc load_stage {name} {
  global flow_dir slow_libs rc_script min_routing_layer max_routing_layer layer_adjustments layout_dont_use_cells
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $flow_dir/$name.odb
  read_flow_constraints
  set_flow_rc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $layout_dont_use_cells
}

# Read the libraries of both corners and a saved stage
# The slow corner holds setup, the fast corner hold; repair after the clock
# tree sees both.
proc load_stage_corners {name} {
  global flow_dir slow_libs fast_libs rc_script min_routing_layer max_routing_layer layer_adjustments layout_dont_use_cells
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $flow_dir/$name.odb
  read_flow_constraints
  set_flow_rc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $layout_dont_use_cells
}

# Read the functional constraints for the layout
# Free the scan enable, which the functional mode holds at 0, so that repair
# also sees the shift paths from each flip-flop to the next in its chain.
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Save a stage
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "saved $flow_dir/$name.odb"
}

# Names of the clock tree's buffers and inverters, and of the SRAM clock
# gates, roots and wire buffers
proc clock_tree_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match *_clock_gate $name] || [string match *_clock_buffer_* $name]
        || [string match sram_clock_root_* $name]} {
      lappend names [string map {\\ {}} $name]
    }
  }
  return $names
}

# Whether a flip-flop stays out of the scan chains
proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
