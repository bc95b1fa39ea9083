source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage_corners $::env(FLOW_BUILD)/cts/$::design.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set spare_cells [spare_census]
set reports $::env(FLOW_BUILD)/route
file mkdir $reports

# CLOCK TRUNK
# The trunk nets carry the double width and spacing rule from the tree
# stage, and keep to Metal4 and Metal5.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  error "route: no clock trunk net has its routing rule"
}
if {[llength [info commands trunk_layers]]} {
  trunk_layers $trunk_nets Metal4 Metal5
}
puts "route: clock trunk nets $trunk_nets"

# GLOBAL ROUTE
# Pin access crowds Metal2 most, so it keeps the largest reserve
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set_macro_hold_margin
set_port_hold_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/antenna_global.rpt

# FILL
# Plain fill only: the kit's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/antenna.rpt

# HOLD ON EXTRACTED WIRES
# The sign-off's extraction reads hold at the fast corner up to 0.05 ns
# worse than the estimates above, on scan hops behind the balanced trees, so
# hold is repaired once more on extracted wires with a wider margin.
if {[llength [info commands routed_hold_repair]]} {
  routed_hold_repair $::env(ROUTED_HOLD_SLACK_MARGIN)
  check_antennas -report_file $reports/antenna.rpt
} else {
  puts "route: no hold repair on extracted wires in this tool"
}

# SPARE FIELD
# Every spare must come through repair, antenna diodes and fill with its own cell
if {[spare_census] ne $spare_cells} {
  error "route: the spare field changed from {$spare_cells} to {[spare_census]}"
}

# ROUTED DATABASE
# Written before extraction, which drops the router's patches
set final $reports
write_db $final/$::design.odb
write_def $final/$::design.def
write_verilog $final/$::design.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::design.spef
read_constraints
read_spef $final/$::design.spef
report_stage $reports
report_spares $reports/summary.rpt
