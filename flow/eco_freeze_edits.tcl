# Rawson-AEC freeze ECO edits

set block [ord::get_db_block]
set freeze_bit 8
set adapt_bit 0
set eco_clock_tolerance 0.05
set eco_touched_nets {}
set eco_roles {}

# Read the CTRL word address from the register file
set source [open rtl/aec_regs.sv]
if {![regexp {ADDR_CTRL\s*=\s*\d+'h([0-9A-Fa-f_]+)} [read $source] -> address_hex]} {
  error "no ADDR_CTRL in rtl/aec_regs.sv"
}
close $source
set ctrl_address [expr {"0x[string map {_ {}} $address_hex]"}]

# Netlist queries
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc registers_named {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst] -> index]} {
      lappend result $index $inst
    }
  }
  return $result
}

proc register_named {pattern} {
  set found [registers_named $pattern]
  if {[llength $found] != 2} {
    error "[expr {[llength $found] / 2}] registers match $pattern"
  }
  return [lindex $found 1]
}

# Cell functions from Liberty, as expressions over their input pins
# A cell without one, or whose function names no input pin (a flip-flop's
# IQ), ends every trace.
set cell_functions {}
proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {[dict exists $cell_functions $key]} {
    return [dict get $cell_functions $key]
  }
  set result {}
  set library_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$library_pin ne ""} {
    set function [get_property $library_pin function]
    set inputs {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      }
    }
    set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set unknown [lmap name $names { expr {$name in $inputs ? [continue] : $name} }]
    if {$function ne "" && [llength $names] > 0 && [llength $unknown] == 0} {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} expression
      set result [list [string map {* " && " + " || " & " && " | " || "} $expression] $names]
    }
  }
  dict set cell_functions $key $result
  return $result
}

proc is_repeater {inst} {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq ""} {
    return ""
  }
  lassign [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]] expression names
  if {[llength $names] != 1} {
    return ""
  }
  if {[regexp {^\$value\(\w+\)$} $expression]} {
    return buffer
  }
  if {[regexp {^!\$value\(\w+\)$} $expression]} {
    return inverter
  }
  return ""
}

# Evaluate a net from values held on a cut of its fan-in
# The trace fails where it leaves the cut through a register, a port or too
# many gates.
proc net_value {net} {
  global trace_cut trace_memo trace_budget trace_cells
  set name [$net getName]
  if {[dict exists $trace_cut $name]} {
    return [dict get $trace_cut $name]
  }
  if {[info exists trace_memo($name)]} {
    return $trace_memo($name)
  }
  set source [driver $net]
  if {$source eq "" || [incr trace_budget -1] < 0} {
    error "outside the cut"
  }
  set inst [$source getInst]
  lassign [cell_function [[$inst getMaster] getName] [[$source getMTerm] getName]] expression names
  if {$expression eq ""} {
    error "outside the cut"
  }
  foreach pin $names {
    set value($pin) [net_value [[$inst findITerm $pin] getNet]]
  }
  dict set trace_cells [$inst getName] $inst
  set trace_memo($name) [expr $expression]
  return $trace_memo($name)
}

proc evaluate {net cut} {
  global trace_cut trace_memo trace_budget trace_cells
  set trace_cut $cut
  array unset trace_memo
  set trace_budget 400
  set trace_cells {}
  return [net_value $net]
}

# Nets of a fan-in, nearest first, through logic gates only
proc fanin_nets {net levels} {
  set result {}
  set seen [dict create [$net getName] 1]
  set front [list $net]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach current $front {
      set source [driver $current]
      if {$source eq ""} {
        continue
      }
      set inst [$source getInst]
      if {[lindex [cell_function [[$inst getMaster] getName] [[$source getMTerm] getName]] 0] eq ""} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $seen [$input getName]]} {
          dict set seen [$input getName] 1
          lappend result $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $result
}

