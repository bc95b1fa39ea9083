# Worst setup path to each endpoint, and from each startpoint, at the slow
# corner with sign-off's extraction, in the functional mode
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set report $::env(PATHS_REPORT)
file delete $report
foreach {direction pin} [split [string trim [read [open $::env(PATHS_LIST)]]]] {
  report_checks -path_delay max -$direction [get_pins $pin] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $report
}
