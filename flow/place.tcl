source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_BUILD)/pdn/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN STITCH
source [file dirname [info script]]/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY)

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/place
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_tns -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt

save_stage $reports/batken_tpr
write_verilog $reports/batken_tpr.v
