source [file dirname [info script]]/load.tcl
set views $::env(FLOW_BUILD)/views
set database $::env(FLOW_BUILD)/final/$::design.odb
set parasitics $::env(FLOW_BUILD)/final/$::design.spef
# The hand-off writes its timing models from sign-off's extraction of the
# corner, and names each grade's views after it
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
  set parasitics $::env(VIEW_SPEF)
}
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $::design}]
# The abstract of another routed database, to compare with this one's
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
file mkdir $views

# ONE CORNER OR MODE A SESSION
# With several corners loaded, a view would take the slow corner's clock
# to output, which hides hold misses at the level above. Constraints of
# one mode would leave case analysis behind in the next.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
# The filled layout's parasitics count the fill's capacitance to ground, the
# most it can add, which is pessimistic for setup and optimistic for hold.
# With VIEW_SPEF_MIN, hold takes the unfilled layout's instead, so that
# each arc is bounded from its own side.
if {[info exists ::env(VIEW_SPEF_MIN)]} {
  read_spef -max $parasitics
  read_spef -min $::env(VIEW_SPEF_MIN)
} elseif {![info exists ::env(VIEW_LEF)]} {
  read_spef $parasitics
}
set ::clock_tree_built 1

if {[info exists ::env(VIEW_LEF)]} {
  # ABSTRACT ALONE
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
} elseif {[info exists ::env(VIEW_MODE)]} {
  # CONSTRAINTS BY MODE
  read_sdc constraints/$::env(VIEW_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/${name}_$::env(VIEW_MODE).sdc
} else {
  # TIMING MODEL
  # The port drivers stay out of the model: the level above gives its own,
  # and the model would count them in every arc. They are kept aside for the
  # clock report below.
  rename set_driving_cell set_driving_cell_of_ports
  set ::port_drivers {}
  proc set_driving_cell {args} {
    lappend ::port_drivers $args
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set model $views/${name}_$corner
  write_timing_model -library_name ${name}_$corner $model.unmargined.lib

  # MARGINS
  # The model writer puts the derates into the setup and hold arcs only, and
  # clock uncertainty into none. Both are added from this session's own
  # constraints, so that no arc reads better than sign-off.
  write_sdc $model.margins.sdc
  puts [exec python3 flow/model_margins.py --sdc $model.margins.sdc --liberty $model.unmargined.lib \
    --output $model.lib]
  file delete $model.margins.sdc $model.unmargined.lib

  # CLOCK PORT DRIVERS
  # The view check times the ports with sign-off's drivers. The worst path
  # of each clock shows the delay and slew that its driver gives the clock
  # port on the extracted net, as this timer splits them from the model's
  # arcs. Each clock pin drives only its root buffer on a short net, so the
  # lumped pin capacitance of the model is the load that the driver sees.
  foreach driver $::port_drivers {
    set_driving_cell_of_ports {*}$driver
  }
  file delete $model.clocks.rpt
  foreach clock [all_clocks] {
    report_checks -path_delay max -from $clock -to $clock -format full_clock_expanded -fields slew \
      -digits 6 >> $model.clocks.rpt
  }

  # ABSTRACT
  if {$corner eq "slow" && ![info exists ::env(VIEW_DIR)]} {
    write_abstract_lef -bloat_occupied_layers $views/$::design.lef
  }
}
