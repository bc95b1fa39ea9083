lassign $argv out_dir
set rtl_files [lrange $argv 1 end]

# LIBRARIES
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF)
read_lef $env(ADDITIONAL_LEFS)
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(NUM_CORES)

# REGISTERS
# Registers keep their names, polarity and copies so that sign-off can pair
# every flop of the netlist with one of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n hresetn trst_n}

# CLOCK GATING
# Inferred gates come out with SCE tied low; the scan step of the layout
# flow connects them to the test enable.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 64

# DESIGN
set design [expr {[info exists env(DESIGN)] ? $env(DESIGN) : "batken_tpr"}]
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/synthesis.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# RESULTS
write_netlist -flat -paths $out_dir/$design.v
write_hints $out_dir/hints
