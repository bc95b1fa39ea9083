source [file dirname [info script]]/load.tcl
read_libraries
read_db $::env(FLOW_BUILD)/floorplan/1_floorplan.odb

# SCAN FLOPS
# Each flop is rebuilt on its scan twin with the same name and nets, since
# the kit's scan flops have more pins than the plain ones.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
array set scan_master {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# CLOCK GATES
# Gates that synthesis inferred come with SCE tied low. They take the scan
# enable, so they are open in shift and keep their registers' enables in
# capture and in test mode, where the core must work as in functional
# operation. The RTL's gates take scan_en from the RTL.
proc driver_cell {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set inferred {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_CLOCK_GATE)} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [string match *tie* [driver_cell $net]]} {
    lappend inferred $inst
  }
}
foreach inst $inferred {
  set sce [$inst findITerm SCE]
  $sce disconnect
  $sce connect $scan_enable
}
puts "scan: [llength $inferred] inferred clock gates on [$scan_enable getName]"

save_stage $::env(FLOW_BUILD)/floorplan/2_scan
