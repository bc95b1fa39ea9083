# LIBRARIES AND LAYOUT
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which the
# constraints take from the built tree only when this flag is set
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Recovery, removal and clock gating checks, as in sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# DRIVERS WITHOUT PARASITICS
set folder $::env(TIMING_DIR)
file mkdir $folder
report_parasitic_annotation -report_unannotated > $folder/annotation.rpt

# EVERY ENDPOINT
# One path to each endpoint in every path group, sorted into the checks
# that the sign-off reports apart: asynchronous pins, output ports and
# the rest. An endpoint found in several groups keeps its worst slack.
foreach pin [all_registers -async_pins] {
  set asynchronous([get_full_name $pin]) 1
}
foreach port [all_outputs] {
  set output([get_full_name $port]) 1
}
set roles {setup output_setup recovery hold output_hold removal}
foreach role $roles {
  set found($role) {}
}
foreach {delay plain port reset} {max setup output_setup recovery min hold output_hold removal} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set role $plain
    if {[info exists output($endpoint)]} {
      set role $port
    } elseif {[info exists asynchronous($endpoint)]} {
      set role $reset
    }
    set slack [get_property $path slack]
    if {[dict exists $found($role) $endpoint] && [lindex [dict get $found($role) $endpoint] 0] <= $slack} {
      continue
    }
    dict set found($role) $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
}

set table [open $folder/endpoints.tsv w]
puts $table "role\tslack_ns\tendpoint\tstartpoint"
foreach role $roles {
  set summary($role) [list [dict size $found($role)] 0 - 0.0 - -]
  set sorted [lsort -real -stride 3 -index 1 [concat {*}[lmap {endpoint entry} $found($role) {
    list $endpoint [lindex $entry 0] [lindex $entry 1]
  }]]]
  set violating 0
  set total 0.0
  foreach {endpoint slack startpoint} $sorted {
    puts $table [format "%s\t%.6f\t%s\t%s" $role $slack $endpoint $startpoint]
    if {$slack < 0} {
      incr violating
      set total [expr {$total + $slack}]
    }
  }
  if {[llength $sorted]} {
    lassign $sorted endpoint slack startpoint
    set summary($role) [list [dict size $found($role)] $violating [format %.6f $slack] [format %.6f $total] \
      $endpoint $startpoint]
  }
}
close $table

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $folder/paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 >> $folder/paths.rpt

# RESULT
# Written last, so that its closing line tells a finished session
set result [open $folder/result.tsv w]
puts $result "spef\t$::env(TIMING_SPEF)"
puts $result "sdc\t$::env(TIMING_SDC)"
puts $result "core_period_ns\t$::env(CORE_PERIOD)"
puts $result "role\tendpoints\tviolating\tworst_ns\ttotal_negative_ns\tendpoint\tstartpoint"
foreach role $roles {
  puts $result [join [concat $role $summary($role)] \t]
}
puts $result "end"
close $result
