# ASYNCHRONOUS RESETS
# The core and test resets are asserted asynchronously and released through
# two-flop synchronizers, so their paths are not timed to a clock. A bound
# of one core period keeps assertion within a cycle across the die.
set async_resets [get_ports {core_rst_n trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# CORE RESET FLAG
# The released core reset reaches the fabric side as a synchronized flag.
# In test mode the flag follows the reset pin, which shift times as an input.
set core_reset_release [get_cells u_core_reset_sync.release_q*]
set core_reset_flag [get_cells u_ahb_slave.u_core_reset_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from $core_reset_release -to $core_reset_flag
set_false_path -hold -from $core_reset_release -to $core_reset_flag
