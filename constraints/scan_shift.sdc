# CLOCKS
# The tester shifts every chain at 20 MHz from the clock pins
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

set constraints [file dirname [info script]]
# for the crossing bounds
source [file join $constraints period.sdc]
source [file join $constraints margins.sdc]

# MODE
# Test mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints boundary.sdc]
source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# The tester drives and samples every pin at the shift rate, so each port
# gets half the shift period.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n fm_tdata[*] fm_tvalid fm_tlast fm_tuser bp_tready}]
set core_outputs [get_ports {fm_tready bp_tdata[*] bp_tvalid bp_tlast bp_tuser}]
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 25.0 [concat $core_inputs $core_scan]
set_input_delay {*}$core_outside -min 0.0 [concat $core_inputs $core_scan]
set_output_delay {*}$core_outside -max 25.0 [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [concat $core_outputs $core_scan_out]

# FABRIC CLOCK PORTS
set fabric_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] scan_in[6]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[6]}]
set_input_delay {*}$fabric_outside -max 25.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 25.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# TEST CLOCK PORTS
set tap_outside [at_mean_arrival tck]
set tap_inputs [get_ports {trst_n tms tdi scan_in[7]}]
set tap_outputs [get_ports {tdo scan_out[7]}]
set_input_delay {*}$tap_outside -max 25.0 $tap_inputs
set_input_delay {*}$tap_outside -min 0.0 $tap_inputs
set_output_delay {*}$tap_outside -max 25.0 $tap_outputs
set_output_delay {*}$tap_outside -min 0.0 $tap_outputs

# SCAN ENABLE
# scan_en reaches the scan multiplexers of all three domains
foreach clock {core_clk hclk tck} {
    set_input_delay {*}[at_mean_arrival $clock] -max 25.0 -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}

source [file join $constraints crossings.sdc]
