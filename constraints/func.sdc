set constraints [file dirname [info script]]
source [file join $constraints period.sdc]
source [file join $constraints clocks.sdc]
source [file join $constraints margins.sdc]

# MODE
# Scan and test mode are held off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints boundary.sdc]
source [file join $constraints interfaces.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
