include = "signoff/rawson_aec.limits.toml"
name = "rawson_aec-eco"
design = "build/eco/design.json"

# base layout and ECO folders, as make writes them
[vars]
base = "build/flow"
eco = "build/flow_eco"

# the synthesized netlist is the base's, with the ECO's edits on the same
# cells (make eco-synth-edited); make equiv-eco-edited proves it against the
# ECO RTL
[files]
synth = "build/eco/synth_edited/rawson_aec.v"
def = "$eco/final/rawson_aec.def"
gds = "$eco/final/rawson_aec.gds"

# metal-only change of the signed-off base
[frozen]
start = "$base/final/rawson_aec.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_746_flop"]
reason = "the FREEZE register is the spare flip-flop spare_746_flop, the one new sink of the clock tree, on the CTRL flip-flops' leaf (or, where that leaf is full, the nearest leaf whose clock arrives within 0.05 ns of theirs); the other spares that the ECO rewires (spare_746_mux, spare_826_mux, spare_746_nor, spare_746_inv) keep their places and are not on the tree, so no kept item changes for them"

# release 1.1 burst power target, in the workload run's window
[[goal]]
figure = "power_mw"
max = 80.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# memory BIST with stuck cells planted in two SRAM models, kept out of the
# main bench because its bind reaches inside the design
[[extra_bench]]
top = "rawson_aec_tb"
defines = ["FREEZE_REVISION"]
files = ["tb/rawson_aec_tb.sv", "tb/rawson_aec_stuck_cell.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_fault"]

# a CTRL.CLEAR written while idle that lands 200 cycles before a block's
# last strobe, filter outputs at -2^19 in a spectrum write at LANES = 2, and
# rst_n asserted 384 cycles into a CTRL.CLEAR.
# make clear-block-end and make spectrum-write run the full sweeps.
[[extra_bench]]
top = "rawson_aec_case_tb"
files = ["tests/case_bench/rawson_aec_case_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clear_block_end +first_offset=200 +last_offset=200", "+test=case +case=spectrum_filter",
            "+test=reset_in_clear +case=workload"]

# The FREEZE edge run binds probes into the coefficient unit and the
# register file, which the mutant check's flattened RTL does not have, so it
# runs by make freeze-edge instead of as an extra bench.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains and their enable are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# driver and load of every port, clocks too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan chain ends in the functional mode, with the west and east budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.9]

# scan shift at 20 MHz, a fifth of the period at each end
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their budgets while the tester shifts
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# TAP, a fifth of tck in the functional mode and of the shift period in shift
[[timing.port]]
name = "tdi"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tms"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "tdo*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# feed points of the rails, five a rail on TopMetal2 at the north and south
# core edges, as the power grid stage places them
[power]
sources.VDD = [["TopMetal2", 642.08, 2354.29], ["TopMetal2", 1906.08, 2354.29], ["TopMetal2", 3170.08, 2354.29], ["TopMetal2", 1274.08, 18.34], ["TopMetal2", 2538.08, 18.34]]
sources.VSS = [["TopMetal2", 1274.08, 2374.29], ["TopMetal2", 2538.08, 2374.29], ["TopMetal2", 642.08, 38.34], ["TopMetal2", 1906.08, 38.34], ["TopMetal2", 3170.08, 38.34]]

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_tap.start_toggle", "u_mbist.done", "u_mbist.fail", "u_mbist.running"]
reason = "four-phase APB request and acknowledge, the BIST start toggle from the TAP and the BIST status into the TAP, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_regs.ack_rdata"]
reason = "held transfer and read data, loaded only at the start of a transfer and read only after the synchronized request or acknowledge, and held until both ends are idle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "the core reset is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q", "u_apb_reset.stage2_q"]
modes = ["func"]
reason = "the APB reset is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2_q", "u_core_reset.stage2_q"]
reason = "each domain's synchronized reset enters the other domain only as its reset state, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.u_tap_state.stage1_q"]
reason = "the TAP reset enters the core only through a two-flop synchronizer, as the TAP's reset state"

# TAP reset acts directly on the TAP, as IEEE 1149.1 expects
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP controller, its instruction register and data registers directly, so the first rising tck edge after release acts; the TAP is idle in tck while trst_n is released"

# reset synchronizers are bypassed in test mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test_mode the reset synchronizers are bypassed, so the tester's rst_n and presetn act on every flip-flop directly; both are static while the chains shift"

# APB word addresses
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words, so the two byte-address bits are ignored, as the interface specification states"
