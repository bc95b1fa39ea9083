foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_RC_DEF)
read_spef $::env(FILL_RC_CHECK_SPEF)

sta::redirect_file_begin $::env(FILL_RC_UNANNOTATED)
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
