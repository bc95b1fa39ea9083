source [file dirname [info script]]/load.tcl

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::design
read_sdc $::env(FLOW_SDC)

# OUTLINE
source $::env(FLOORPLAN_FRAGMENT)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

# TRACKS
# The cells' grid is 0.48 um across and 0.42 um up on every signal layer,
# whatever direction the layer prefers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) \
    -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_bank_([0-9]+)\.} $name -> _ index]} {
    set role bank_$index
  } elseif {[regexp {(^|\.)u_table_(even|odd)\.} $name -> _ parity]} {
    set role table_$parity
  } elseif {[regexp {(^|\.)u_coef_table\.} $name]} {
    set role coef_table
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
  if {$role_master([lindex [split $role _] 0]) ne $master} {
    error "macro $name is a $master, not the $role_master([lindex [split $role _] 0]) of $role"
  }
  if {[lsearch $placed $role] >= 0} {
    error "two macros take the place of $role"
  }
  lassign $macro_site($role) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend placed $role
}
if {[llength $placed] != [array size macro_site]} {
  error "placed [llength $placed] of [array size macro_site] macros"
}

# KEEP-OUTS
# No rows within the halo, so no cell comes nearer a macro than that
cut_rows -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

# PINS
source $::env(PIN_FRAGMENT)

save_stage $::env(FLOW_BUILD)/floorplan/1_floorplan
