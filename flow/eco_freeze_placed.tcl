# Rawson-AEC freeze ECO on the placed design

# The same edits on the spares that the routed ECO used give a netlist
# without the clock tree, which the equivalence proof takes between the RTL
# and the routed ECO.
source flow/common.tcl
load_stage 7_detail
set spare_record $::env(ECO_SPARES)
set eco_fanout_limit 1000000
source flow/eco_freeze_edits.tcl
write_verilog $::env(ECO_PLACED_NETLIST)
puts "freeze: wrote $::env(ECO_PLACED_NETLIST)"
