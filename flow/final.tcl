# Rawson-AEC final views

source flow/common.tcl
load_stage 10_route
set final_dir $flow_dir/final
file mkdir $final_dir

# Write the routed DEF and the netlist without fill and decap cells
write_def $final_dir/rawson_aec.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $final_dir/rawson_aec.v
puts "final: wrote $final_dir/rawson_aec.def and rawson_aec.v"