# Find the load enable of a register whose D takes data when enabled and Q
# otherwise; gives the enable net and 1 if it is active high
proc find_enable {d q data} {
  foreach candidate [fanin_nets $d 5] {
    if {$candidate eq $q || $candidate eq $data} {
      continue
    }
    set high 1
    set low 1
    foreach enable {0 1} {
      foreach value {0 1} {
        foreach held {0 1} {
          set cut [dict create [$candidate getName] $enable [$data getName] $value [$q getName] $held]
          if {[catch {evaluate $d $cut} result]} {
            set high 0
            set low 0
            break
          }
          set high [expr {$high && $result == ($enable ? $value : $held)}]
          set low [expr {$low && $result == ($enable ? $held : $value)}]
        }
      }
    }
    if {$high || $low} {
      return [list $candidate $high]
    }
  }
  error "no load enable found for [$d getName]"
}

# Find the select and data nets of a register whose D takes data when
# selected and Q otherwise; gives both nets and whether each is true
proc find_select {d q} {
  set candidates [lsearch -all -inline -not -exact [fanin_nets $d 5] $q]
  foreach data $candidates {
    foreach select $candidates {
      if {$select eq $data} {
        continue
      }
      set forms {{1 1} {1 0} {0 1} {0 0}}
      foreach a {0 1} {
        foreach b {0 1} {
          foreach held {0 1} {
            set cut [dict create [$data getName] $a [$select getName] $b [$q getName] $held]
            if {[catch {evaluate $d $cut} result]} {
              set forms {}
              break
            }
            set forms [lmap form $forms {
              lassign $form data_true select_true
              set selected [expr {$select_true ? $b : !$b}]
              set taken [expr {$data_true ? $a : !$a}]
              expr {$result == ($selected ? $taken : $held) ? $form : [continue]}
            }]
          }
        }
      }
      if {[llength $forms] == 1} {
        return [concat [list $data $select] [lindex $forms 0]]
      }
    }
  }
  error "no select and data found for [$d getName]"
}

# Find the net that is 1 exactly when the address equals a value
proc find_decode {nets address_nets value} {
  set width [dict size $address_nets]
  foreach candidate $nets {
    set cut {}
    dict for {bit net} $address_nets {
      dict set cut [$net getName] [expr {($value >> $bit) & 1}]
    }
    if {[catch {evaluate $candidate $cut} result] || $result != 1} {
      continue
    }
    set match 1
    for {set address 0} {$address < (1 << $width) && $match} {incr address} {
      dict for {bit net} $address_nets {
        dict set cut [$net getName] [expr {($address >> $bit) & 1}]
      }
      if {[catch {evaluate $candidate $cut} result] || $result != ($address == $value)} {
        set match 0
      }
    }
    if {$match} {
      return $candidate
    }
  }
  error "no decode of address $value found"
}

# Trace a clock or reset net up through buffers and inverters to its root;
# gives the root net and the number of inversions
proc tree_root {net} {
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set kind [is_repeater $inst]
    if {$kind eq ""} {
      break
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    incr inversions [expr {$kind eq "inverter"}]
  }
  return [list $net $inversions]
}

# Every net below a root through buffers and inverters, with its inversions
proc tree_nets {root} {
  set result {}
  set stack [list $root 0]
  while {[llength $stack] > 0} {
    set inversions [lindex $stack end]
    set net [lindex $stack end-1]
    set stack [lrange $stack 0 end-2]
    lappend result $net $inversions
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set kind [is_repeater $inst]
      if {$kind ne ""} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend stack $output [expr {$inversions + ($kind eq "inverter")}]
        }
      }
    }
  }
  return $result
}

# Pick the net of a tree nearest a point that carries the same phase as a
# given net and has room for one more load
proc nearest_tree_net {net point usable} {
  global eco_fanout_limit
  lassign [tree_root $net] root inversions
  set best ""
  set best_distance 0
  foreach {candidate depth} [tree_nets $root] {
    if {($depth - $inversions) % 2 != 0 || [llength [loads $candidate]] >= $eco_fanout_limit || ![{*}$usable $candidate]} {
      continue
    }
    set source [driver $candidate]
    set where [expr {$source eq "" ? $point : [centre [$source getInst]]}]
    if {$best eq "" || [distance $where $point] < $best_distance} {
      set best $candidate
      set best_distance [distance $where $point]
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$net getName] has room for another load"
  }
  return $best
}

