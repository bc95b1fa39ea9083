# THE SPECIFICATION'S GRADE
# Core clock 8.68 ns (115.2 MHz) at the slow corner, with the specification's
# limits, on the layout that is closed at the 133 MHz grade
include = ["signoff/batken_tpr.limits.toml", "signoff/batken_tpr_layout.toml"]
design = "$design_file"

# Revision 2 by default; -D design_file=design.json runs the released RTL
[vars]
design_file = "design_r2.json"

# MODES
# The constraints take the core period from CORE_PERIOD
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
