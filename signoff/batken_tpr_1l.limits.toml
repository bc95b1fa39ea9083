kind = "block"
kit = "ihp-sg13g2"

# THE ONE-LANE DERIVATIVE
# One lane, four two-port 512x32 sample banks, the same channel and
# coefficient tables, ports, clocks, modes and port budgets as the two-lane
# block, at 115.2 MHz at the slow corner

# about 22,000 placed cells are planned; the ceiling is twice that
cells = 44000

# 24 mV (2%) per rail at 1.25 times peak power is 1.6% at peak power,
# because static drop is linear in current
[limits]
ir_drop_pct = 1.6

# peak power: the lane is granted every cycle, each ray reading four bank
# words, while the frame-memory stream writes at full rate. Power is
# averaged only over that interval, which the +test=peak run marks with
# FIGURE peak_start_ns and FIGURE peak_end_ns; resets and table loads lie
# outside it.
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
max_delay_ns = 8.68

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.68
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
# frame-memory stream, west edge: 65% of the cycle is outside
[[timing.port]]
name = "fm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

# backprojector stream, east edge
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

# peak power in the window above: one table read, four bank words read and
# two written a cycle, with about 64% of the two-lane block's registers,
# come to about 61 mW at the kit's typical figures; the budget is 64 mW
[[goal]]
figure = "power_mw"
max = 64.0
