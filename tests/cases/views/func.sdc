current_design batken_tpr
create_clock -name core_clk -period 8.6800 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2600 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
create_clock -name hclk -period 20.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.6000 hclk
set_clock_uncertainty -hold 0.0500 hclk
create_clock -name tck -period 50.0000 [get_ports {tck}]
set_clock_uncertainty -setup 0.6000 tck
set_clock_uncertainty -hold 0.0500 tck
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {fm_tdata[0]}]
set_input_delay 5.6000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {fm_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {bp_tdata[0]}]
set_output_delay 3.9000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {bp_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {tck}] -min -add_delay [get_ports {tdi}]
set_input_delay 25.0000 -clock [get_clocks {tck}] -max -add_delay [get_ports {tdi}]
set_case_analysis 0 [get_ports {test_mode}]
set_load -pin_load 0.0100 [get_ports {bp_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fm_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tdi}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tck}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
