# FABRIC TO CORE
# The bridge request is a level that the core takes through a two-flop
# synchronizer; one core period keeps its skew to the payload small.
set bridge_request [get_cells u_ahb_slave.bridge_req*]
set request_sync [get_cells u_bridge_core.u_req_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from $bridge_request -to $request_sync
set_false_path -hold -from $bridge_request -to $request_sync

# Address, write flag and write data are loaded before the request rises
# and held until it falls, and the core samples them two synchronizer
# cycles after it sees the request, so one core period bounds them.
set bridge_payload [get_cells {u_ahb_slave.bridge_addr* u_ahb_slave.bridge_write* u_ahb_slave.bridge_wdata*}]
set core_command [get_cells {u_bridge_core.cmd_addr* u_bridge_core.cmd_write* u_bridge_core.cmd_wdata*}]
set_max_delay $core_period -ignore_clock_latency -from $bridge_payload -to $core_command
set_false_path -hold -from $bridge_payload -to $core_command

# CORE TO FABRIC
# The acknowledge is a level that the fabric side synchronizes
set bridge_ack [get_cells u_bridge_core.bridge_ack*]
set ack_sync [get_cells u_ahb_slave.u_ack_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from $bridge_ack -to $ack_sync
set_false_path -hold -from $bridge_ack -to $ack_sync

# Read data and error are held from before the acknowledge rises until the
# next request, and are read only once the synchronized acknowledge is 1
set bridge_response [get_cells {u_bridge_core.bridge_rdata* u_bridge_core.bridge_err*}]
set_max_delay $core_period -ignore_clock_latency -from $bridge_response -to [get_clocks hclk]
set_false_path -hold -from $bridge_response -to [get_clocks hclk]

# TEST CLOCK TO CORE
# The BIST start is a level from a TAP data register, synchronized in the core
set bist_start [get_cells u_tap.mbist_start*]
set start_sync [get_cells u_mbist.u_start_sync.meta*]
set_max_delay $core_period -ignore_clock_latency -from $bist_start -to $start_sync
set_false_path -hold -from $bist_start -to $start_sync

# CORE TO TEST CLOCK
# Done, refused and running are levels that the TAP synchronizes
set bist_status [get_cells {u_mbist.done* u_mbist.refused* u_mbist.active*}]
set status_sync [get_cells {u_tap.u_done_sync.meta* u_tap.u_refused_sync.meta* u_tap.u_active_sync.meta*}]
set_max_delay $core_period -ignore_clock_latency -from $bist_status -to $status_sync
set_false_path -hold -from $bist_status -to $status_sync

# The TAP captures the fail bits only while its synchronized done reads 1.
# They change only when the core accepts a start, which clears done at the
# same edge, and the TAP's own Update-DR that gives that start is followed
# by an IR scan before MBIST_STATUS can be captured again, far longer than
# the start and done take to cross. A core reset clears done and keeps them.
set bist_fail [get_cells u_mbist.fail*]
set_max_delay $core_period -ignore_clock_latency -from $bist_fail -to [get_clocks tck]
set_false_path -hold -from $bist_fail -to [get_clocks tck]
