set "::so::activity(core_clk)" {2.30415e+08 0.5}
set "::so::activity(fm_tvalid)" {90714.5 0.999606}
set "::so::activity(u_lane_0.ray_count_q\[0\]\$_DFF_PP0_.CLK)" {2.30415e+08 0.5}
set "::so::activity(u_lane_0.ray_count_q\[0\]\$_DFF_PP0_.Q)" {1.1e+07 0.5}
set_power_activity -pins u_lane_0.ray_count_q[0]$_DFF_PP0_/D -density 0.011
set "::so::activity(u_lane_0.ray_count_q\[0\]\$_DFF_PP0_.D)" {1.1e+07 0.5}
