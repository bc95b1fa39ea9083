name,figure,value
batken_tpr,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr,cell_area_um2,637802
batken_tpr,core_area_um2,3.25125e+06
batken_tpr,die_area_um2,3.3748e+06
batken_tpr,excepted_endpoints,628
batken_tpr,exceptions,21
batken_tpr,hold_slack_ns,0.067622
batken_tpr,max_delays_ns,8.68
batken_tpr,period_ns,8.68
batken_tpr,power_mw,19.3132
batken_tpr,setup_slack_ns,1.30314
batken_tpr,synth_cells,29465
batken_tpr,timed_endpoints,43763
batken_tpr,wire_length_um,2.38835e+06
