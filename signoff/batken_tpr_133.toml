# THE 133 MHZ GRADE
# Core clock 7.5 ns (133.3 MHz) at the slow corner, with the grade's locked
# limits, on the layout that is closed at this grade
include = ["signoff/batken_tpr_133.limits.toml", "signoff/batken_tpr_layout.toml"]
design = "$design_file"

# Revision 3, from rtl/
[vars]
design_file = "design_133.json"

# MACRO POWER
# The power analysis weighs each macro state by the product of its pins'
# duties. A bank port whose enable and write enable rise together in half
# the cycles is then charged its write in a quarter of them. Each instance
# gets the power that its counted accesses in the peak window of this
# design file leave out, at 133.3 MHz; make check-macro-mw holds each value
# to the count within 0.01 mW. The channel tables read in every cycle and
# lose nothing.
[power]
macro_mw.RM_IHPSG13_2P_512x16_c2_bm_bist = 0.76
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.57

# MODES
# The constraints take the core period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD = "7.5" }

# Scan ports are read only in shift; in the functional modes they get half
# a core period, the tightest of their chains' clocks
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10
