source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_reports.tcl
set ::clock_tree_built 1
load_stage_corners $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set reports $::env(ECO_DIR)
file mkdir $reports
source $::env(ECO_EDITS)
set spare_cells [spare_census]
set instance_count [llength [$block getInsts]]

# PORTS AND CLOCK SINKS
set eco_ports [patch_ports $block $eco_connections]
set eco_sink_pins [branch_sink_pins $block $eco_clock_branches]
file delete $reports/ports.rpt
start_sink_table $reports/clock_sinks_base.tsv

# BEFORE THE PATCH
read_spef $::env(ECO_BASE_SPEF)
report_ports "base, extracted"
report_sinks base $reports/clock_sinks_base.tsv
estimate_parasitics -placement
report_ports "base, placement estimate"

# NETLIST EDIT
# Spare pins leave their tie nets for the patch's nets. No cell is added,
# removed, moved or resized.
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach {instance pin net} $eco_connections {
  set inst [$block findInst $instance]
  set target [$block findNet $net]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "eco: $instance or $net is not in the base database"
  }
  # Spares and their tie nets are held untouchable in the base
  set held {}
  foreach object [list $inst $target [[$inst findITerm $pin] getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# AFTER THE PATCH, BEFORE ROUTING
estimate_parasitics -placement
report_ports "patched, placement estimate"

# UNROUTED NETS
# Every net that gained or lost a pin loses its wires, but a clock net that
# gains a spare flop keeps them and gets only the new branch
set clock_nets {}
foreach {spare net sink} $eco_clock_branches {
  lappend clock_nets $net
}
set route_nets {}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  if {$name in $clock_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend route_nets $name
}
puts "eco: [llength $route_nets] nets unrouted, [llength $clock_nets] clock nets kept, [expr {[llength $eco_connections] / 3}] pins connected"

if {[spare_census] ne $spare_cells || [llength [$block getInsts]] != $instance_count} {
  error "eco: the cells changed"
}
set out [open $reports/route_nets.txt w]
puts $out [join $route_nets \n]
close $out
write_def $reports/patched.def