proc any_net {net} {
  return 1
}

# A clock net whose loads are all flip-flop clock pins, whose clock arrives
# within the tolerance of the CTRL flip-flops' own, so that FREEZE is neither
# gated nor early
proc like_ctrl_leaf {net} {
  global ctrl_clock_arrival eco_clock_tolerance
  set loads [loads $net]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$pin eq "" || ![get_property $pin is_register_clock] || [$master getType] ne "CORE"} {
      return 0
    }
  }
  set pin [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
  return [expr {abs([get_property $pin arrival_max] - $ctrl_clock_arrival) <= $eco_clock_tolerance}]
}

# Fan-out registers of a net through logic gates, or "" where the fan-out
# leaves through a port or past a number of levels
proc fanout_registers {net levels} {
  set registers {}
  set front [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level <= $levels && [llength $front] > 0} {incr level} {
    set next {}
    foreach current $front {
      if {[llength [$current getBTerms]] > 0} {
        return ""
      }
      foreach iterm [loads $current] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set registers [plain_name $inst] 1
          continue
        }
        set output [output_net $inst]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend next $output
        }
      }
    }
    set front $next
  }
  if {[llength $front] > 0} {
    return ""
  }
  return [dict keys $registers]
}

# Spare cells by cluster, kind and place
# A spare is free while every input is on its own cluster's tie nets.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![regexp "^spare_${cluster}_(low|high)$" [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares $kind $inst
    }
  }
}

# Read the spares of an earlier run, to repeat its choice
set recorded {}
if {[info exists spare_record]} {
  set record [open $spare_record]
  foreach {role name} [read $record] {
    dict set recorded $role $name
  }
  close $record
}

# Take the free spare of a kind nearest a point, or the one recorded for the
# role, and free its inputs from the ties
proc take_spare {role kind point} {
  global spares recorded eco_roles
  set best ""
  foreach inst [dict get $spares $kind] {
    if {[dict exists $recorded $role]} {
      if {[$inst getName] eq [dict get $recorded $role]} {
        set best $inst
      }
    } elseif {$best eq "" || [distance [centre $inst] $point] < [distance [centre $best] $point]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare $kind for $role"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  dict set eco_roles $role [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      disconnect $iterm
    }
  }
  puts "freeze: $role on [$best getName] at [lmap value [centre $best] { format %.1f [expr {$value / 1000.0}] }]"
  return $best
}

proc disconnect {iterm} {
  global eco_touched_nets
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend eco_touched_nets [$net getName]
    $iterm disconnect
  }
}

