source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage_corners $::env(ECO_BASE_DB)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set spare_cells [spare_census]
set instance_count [llength [$block getInsts]]
set reports $::env(FLOW_BUILD)/eco
file mkdir $reports
source $::env(ECO_EDITS)

# BASE ROUTES
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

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

# Every net that gained or lost a pin is routed again
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [llength $eco_touched_nets] nets unrouted, [expr {[llength $eco_connections] / 3}] pins connected"

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/antenna.rpt

# CELLS
if {[spare_census] ne $spare_cells || [llength [$block getInsts]] != $instance_count} {
  error "eco: the cells changed"
}

# FINAL DATABASE
set final $::env(ECO_FINAL)
file mkdir $final
write_db $final/batken_tpr.odb
write_def $final/batken_tpr.def
write_verilog $final/batken_tpr.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/batken_tpr.spef
read_constraints
read_spef $final/batken_tpr.spef
report_stage $reports
report_spares $reports/summary.rpt
