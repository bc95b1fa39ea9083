# CORE PERIOD
# One set of constraints serves both grades of the block. The core period,
# and the crossing and reset bounds derived from it, come from CORE_PERIOD:
# 8.68 ns in the specification's grade and 7.5 ns in the 133 MHz grade.
# Sign-off passes it as a variable of each mode, the layout flow and the
# hand-off views from the environment.
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  error "constraints: CORE_PERIOD is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "constraints: CORE_PERIOD '$core_period' is not a period in ns"
}
