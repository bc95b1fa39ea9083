name,figure,value
batken_tpr,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr,bench_peak_cycles,1271
batken_tpr,bench_peak_end_ns,87212.3
batken_tpr,bench_peak_start_ns,76188.7
batken_tpr,cell_area_um2,626474
batken_tpr,core_area_um2,3.25125e+06
batken_tpr,die_area_um2,3.3748e+06
batken_tpr,excepted_endpoints,628
batken_tpr,exceptions,21
batken_tpr,hold_slack_ns,0.047773
batken_tpr,max_delays_ns,8.68
batken_tpr,period_ns,8.68
batken_tpr,power_mw,81.2148
batken_tpr,setup_slack_ns,0.856818
batken_tpr,synth_cells,24572
batken_tpr,timed_endpoints,45517
batken_tpr,wire_length_um,2.27454e+06
