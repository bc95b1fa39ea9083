set constraints [file dirname [info script]]
source [file join $constraints period.sdc]
source [file join $constraints clocks.sdc]
source [file join $constraints margins.sdc]

# MODE
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints boundary.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]

# RESETS AND TEST MODE
# Synthesis keeps the enable multiplexer of every register whose clear it
# cannot time, and the core and test clears pass the test-mode reset bypass.
# So here the reset pins and test_mode are timed as inputs of their clocks,
# without the case analysis and reset exceptions of the functional mode.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode}]
set_input_delay 0.0 -clock tck [get_ports trst_n]

# test_mode is static, and its timing to the core clock does not hold at the
# test clock's registers. Every other path between the two clocks is a
# crossing with a bound of its own in crossings.sdc.
set_false_path -from [get_clocks core_clk] -to [get_clocks tck]

# The core reset is the only source of the fabric side's reset flag, so its
# bound is set on the flag's data pin. An exception that starts at the
# release register would again leave every core clear untimed.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_ahb_slave.u_core_reset_sync.meta*/D]
