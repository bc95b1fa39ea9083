name,figure,value
batken_tpr,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr,bench_peak_cycles,1271
batken_tpr,bench_peak_end_ns,87212.3
batken_tpr,bench_peak_start_ns,76188.7
batken_tpr,cell_area_um2,645848
batken_tpr,core_area_um2,3.25125e+06
batken_tpr,die_area_um2,3.3748e+06
batken_tpr,excepted_endpoints,632
batken_tpr,exceptions,21
batken_tpr,hold_slack_ns,0.045718
batken_tpr,max_delays_ns,8.68
batken_tpr,period_ns,8.68
batken_tpr,power_mw,80.4335
batken_tpr,setup_slack_ns,1.36502
batken_tpr,synth_cells,25696
batken_tpr,timed_endpoints,46862
batken_tpr,wire_length_um,2.41569e+06
batken_tpr_133,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr_133,bench_peak_cycles,1271
batken_tpr_133,bench_peak_end_ns,85781.2
batken_tpr_133,bench_peak_start_ns,76256.2
batken_tpr_133,cell_area_um2,645848
batken_tpr_133,core_area_um2,3.25125e+06
batken_tpr_133,die_area_um2,3.3748e+06
batken_tpr_133,excepted_endpoints,632
batken_tpr_133,exceptions,21
batken_tpr_133,hold_slack_ns,0.045718
batken_tpr_133,max_delays_ns,7.5
batken_tpr_133,period_ns,7.5
batken_tpr_133,power_mw,93.0101
batken_tpr_133,setup_slack_ns,0.185019
batken_tpr_133,synth_cells,25696
batken_tpr_133,timed_endpoints,46862
batken_tpr_133,wire_length_um,2.41569e+06
batken_tpr_1l,bench_helical_rays_per_lane_cycle,0.9925
batken_tpr_1l,bench_peak_cycles,1271
batken_tpr_1l,bench_peak_end_ns,84495.5
batken_tpr_1l,bench_peak_odd_row_share,1
batken_tpr_1l,bench_peak_start_ns,73471.9
batken_tpr_1l,cell_area_um2,394175
batken_tpr_1l,core_area_um2,2.59318e+06
batken_tpr_1l,die_area_um2,2.70281e+06
batken_tpr_1l,excepted_endpoints,604
batken_tpr_1l,exceptions,21
batken_tpr_1l,hold_slack_ns,0.027066
batken_tpr_1l,max_delays_ns,8.68
batken_tpr_1l,period_ns,8.68
batken_tpr_1l,power_mw,58.6874
batken_tpr_1l,setup_slack_ns,1.0734
batken_tpr_1l,synth_cells,14341
batken_tpr_1l,timed_endpoints,30225
batken_tpr_1l,wire_length_um,1.47726e+06
