name,figure,value
batken_tpr,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr,bench_peak_cycles,1271
batken_tpr,bench_peak_end_ns,91213.8
batken_tpr,bench_peak_start_ns,80190.2
batken_tpr,cell_area_um2,644504
batken_tpr,core_area_um2,3.25125e+06
batken_tpr,die_area_um2,3.3748e+06
batken_tpr,excepted_endpoints,628
batken_tpr,exceptions,21
batken_tpr,hold_slack_ns,0.014796
batken_tpr,max_delays_ns,8.68
batken_tpr,period_ns,8.68
batken_tpr,power_mw,80.4101
batken_tpr,setup_slack_ns,1.39647
batken_tpr,synth_cells,25719
batken_tpr,timed_endpoints,46854
batken_tpr,wire_length_um,2.58483e+06
batken_tpr_133,bench_helical_rays_per_lane_cycle,0.9181
batken_tpr_133,bench_peak_cycles,1271
batken_tpr_133,bench_peak_end_ns,88541.2
batken_tpr_133,bench_peak_start_ns,79016.2
batken_tpr_133,cell_area_um2,644504
batken_tpr_133,core_area_um2,3.25125e+06
batken_tpr_133,die_area_um2,3.3748e+06
batken_tpr_133,excepted_endpoints,628
batken_tpr_133,exceptions,21
batken_tpr_133,hold_slack_ns,0.014796
batken_tpr_133,max_delays_ns,7.5
batken_tpr_133,period_ns,7.5
batken_tpr_133,power_mw,92.9835
batken_tpr_133,setup_slack_ns,0.216468
batken_tpr_133,synth_cells,25719
batken_tpr_133,timed_endpoints,46854
batken_tpr_133,wire_length_um,2.58483e+06
batken_tpr_1l,bench_helical_rays_per_lane_cycle,0.9925
batken_tpr_1l,bench_peak_cycles,1271
batken_tpr_1l,bench_peak_end_ns,87976.1
batken_tpr_1l,bench_peak_odd_row_share,1
batken_tpr_1l,bench_peak_start_ns,76952.5
batken_tpr_1l,cell_area_um2,388819
batken_tpr_1l,core_area_um2,2.59318e+06
batken_tpr_1l,die_area_um2,2.70281e+06
batken_tpr_1l,excepted_endpoints,604
batken_tpr_1l,exceptions,21
batken_tpr_1l,hold_slack_ns,0.065051
batken_tpr_1l,max_delays_ns,8.68
batken_tpr_1l,period_ns,8.68
batken_tpr_1l,power_mw,57.3066
batken_tpr_1l,setup_slack_ns,0.579983
batken_tpr_1l,synth_cells,14352
batken_tpr_1l,timed_endpoints,30247
batken_tpr_1l,wire_length_um,1.51995e+06
