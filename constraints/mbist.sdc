# The BIST controller runs on the core clock at its functional rate and
# the other clocks keep their functional rates, so the memory test is
# timed with the functional constraints.
source [file join [file dirname [info script]] func.sdc]
