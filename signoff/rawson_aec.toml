include = "signoff/rawson_aec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rawson_aec.v"
def = "build/flow/final/rawson_aec.def"
gds = "build/flow/final/rawson_aec.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
sources.VDD = [["TopMetal2", 635.04, 2327.90], ["TopMetal2", 1884.96, 2327.90], ["TopMetal2", 3134.88, 2327.90], ["TopMetal2", 1260.00, 18.34], ["TopMetal2", 2509.92, 18.34]]
sources.VSS = [["TopMetal2", 1260.00, 2347.90], ["TopMetal2", 2509.92, 2347.90], ["TopMetal2", 635.04, 38.34], ["TopMetal2", 1884.96, 38.34], ["TopMetal2", 3134.88, 38.34]]
