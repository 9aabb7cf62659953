# Rawson-AEC final views

source flow/common.tcl
load_stage 11_eco
set block [ord::get_db_block]
set final_dir $flow_dir/final
file mkdir $final_dir

# Rename the nets that share a name with an instance
# The SRAM clock wires named each net after the buffer or gate that drives
# it, which a Verilog netlist cannot hold.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed"

# Write the routed DEF and the netlist without fill and decap cells
write_def $final_dir/rawson_aec.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $final_dir/rawson_aec.v
puts "final: wrote $final_dir/rawson_aec.def and rawson_aec.v"
