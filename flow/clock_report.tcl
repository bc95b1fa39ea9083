source [file dirname [info script]]/load.tcl
set database $::env(CLOCK_REPORT_DB)
set report_path $::env(CLOCK_REPORT)

read_libraries
read_db $database
read_sdc $::env(FLOW_SDC)
source $::env(SETRC_FILE)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set wires "extracted, $::env(CLOCK_REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set block [ord::get_db_block]

# TREE WALK
# From the core clock port through buffers, inverters, delay cells and
# clock gates to the register and macro clock pins. Each net records its
# driver's depth in tree cells and its loads.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return X
  } elseif {[string match sg13g2_inv_* $master]} {
    return Y
  } elseif {$master eq $::env(SCAN_CLOCK_GATE)} {
    return GCLK
  }
  return ""
}

set nets {}
set cells {}
set gates {}
set sinks {}
set queue [list [list [[$block findBTerm core_clk] getNet] 0 port]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth top
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE" || $pin eq "GATE"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output eq ""} {
      lappend sinks [list $inst $pin $depth $top]
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL"} {
      continue
    }
    if {$output eq "GCLK"} {
      lappend gates $inst
      set next_depth $depth
    } else {
      lappend cells $inst
      set next_depth [expr {$depth + 1}]
    }
    # The trees below the trunk's loads are reported apart
    set next_top [expr {$top eq "port" || $top eq "trunk" ? [$inst getName] : $top}]
    if {$top eq "port"} {
      set next_top trunk
    }
    lappend queue [list $next $next_depth $next_top]
  }
  lappend nets [list $net $loads $top]
}

# CELLS
set by_master {}
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst $cells {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# NETS
proc wire_cap {net} {
  set text [sta::with_output_to_variable report [list report_net -digits 5 [get_full_name [get_nets [string map {\\ {}} [$net getName]]]]]]
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $report -> value]} {
    error "clock report: no wire capacitance for [$net getName]"
  }
  return $value
}
set wire_total 0.0
set wire_by_top {}
set max_fanout 0
set full 0
set over_nets {}
foreach item $nets {
  lassign $item net loads top
  set cap [wire_cap $net]
  set wire_total [expr {$wire_total + $cap}]
  dict set wire_by_top $top [expr {[dict exists $wire_by_top $top] ? [dict get $wire_by_top $top] + $cap : $cap}]
  set max_fanout [expr {max($max_fanout, $loads)}]
  if {$loads == 8} {
    incr full
  } elseif {$loads > 8} {
    lappend over_nets "[$net getName] ($loads)"
  }
}

# ARRIVALS
# Late arrival at the slow corner at every register clock pin
set arrivals {}
set depths {}
set by_top {}
foreach sink $sinks {
  lassign $sink inst pin depth top
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set sta_pin [get_pins [string map {\\ {}} [$inst getName]]/$pin]
  if {![get_property $sta_pin is_register_clock]} {
    continue
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  lappend arrivals $arrival
  lappend depths $depth
  dict lappend by_top $top [list $arrival $depth]
}
proc stats {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# REPORT
set out [open $report_path w]
puts $out "clock tree of core_clk in $database"
puts $out "wires: $wires"
puts $out [format "tree cells: %d, %.1f um2 (%s)" [llength $cells] $cell_area \
  [join [lmap {name count} [lsort -stride 2 -index 0 $by_master] {format "%s %d" $name $count}] ", "]]
puts $out [format "clock gates: %d" [llength [lsort -unique $gates]]]
puts $out [format "clock nets: %d, largest fanout %d, %d nets with 8 loads, %d over 8 %s" [llength $nets] $max_fanout $full \
  [llength $over_nets] [join $over_nets ", "]]
puts $out [format "wire capacitance: %.3f pF" $wire_total]
lassign [stats $arrivals] low mean high
puts $out [format "registers: %d, insertion delay %.3f / %.3f / %.3f ns (min / mean / max), spread %.3f ns" \
  [llength $arrivals] $low $mean $high [expr {$high - $low}]]
lassign [stats $depths] low mean high
puts $out [format "tree cells from the port to a register: %d / %.2f / %d (min / mean / max)" $low $mean $high]
puts $out ""
puts $out [format "%-44s %9s %9s %9s %9s %9s %10s" tree registers depth_max depth_mean late_mean spread wire_pf]
foreach top [lsort [dict keys $by_top]] {
  set values [dict get $by_top $top]
  lassign [stats [lmap value $values {lindex $value 0}]] low mean high
  lassign [stats [lmap value $values {lindex $value 1}]] depth_low depth_mean depth_high
  set cap [expr {[dict exists $wire_by_top $top] ? [dict get $wire_by_top $top] : 0.0}]
  puts $out [format "%-44s %9d %9d %9.2f %9.3f %9.3f %10.3f" $top [llength $values] $depth_high $depth_mean $mean \
    [expr {$high - $low}] $cap]
}
close $out
puts "clock report: [llength $cells] tree cells, [llength $arrivals] registers, written to $report_path"
