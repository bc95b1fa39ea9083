{
 "figures": {
  "setup_slack_func_slow_1p08V_125C_ns": 1.645998,
  "hold_slack_func_slow_1p08V_125C_ns": 0.120188
 },
 "checks": {
  "slack": {
   "items": [
    {
     "name": "setup/func/slow_1p08V_125C",
     "status": "pass",
     "text": "1.6460 ns (at least 0), bp_tready to u_lane_0.u_result_fifo.head_data[13]$_DFFE_PP_/D"
    },
    {
     "name": "output_setup/func/slow_1p08V_125C",
     "status": "pass",
     "text": "2.2159 ns (at least 0), u_stream_in.fm_tready$_DFF_PP0_/Q to fm_tready"
    },
    {
     "name": "recovery/func/slow_1p08V_125C",
     "status": "pass",
     "text": "3.2247 ns (at least 0), u_core_reset_sync.release_q$_DFF_PN0_/Q to u_tile_writer.beat_count_q[1]$_DFFE_PP0P_/RESET_B"
    },
    {
     "name": "hold/func/slow_1p08V_125C",
     "status": "pass",
     "text": "0.12019 ns (at least 0), u_lane_0.u_interp.view1_row0_1[15]$_DFF_P_/Q to u_crossbar.samples[46]$_DFFE_PP_/SCD"
    },
    {
     "name": "output_hold/func/slow_1p08V_125C",
     "status": "pass",
     "text": "0.39577 ns (at least 0), u_output_packer.bp_tdata[25]$_DFFE_PP_/Q to bp_tdata[25]"
    }
   ]
  }
 }
}
