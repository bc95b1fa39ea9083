// An RTL gate whose scan enable also follows test_mode, an inferred gate whose
// scan enable is tied low, and one that clocks nothing
module batken_tpr (core_clk, test_mode, scan_en, d, q);
  input core_clk;
  input test_mode;
  input scan_en;
  input d;
  output [1:0] q;
  wire test_enable;
  wire lane_clock;
  wire inferred_clock;
  wire spare_clock;
  wire low;
  sg13g2_or2_1 u_test_enable (.A(test_mode), .B(scan_en), .X(test_enable));
  sg13g2_slgcp_1 \u_lane_0.u_clock_gate.u_cell  (.CLK(core_clk), .GATE(d), .SCE(test_enable), .GCLK(lane_clock));
  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_slgcp_1 \clockgate$_1  (.CLK(lane_clock), .GATE(d), .SCE(low), .GCLK(inferred_clock));
  sg13g2_slgcp_1 \clockgate$_2  (.CLK(core_clk), .GATE(d), .SCE(scan_en), .GCLK(spare_clock));
  sg13g2_dfrbpq_1 \q[0]$_DFF_P_  (.CLK(lane_clock), .D(d), .RESET_B(test_enable), .Q(q[0]));
  sg13g2_dfrbpq_1 \q[1]$_DFFE_PP_  (.CLK(inferred_clock), .D(d), .RESET_B(test_enable), .Q(q[1]));
endmodule