proc connect {inst pin net} {
  global eco_touched_nets
  set iterm [$inst findITerm $pin]
  disconnect $iterm
  $net setDoNotTouch 0
  $iterm connect $net
  lappend eco_touched_nets [$net getName]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Find the CTRL register and its write
set adapt_register [register_named {^u_regs\.adapt_en()(\$|$)}]
set clear_register [register_named {^u_regs\.clear_request()(\$|$)}]
set adapt_q [output_net $adapt_register]
set adapt_d [[$adapt_register findITerm D] getNet]
set adapt_data [output_net [register_named "^u_apb\\.req_wdata\\\[($adapt_bit)\\\]"]]
set freeze_data [output_net [register_named "^u_apb\\.req_wdata\\\[($freeze_bit)\\\]"]]
lassign [find_enable $adapt_d $adapt_q $adapt_data] write_enable write_high
puts "freeze: CTRL write enable [$write_enable getName], active [expr {$write_high ? "high" : "low"}]"

# Find the CTRL decode among the nets of the write enable
set address_nets {}
foreach {bit inst} [registers_named {^u_apb\.req_addr\[(\d+)\]}] {
  dict set address_nets $bit [output_net $inst]
}
set ctrl_decode [find_decode [fanin_nets $write_enable 6] $address_nets $ctrl_address]
puts "freeze: CTRL decode [$ctrl_decode getName] over [dict size $address_nets] address bits"

# Find where bit 8 of the read value enters the read data register
set read_register [register_named "^u_regs\\.ack_rdata\\\[($freeze_bit)\\\]"]
set read_q [output_net $read_register]
set read_d [[$read_register findITerm D] getNet]
lassign [find_select $read_d $read_q] read_value read_enable read_value_true read_enable_true
evaluate $read_d [dict create [$read_value getName] 0 [$read_enable getName] 0 [$read_q getName] 0]
set read_value_pins [lmap iterm [loads $read_value] { expr {[dict exists $trace_cells [[$iterm getInst] getName]] ? $iterm : [continue]} }]
puts "freeze: read value bit $freeze_bit [$read_value getName] ([expr {$read_value_true ? "true" : "inverted"}]), read enable [$read_enable getName]"

# Find the coefficient write
set coefficient_write [[ord::get_db_block] findNet u_coef.coef_write]
if {$coefficient_write eq "NULL"} {
  error "no net u_coef.coef_write"
}
set coefficient_driver [driver $coefficient_write]
puts "freeze: coefficient write driven by [[$coefficient_driver getInst] getName] with [llength [loads $coefficient_write]] loads"

# Keep the gate to the a2 and a3 write enables
# Synthesis also reads the net for other logic of the unit (the step's busy
# flag), which must go on while FREEZE is set. A load is gated only when all
# its fan-out ends at coefficient registers.
set coefficient_loads {}
foreach iterm [loads $coefficient_write] {
  set inst [$iterm getInst]
  set registers [fanout_registers [output_net $inst] 8]
  set others [lsearch -all -inline -not -regexp $registers {^u_coef\.coefficient\[}]
  if {[llength $registers] > 0 && [llength $others] == 0} {
    lappend coefficient_loads $iterm
    puts "freeze: coefficient write load [plain_name $inst] feeds [llength $registers] coefficient registers and is gated"
  } else {
    puts "freeze: coefficient write load [plain_name $inst] feeds [expr {$registers eq "" ? "a port or deep logic" : [join [lrange $others 0 3] ", "]}] and stays"
  }
}
if {[llength $coefficient_loads] == 0} {
  error "freeze: no load of u_coef.coef_write feeds the coefficient registers alone"
}

# Place the FREEZE register beside the CTRL flip-flops
lassign [centre $adapt_register] adapt_x adapt_y
lassign [centre $clear_register] clear_x clear_y
set register [take_spare freeze_register flop [list [expr {($adapt_x + $clear_x) / 2}] [expr {($adapt_y + $clear_y) / 2}]]]
set freeze [new_net eco_freeze]
connect $register Q $freeze

# Load it under the CTRL write
set select [take_spare freeze_select mux [centre $register]]
set next [new_net eco_freeze_next]
connect $select S $write_enable
connect $select [expr {$write_high ? "A1" : "A0"}] $freeze_data
connect $select [expr {$write_high ? "A0" : "A1"}] $freeze
connect $select X $next
connect $register D $next

# Clock it from the CTRL flip-flops' own leaf
# Where that leaf is at the fanout limit, the nearest leaf of the same tree
# and phase whose clock arrives with theirs is taken. A gated leaf or an SRAM's
# early branch would miss CTRL writes or race the read data.
set ctrl_clock [[$adapt_register findITerm CLK] getNet]
set ctrl_clock_arrival [get_property [get_pins [plain_name $adapt_register]/CLK] arrival_max]
if {[llength [loads $ctrl_clock]] < $eco_fanout_limit} {
  set clock $ctrl_clock
} else {
  set clock [nearest_tree_net $ctrl_clock [centre $register] like_ctrl_leaf]
}
lassign [tree_root $ctrl_clock] ctrl_root ctrl_inversions
lassign [tree_root $clock] clock_root clock_inversions
if {$clock_root ne $ctrl_root || [llength [$clock_root getBTerms]] == 0} {
  error "freeze: clock [$clock getName] does not come from the port through buffers alone"
}
connect $register CLK $clock
set clock_arrival [get_property [get_pins [plain_name $register]/CLK] arrival_max]
puts "freeze: clock arrival [format %.3f $clock_arrival] ns on [$clock getName], CTRL [format %.3f $ctrl_clock_arrival] ns on [$ctrl_clock getName]"
if {abs($clock_arrival - $ctrl_clock_arrival) > $eco_clock_tolerance} {
  error "freeze: the clock of FREEZE arrives [format %.3f [expr {$clock_arrival - $ctrl_clock_arrival}]] ns from the CTRL clock"
}

# Reset it with CTRL
set reset [nearest_tree_net [[$adapt_register findITerm RESET_B] getNet] [centre $register] any_net]
connect $register RESET_B $reset
puts "freeze: clock [$clock getName], reset [$reset getName]"

# Give FREEZE in place of the read value's bit 8 when CTRL is addressed
# Bit 8 of CTRL reads a constant 0 in the base, which synthesis folds into the
# read multiplexer, so no tie feeds it. A spare mux takes the read value's bit
# 8 where it enters the read data register, and passes FREEZE instead when
# the address is CTRL, where that bit is 0.
set read_select [take_spare read_select mux [centre [[lindex $read_value_pins 0] getInst]]]
set read_bit [new_net eco_freeze_read]
if {$read_value_true} {
  set read_freeze $freeze
} else {
  set inverter [take_spare freeze_inverter inv [centre $read_select]]
  set read_freeze [new_net eco_freeze_inverted]
  connect $inverter A $freeze
  connect $inverter Y $read_freeze
}
foreach iterm $read_value_pins {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $read_bit
}
connect $read_select S $ctrl_decode
connect $read_select A0 $read_value
connect $read_select A1 $read_freeze
connect $read_select X $read_bit

# Gate the coefficient write with NOT FREEZE
set write_gate [take_spare write_gate nor [centre [$coefficient_driver getInst]]]
set write_inverter [take_spare write_inverter inv [centre $write_gate]]
set write_inverted [new_net eco_coef_write_inverted]
set write_gated [new_net eco_coef_write]
connect $write_inverter A $coefficient_write
connect $write_inverter Y $write_inverted
connect $write_gate A $write_inverted
connect $write_gate B $freeze
connect $write_gate Y $write_gated
foreach iterm $coefficient_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $write_gated
}

# Keep the used gates from repair
# The flip-flop stays free for the tree builder, as the spare stage left it.
dict for {role name} $eco_roles {
  set inst [$block findInst $name]
  if {![string match *_flop $name]} {
    $inst setDoNotTouch 1
  }
}
set eco_touched_nets [lsort -unique $eco_touched_nets]

# Check the loads of every net that gained one
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {![regexp {^spare_\d+_(low|high)$} $name] && [llength [loads $net]] > $eco_fanout_limit} {
    error "freeze: $name has [llength [loads $net]] loads, over $eco_fanout_limit"
  }
}

