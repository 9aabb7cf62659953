# Flat port timing of the block

source flow/common.tcl
source scripts/port_slacks.tcl
set ::clock_tree_built 1
set views_dir $::env(VIEWS_DIR)
set readback_dir $::env(READBACK_DIR)
set label $::env(READBACK_LABEL)

# Read the routed design at the slow corner
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(READBACK_DB)
set block [ord::get_db_block]

# Rename the nets as the views do, so that the parasitics find them
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
read_spef $views_dir/rawson_aec_slow.spef
read_sdc $::env(READBACK_SDC)

# Time the ports
report_worst_slack -max
report_worst_slack -min
write_port_slacks $readback_dir/ports_$label.txt
report_port_paths $readback_dir/paths_$label.rpt
