kind = "block"
kit = "ihp-sg13g2"

# THE 133 MHZ GRADE
# The same block, outline, pins and modes as the specification's grade,
# with the core clock at 7.5 ns (133.3 MHz) at the slow corner. The port
# budgets stay in nanoseconds: the frame-memory controller's ECC correction
# and arbitration and the backprojector's input stage are fixed delays of
# their own logic and do not shrink with the clock

# about 31,000 placed cells are planned; the ceiling is twice that
cells = 62000

# 24 mV (2%) per rail at 1.25 times peak power is 1.6% at peak power,
# because static drop is linear in current
[limits]
ir_drop_pct = 1.6

# peak power: both lanes issue every cycle without collisions while the
# frame-memory stream writes at full rate. Power is averaged only over that
# interval, which the +test=peak run marks with FIGURE peak_start_ns and
# FIGURE peak_end_ns; resets and table loads lie outside it.
[power]
workload = "test=peak"
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# signals on Metal1 to Metal5, the grid up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the block ships filled: the kit's density rules, global and in windows,
# hold on the GDS as delivered
[decks]
density = true

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 7.5

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# PORTS
# frame-memory stream, west edge: 5.6 ns outside, as in the specification's
# grade, which leaves 1.9 ns (25% of the cycle) inside
[[timing.port]]
name = "fm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

# backprojector stream, east edge: 3.9 ns outside, 3.6 ns inside
[[timing.port]]
name = "bp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite, south edge, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# test access port, half the shift period in every mode
[[timing.port]]
name = "tms"
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "scan_shift", "mbist"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdo"
modes = ["func", "scan_shift", "mbist"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
# sustained rate on the helical workload, printed by the +test=helical run
[[goal]]
figure = "bench_helical_rays_per_lane_cycle"
min = 0.6

# outline fixed at RTL freeze: 2,598 by 1,299 um, from the placed area at 52%
[[goal]]
figure = "die_area_um2"
min = 3374802
max = 3374802

# peak power in the window above, with the bench's core clock at 7.5 ns:
# at most the energy per cycle of the specification's grade, whose goal is
# 82 mW at 8.68 ns (82 x 8.68 / 7.5 = 94.9 mW)
[[goal]]
figure = "power_mw"
max = 94.9