# Check the new logic by its truth tables
# Each role names a net of the cut, and the body gives the expected value
# from the roles' values.
proc expect {what net roles body} {
  set names [dict keys $roles]
  for {set pattern 0} {$pattern < (1 << [llength $names])} {incr pattern} {
    set cut {}
    set values {}
    set index 0
    foreach name $names {
      set value [expr {($pattern >> $index) & 1}]
      dict set cut [[dict get $roles $name] getName] $value
      lappend values $value
      incr index
    }
    if {[catch {evaluate $net $cut} result]} {
      error "freeze: $what depends on more than $names"
    }
    if {$result != [apply [list $names $body] {*}$values]} {
      error "freeze: $what is wrong for $names = $values"
    }
  }
  puts "freeze: $what checked"
}
expect "FREEZE load" $next [dict create enable $write_enable data $freeze_data held $freeze] \
  {expr {$enable == $::write_high ? $data : $held}}
expect "coefficient write gate" $write_gated [dict create write $coefficient_write freeze $freeze] \
  {expr {$write && !$freeze}}
expect "read data bit $freeze_bit" $read_d \
  [dict create read $read_enable ctrl $ctrl_decode freeze $freeze value $read_value held $read_q] \
  {expr {$read == $::read_enable_true ? ($ctrl ? $freeze : $value == $::read_value_true) : $held}}
