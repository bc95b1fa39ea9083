source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_reports.tcl
set ::clock_tree_built 1
load_stage_corners $::env(ECO_FINAL)/$::env(DESIGN).odb
set block [ord::get_db_block]
set reports $::env(ECO_DIR)
source $::env(ECO_EDITS)

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FINAL)/$::env(DESIGN).spef
read_spef $::env(ECO_FINAL)/$::env(DESIGN).spef

# AFTER THE PATCH
set eco_ports [patch_ports $block $eco_connections]
set eco_sink_pins [branch_sink_pins $block $eco_clock_branches]
report_ports "patched, extracted"
start_sink_table $reports/clock_sinks_patched.tsv
report_sinks patched $reports/clock_sinks_patched.tsv
report_stage $reports
