name,figure,value
batken_tpr,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr,bench_peak_cycles,1271
batken_tpr,bench_peak_end_ns,87212.3
batken_tpr,bench_peak_start_ns,76188.7
batken_tpr,cell_area_um2,624972
batken_tpr,core_area_um2,3.25125e+06
batken_tpr,die_area_um2,3.3748e+06
batken_tpr,excepted_endpoints,628
batken_tpr,exceptions,21
batken_tpr,hold_slack_ns,0.039522
batken_tpr,max_delays_ns,8.68
batken_tpr,period_ns,8.68
batken_tpr,power_mw,81.5507
batken_tpr,setup_slack_ns,1.641
batken_tpr,synth_cells,24575
batken_tpr,timed_endpoints,45517
batken_tpr,wire_length_um,2.2902e+06
batken_tpr_133,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr_133,bench_peak_cycles,1271
batken_tpr_133,bench_peak_end_ns,85781.2
batken_tpr_133,bench_peak_start_ns,76256.2
batken_tpr_133,cell_area_um2,624972
batken_tpr_133,core_area_um2,3.25125e+06
batken_tpr_133,die_area_um2,3.3748e+06
batken_tpr_133,excepted_endpoints,628
batken_tpr_133,exceptions,21
batken_tpr_133,hold_slack_ns,0.039522
batken_tpr_133,max_delays_ns,7.5
batken_tpr_133,period_ns,7.5
batken_tpr_133,power_mw,94.3274
batken_tpr_133,setup_slack_ns,0.460998
batken_tpr_133,synth_cells,24575
batken_tpr_133,timed_endpoints,45517
batken_tpr_133,wire_length_um,2.2902e+06
