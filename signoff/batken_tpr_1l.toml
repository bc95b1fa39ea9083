# THE ONE-LANE DERIVATIVE
# One lane and four 512x32 sample banks, at 115.2 MHz at the slow corner
include = ["signoff/batken_tpr_1l.limits.toml", "signoff/batken_tpr_1l_layout.toml"]
design = "$design_file"

# Revision 2, from rtl_1l/ and the modules that it shares with rtl/
[vars]
design_file = "design_1l.json"

# OUTLINE
# Fixed at RTL freeze, 2,325 by 1,162.5 um, from the placed area of the
# first full pass at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 2702812
max = 2702813

# MACRO POWER
# The power analysis weighs each macro state by the product of its pins'
# duties. A port whose enable and write enable rise together in half the
# cycles is then charged its write in a quarter of them, and a table read in
# every other cycle in a quarter. Each instance gets the power that its
# counted accesses in the peak window leave out (tools/macro_access.sh,
# record Macro power of the derivative's peak window), at 115.2 MHz.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.20
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 1.98
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.14

# MODES
# The constraints of the two-lane block, with the core period from
# CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.68" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CORE_PERIOD = "8.68" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD = "8.68" }

# Scan ports are read only in shift; in the functional modes they get half
# a core period, the tightest of their chains' clocks
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 10
