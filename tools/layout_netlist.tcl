# Rawson-AEC netlist of a layout database

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
puts "wrote $::env(LAYOUT_NETLIST) from $::env(LAYOUT_DB)"
