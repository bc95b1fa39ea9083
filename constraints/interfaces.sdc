source /opt/signoff/sdc.tcl

# FRAME-MEMORY STREAM
set core_outside [at_mean_arrival core_clk]
set fm_inputs [get_ports {fm_tdata[*] fm_tvalid fm_tlast fm_tuser}]
set_input_delay {*}$core_outside -max 5.6 $fm_inputs
set_input_delay {*}$core_outside -min 0.0 $fm_inputs
set_output_delay {*}$core_outside -max 5.6 [get_ports fm_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fm_tready]

# BACKPROJECTOR STREAM
set bp_outputs [get_ports {bp_tdata[*] bp_tvalid bp_tlast bp_tuser}]
set_input_delay {*}$core_outside -max 3.9 [get_ports bp_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports bp_tready]
set_output_delay {*}$core_outside -max 3.9 $bp_outputs
set_output_delay {*}$core_outside -min 0.0 $bp_outputs

# AHB-LITE
# hresetn is released synchronously to hclk by the fabric, so it is timed
# as an AHB input and its recovery and removal are checked
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# TEST ACCESS PORT
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 25.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# SCAN PORTS
# Chains 0 to 5 hold core flops, chain 6 fabric flops and chain 7 test
# clock flops. The tester reads the chains only in shift, so in the
# functional modes each scan port gets half a cycle of its chain's clock.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$tap_outside -max 25.0 [get_ports {scan_in[7]}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$tap_outside -max 25.0 [get_ports {scan_out[7]}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {scan_out[7]}]
