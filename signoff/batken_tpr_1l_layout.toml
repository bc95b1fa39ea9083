# THE DERIVATIVE'S LAYOUT
# Its own outline, supply taps and macros; scan, crossings and the ports
# beyond the specification's as in the two-lane block, whose instance names
# it keeps.

# The routed database of the whole flow and its filled GDS. layout_def may
# name a copy of the DEF with the fill in the database (make LEVEL=1l
# fill-probe).
[vars]
layout_def = "build/flow_1l/final/batken_tpr_1l.def"
layout_gds = "build/flow_1l/fill/batken_tpr_1l.gds"

[files]
synth = "build/flow_1l/synth/batken_tpr_1l.v"
def = "$layout_def"
gds = "$layout_gds"

# SUPPLY TAPS
# Five TopMetal2 taps a rail, at sixths of the 2,325 um width on the north
# (y = 1,157.5) and south (y = 5) edges, each at the middle of its tap
[power]
sources.VDD = [["TopMetal2", 387.5, 1157.5], ["TopMetal2", 1162.5, 1157.5], ["TopMetal2", 1937.5, 1157.5],
  ["TopMetal2", 775.0, 5.0], ["TopMetal2", 1550.0, 5.0]]
sources.VSS = [["TopMetal2", 775.0, 1157.5], ["TopMetal2", 1550.0, 1157.5],
  ["TopMetal2", 387.5, 5.0], ["TopMetal2", 1162.5, 5.0], ["TopMetal2", 1937.5, 5.0]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement, where inferred clock gates also get the test enable; both test inputs are held low so that the netlists are compared in functional operation"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "the core and test resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "trst_n"]
modes = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req", "u_bridge_core.bridge_ack", "u_core_reset_sync.release_q", "u_tap.mbist_start", "u_mbist.done", "u_mbist.refused", "u_mbist.active"]
reason = "bridge request and acknowledge, the released core reset and the BIST start and status are levels, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata", "u_bridge_core.bridge_rdata", "u_bridge_core.bridge_err", "u_mbist.fail"]
reason = "the bridge payload and response are held while the synchronized request or acknowledge that enables their capture is high, and the fail bits are read only while the synchronized done is set and change only when a run is accepted, which clears done, so a core reset keeps them"

# PORTS BEYOND THE SPECIFICATION'S
# hresetn is released synchronously to hclk, so it has the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock, reset and test-control pins are driven as every other port
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports in shift get half the shift period, as the test ports
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells an active transfer from IDLE and BUSY by HTRANS[1] alone; NONSEQ and SEQ are served alike"

# DROP-IN
# The grid's top metals differ from the start's (the TopMetal2 pairs stand
# 5 um apart, flow/settings.mk), so of them only TopVia1 is held.
# The start is release 3.0's DEF, which make LEVEL=1l base rebuilds from
# its commit and make LEVEL=1l layout-start checks by its hash.
[frozen]
start = "build/base/src/build/flow_1l/final/batken_tpr_1l.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1"]
reason = "the layout is a new one of the whole flow that drops into the released place: the ports, pin shapes (the supply taps among them), pin order, outline and the TopVia1 cuts stay as in release 3.0, while the cells and Metal1 to Metal5 are free. TopMetal1, TopMetal2 and TopVia2 are not held: each pair of TopMetal2 straps now stands 5 um apart, as the kit's rule TM2.bR asks beside lines wider than 5 um, where release 3.0's stood 4 um apart, and the pairs keep 4 um from the core's edges at a slightly smaller pitch, so the straps lie up to 1 um from release 3.0's and the TopVia2 arrays and their TopMetal1 enclosures moved with them"
