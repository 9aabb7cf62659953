# Rawson-AEC sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 100,000 cells
cells = 200000

# 2% of each rail at 1.25 times burst power, as a drop at burst power
[limits]
ir_drop_pct = 1.6

# burst window, printed by the workload run
[power]
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# filled layout
[decks]
density = true

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 20 MHz, every other clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# west samples, front end adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# east outputs, suppressor farther
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# echo estimate ready within 16,000 cycles of a block's last sample
[[goal]]
figure = "bench_estimate_cycles"
max = 16000

# both stages adapted within the block
[[goal]]
figure = "bench_adapt_cycles"
max = 512000

# all 24 SRAMs placed: 22 of 512x64 and 2 of 256x32
[[goal]]
figure = "macro_area_um2"
min = 3401000

# outline at 63% utilization and 1.6:1, from the frozen RTL's placed area
# (2.267 mm2 of cells and 3.401 mm2 of SRAMs over a 3,792 x 2,370 um core,
# with the 10 um die margin), within 1%
[[goal]]
figure = "die_area_um2"
min = 9030000
max = 9210000
