# The level that the flow builds
set ::design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "batken_tpr"}]

proc read_libraries {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {path} {
  read_libraries
  read_db $path
  read_sdc $::env(FLOW_SDC)
  source $::env(SETRC_FILE)
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.odb
  write_def $path.def
}

# Slow and fast corners, for the stages from the clock tree on
proc load_stage_corners {path} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $path

  # Scan shift is a mode of its own, with a scene at each corner, so that
  # hold repair also sees the shift paths that the functional mode holds off
  set_mode func
  foreach mode $::env(SHIFT_MODES) {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  read_constraints
  source $::env(SETRC_FILE)
  if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
  }
}

proc read_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  foreach mode $::env(SHIFT_MODES) {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  if {[info exists ::clock_tree_built]} {
    foreach mode [concat func $::env(SHIFT_MODES)] {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Hold at the SRAM inputs is repaired with more in hand than elsewhere,
# because the macros' hold windows are long and move most with extraction.
# A larger hold uncertainty on their clock pins does that, until the
# constraints are read again.
proc set_macro_hold_margin {} {
  set pins {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach mode [concat func $::env(SHIFT_MODES)] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $::env(MACRO_HOLD_EXTRA)}] $pins
  }
  set_mode func
  return $pins
}

# The input ports' hold budgets count from the registers' mean clock
# arrival, which the tree and extraction move. A register that takes a port
# directly is repaired with more hold in hand, by a larger hold uncertainty
# on its clock pin until the constraints are read again.
proc port_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![$inst isBlock]} {
      lappend registers $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[port_registers $output]
      }
    }
  }
  return $registers
}

proc set_port_hold_margin {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set matched 0
    foreach pattern $::env(PORT_HOLD_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach inst [port_registers $net] {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    }
  }
  foreach mode [concat func $::env(SHIFT_MODES)] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $::env(PORT_HOLD_EXTRA)}] $pins
  }
  set_mode func
  puts "hold: [llength $pins] registers behind input ports repaired with $::env(PORT_HOLD_EXTRA) ns more"
  return $pins
}

proc report_stage {folder} {
  file mkdir $folder
  set scenes {slow fast}
  foreach mode $::env(SHIFT_MODES) {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $folder/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 \
      -format full_clock_expanded -digits 3 > $folder/hold_$scene.rpt
    report_checks -scenes $scene -path_delay max -format slack_only -digits 3 > $folder/slack_$scene.rpt
    report_checks -scenes $scene -path_delay min -format slack_only -digits 3 >> $folder/slack_$scene.rpt
  }
  report_worst_slack -max -digits 3 > $folder/summary.rpt
  report_tns -max -digits 3 >> $folder/summary.rpt
  report_worst_slack -min -digits 3 >> $folder/summary.rpt
  report_tns -min -digits 3 >> $folder/summary.rpt
  report_design_area >> $folder/summary.rpt
  report_clock_skew -digits 3 >> $folder/summary.rpt
  report_clock_latency -digits 3 >> $folder/summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/summary.rpt
  report_clock_arrivals $folder/clock_arrivals.rpt
}

# Clock arrival at the registers and at the macros, by clock, at both
# corners (late at slow, early at fast)
proc report_clock_arrivals {path} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "registers"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "macros" ? ![string match *CLK $name] : [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [$inst getName]]/$name]
      if {$kind eq "registers" && ![get_property $pin is_register_clock]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict lappend arrivals "[get_name $clock] $kind" \
          [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      }
    }
  }
  set out [open $path w]
  puts $out [format "%-20s %6s %8s %8s %8s %8s %8s %8s" clock pins late_min late_mean late_max early_min early_mean early_max]
  foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set late [lsort -real [lmap value $values {lindex $value 0}]]
    set early [lsort -real [lmap value $values {lindex $value 1}]]
    set count [llength $values]
    puts $out [format "%-20s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $key $count \
      [lindex $late 0] [expr {[tcl::mathop::+ {*}$late] / $count}] [lindex $late end] \
      [lindex $early 0] [expr {[tcl::mathop::+ {*}$early] / $count}] [lindex $early end]]
  }
  close $out
}

# SPARE FIELD
# Spare cells go by their names: spare_TYPE_COLUMN_ROW, and
# spare_tie_COLUMN_ROW_INDEX for the tie cells of each cluster
proc spare_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_[0-9]+_[0-9]+} [$inst getName] -> kind]} {
      dict incr census "$kind [[$inst getMaster] getName]"
    }
  }
  return [lsort -stride 2 -index 0 $census]
}

proc report_spares {path} {
  set placed 0
  set field 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr placed
    if {[string match spare_* [$inst getName]]} {
      incr field
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set out [open $path a]
  foreach {key count} [spare_census] {
    puts $out [format "spare %-6s %-18s %5d" {*}$key $count]
  }
  puts $out [format "spare field %d cells, ties included, %.0f um^2" $field [expr {$area / $dbu / $dbu}]]
  puts $out "placed cells $placed, [expr {$placed - $field}] without the spare field"
  close $out
}
