# Rawson-AEC hand-off views

source flow/common.tcl
set ::clock_tree_built 1
set views_dir $flow_dir/views
file mkdir $views_dir

# Read the libraries of one corner
# Each corner gets a session of its own. With several corners loaded, the
# timing model of the fast corner takes the slow corner's clock-to-output,
# which would hide hold misses at the chip top. The kit names its typical
# views as the slow ones, with typ_1p20V_25C for slow_1p08V_125C.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  typical [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
  fast $fast_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $flow_dir/11_eco.odb
set block [ord::get_db_block]

# Rename the nets that share a name with an instance, as the final netlist does
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Write the constraints of one mode as read
# The port budgets refer to the register nearest the mean clock arrival,
# which depends on the routed wires, so the slow corner's parasitics are read
# first.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_spef $views_dir/rawson_aec_slow.spef
  read_sdc constraints/$mode.sdc
  write_sdc -digits 6 $views_dir/rawson_aec_$mode.sdc
  puts "views: wrote rawson_aec_$mode.sdc"
  exit
}

# Extract with the kit's rules
set_flow_rc
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/rawson_aec_$corner.spef
read_spef $views_dir/rawson_aec_$corner.spef
report_parasitic_annotation

# Read the functional constraints without the input driving cell
# The timing model would count the driving cell into its input arcs, and the
# chip top times its own driver there, so a copy without that line is read.
set source_sdc [open constraints/func.sdc]
set lines [split [string trimright [read $source_sdc] \n] \n]
close $source_sdc
set model_sdc $views_dir/model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $copy
read_sdc $model_sdc

# Write the timing model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rawson_aec_$corner -cell_name rawson_aec $views_dir/rawson_aec_$corner.lib
puts "views: wrote rawson_aec_$corner.lib and rawson_aec_$corner.spef"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/rawson_aec.lef
  puts "views: wrote rawson_aec.lef"
}
