# TYPICAL CORNER
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}

# DATABASE
read_db $::env(POWER_DB)

# A stage database has no netlist of its own, so the simulation gets one
# written here
if {[info exists ::env(POWER_NETLIST_OUT)]} {
  write_verilog $::env(POWER_NETLIST_OUT)
  exit
}

read_sdc $::env(FLOW_SDC)
if {$::env(POWER_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A placed or clock-tree database has no SPEF, so its wires are estimated
# from placement with the kit's layer resistance and capacitance
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(SETRC_FILE)
  estimate_parasitics -placement
}

# ACTIVITY
# read_vcd counts its window in the dump's own time steps, which the
# dump's header gives
set vcd $::env(POWER_VCD)
set dump [open $vcd]
set header [read $dump 4096]
close $dump
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
  error "power: no timescale in the header of $vcd"
}
set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin [expr {round($::env(POWER_START_NS) / $step_ns)}]
set end [expr {round($::env(POWER_END_NS) / $step_ns)}]

# The dump holds the nets of the design's top level only, so each pin
# takes the activity of its net
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $vcd

# REPORTS
report_activity_annotation > $::env(POWER_ANNOTATION)
report_power -digits 4 > $::env(POWER_REPORT)
