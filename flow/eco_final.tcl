read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL)/$::env(DESIGN).def
set reports $::env(ECO_DIR)

# CHECKS
# The whole layout against the rules, as the router checks it, and the
# antenna ratios of every net
drt::check_drc -output_file $reports/final_drc.rpt
set in [open $reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $in]]
close $in
puts "eco: $violations violations in the patched layout"
check_antennas -report_file $reports/antenna.rpt

# FINAL DATABASE
write_db $::env(ECO_FINAL)/$::env(DESIGN).odb
write_verilog $::env(ECO_FINAL)/$::env(DESIGN).v
