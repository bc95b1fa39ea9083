source [file dirname [info script]]/load.tcl
load_stage $::env(FLOW_BUILD)/pdn/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# READ REGISTERS
# Macro read data arrives late in the cycle, so each flop that takes it is
# moved beside its data pin, just outside the halo, in three staggered rows.
# Buffers that timing-driven placement left on the way move with it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc read_path {net} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "D" && ![$inst isBlock]} {
      lappend cells $inst
    } elseif {[string match sg13g2_buf_* $master] && [$load isInputSignal]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend cells $inst {*}[read_path $output]
      }
    }
  }
  return $cells
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pins_low [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
    set offset [expr {$halo + ($index % 3 + 1) * $row_height}]
    set y [expr {$pins_low ? [$box yMin] - $offset : [$box yMax] + $offset - $row_height}]
    foreach cell [read_path $net] {
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
      incr moved
    }
    incr index
  }
}
puts "place: $moved read registers and buffers moved to their macro pins"

# SCAN STITCH
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin. The
# buffers leave out inputs under case analysis (scan_en and test_mode in
# this mode), which get theirs one by one.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [lsearch $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  # At the pin, moved into the core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $row_height)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name input_case -net_name input_case
  puts "place: buffer on input [$bterm getName]"
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# SPARE CELLS
# After the stitch, so that no spare flop joins a chain, and after repair,
# which would otherwise give every spare input a tie cell of its own
source [file dirname [info script]]/spares.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# PLACED TIMING
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/place
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_tns -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
report_spares $reports/summary.rpt

save_stage $reports/$::design
write_verilog $reports/$::design.v

# CONSTRAINED
# Stitching adds paths, so the placed netlist is checked for endpoints and
# clocks that the constraints leave out. Spare flops have their clock pins
# tied, so registers without a clock are sought apart, the spares left out.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
  error "place: the constraints leave part of the placed design untimed"
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && ![string match spare_* [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "place: [llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
