include = "signoff/batken_tpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/batken_tpr.v"
def = "build/flow/final/batken_tpr.def"
gds = "build/flow/final/batken_tpr.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "the bridge payload and response are held while the synchronized request or acknowledge that enables their capture is high, and the fail bits are read only once the synchronized done is set"
