source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_BUILD)/floorplan/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TAPS
# Five TopMetal2 taps a rail at the die edge, fed from the chip grid. Each
# sits over the TopMetal1 pair at its position, and the grid joins the two.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set taps {}

proc add_supply_tap {net_name x edge} {
  upvar block block dbu dbu height height tap_layer tap_layer taps taps
  set half [expr {$::env(SUPPLY_TAP_WIDTH) / 2.0}]
  set depth $::env(SUPPLY_TAP_DEPTH)
  if {$edge eq "north"} {
    set box [list [expr {$x - $half}] [expr {$height - $depth}] [expr {$x + $half}] $height]
  } else {
    set box [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth]
  }
  set box [lmap value $box {expr {round($value * $dbu)}}]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $tap_layer {*}$box STRIPE
  lappend taps $net_name $box
}

foreach {net fractions edge} {
  VDD {1 3 5} north
  VDD {2 4} south
  VSS {2 4} north
  VSS {1 3 5} south
} {
  foreach sixth $fractions {
    add_supply_tap $net [expr {$width * $sixth / 6.0}] $edge
  }
}

# CORE GRID
set tm1_pitch [expr {$width / 6.0 / $::env(PDN_TM1_PAIRS_PER_SIXTH)}]
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_offset $::env(PDN_TM1_TAP_OFFSET)
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set first_offset [expr {fmod($tm1_pitch - $tm1_offset - $core_x + $tm1_pitch, $tm1_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width \
  -spacing [expr {2 * $tm1_offset - $tm1_width}] -pitch $tm1_pitch \
  -offset $first_offset -starts_with POWER -extend_to_boundary
# TopMetal2 straps come in VSS/VDD pairs, the first and last pair at the
# core's edges, so that each rail has a strap beside every tap. Otherwise the
# band between a tap and its rail's first strap spreads its current sideways
# through the Metal1 rails.
set tm2_width $::env(PDN_TM2_WIDTH)
set tm2_gap $::env(PDN_TM2_GAP)
set tm2_edge $::env(PDN_TM2_EDGE)
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set tm2_pitch [expr {($core_height - 2 * $tm2_edge - 2 * $tm2_width - $tm2_gap) / ($::env(PDN_TM2_PAIRS) - 1)}]
set tm2_pitch [expr {round($tm2_pitch * 100) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_gap \
  -pitch $tm2_pitch -offset $tm2_edge -starts_with GROUND
# The rail stacks keep their width under the wider TopMetal1 straps, so that
# the Metal2 to Metal5 pads leave the routing tracks as before
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_STACK_CUTS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAMs take VDD!, VDDARRAY! and VSS! upright on Metal4. Metal5 straps
# cross them and rise to the TopMetal1 straps.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset [expr {$::env(PDN_MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TAP VIAS
define_pdn_grid -name taps -existing
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}

pdngen

# BLOCK PINS
# Stripes taken to the die edge come out of the grid as pins: the taps
# replace them.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach {net_name box} $taps {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tap_layer {*}$box
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(FLOW_BUILD)/pdn/3_pdn
