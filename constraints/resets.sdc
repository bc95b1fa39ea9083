# ASYNCHRONOUS RESETS
# The core and test resets are asserted asynchronously and released through
# two-flop synchronizers, so their paths are not timed to a clock. A bound
# of one core period keeps assertion within a cycle across the die.
set async_resets [get_ports {core_rst_n trst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
