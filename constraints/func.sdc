# CLOCKS
create_clock -name core_clk -period 8.68 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]

set constraints [file dirname [info script]]
source [file join $constraints margins.sdc]

# MODE
# Scan and test mode are held off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints boundary.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]
