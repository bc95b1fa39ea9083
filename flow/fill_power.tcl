# TYPICAL CORNER
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# Transitions a second and duty of every pin and input port, named as
# INSTANCE.PIN. The timer takes densities in transitions a nanosecond.
set activity [open $::env(POWER_ACTIVITY)]
gets $activity
while {[gets $activity line] >= 0} {
  lassign [split $line \t] name density duty
  set rate($name) [list [expr {$density * 1e-9}] $duty]
}
close $activity

foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists rate($name)]} {
    set_power_activity -pins $pin -density [lindex $rate($name) 0] -duty [lindex $rate($name) 1]
  }
}
# Clock ports take their activity from the clocks
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[info exists rate($name)]} {
    set_power_activity -input_ports $port -density [lindex $rate($name) 0] -duty [lindex $rate($name) 1]
  }
}

# REPORTS
set folder $::env(POWER_DIR)
report_parasitic_annotation -report_unannotated > $folder/annotation.rpt
report_activity_annotation -report_unannotated > $folder/activity.rpt

# The driver of every net, for the power of the fill's capacitance net by net
set drivers [open $folder/drivers.tsv w]
puts $drivers "net\tdriver"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  puts $drivers "[string map {\\ {}} [$net getName]]\t[join $found { }]"
}
close $drivers

# Written last, so that only a finished session leaves it
report_power -digits 6 > $folder/power.rpt
