source [file dirname [info script]]/load.tcl
load_stage_corners $::env(FLOW_BUILD)/place/$::design.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set spare_cells [spare_census]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo $::env(MACRO_PLACE_HALO)
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

proc sta_pins {net_name iterms} {
  set wanted {}
  foreach iterm $iterms {
    dict set wanted [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[dict exists $wanted [string map {\\ {}} [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $wanted]} {
    error "cts: found [llength $pins] of [dict size $wanted] pins on $net_name"
  }
  return $pins
}

# A buffer in front of the given loads of a net, at a place of our choosing
proc clock_buffer {net_name iterms cell name x y} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pins $net_name $iterms] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    error "cts: buffer $name was not made"
  }
  return $inst
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    set x [expr {$x + ($x0 + $x1) / 2}]
    set y [expr {$y + ($y0 + $y1) / 2}]
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# BANK CHANNEL
# The channel runs between the two rows of banks, and the core clock enters
# at its west end.
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
      lappend banks $inst
    }
  }
}
set die_mid [expr {double([[$block getDieArea] yMax]) / $dbu / 2}]
set lower_top 0
set upper_bottom 1e9
set columns {}
set banks_east 0
foreach bank $banks {
  lassign [box_um [$bank getBBox]] x0 y0 x1 y1
  if {($y0 + $y1) / 2 < $die_mid} {
    set lower_top [expr {max($lower_top, $y1)}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y0)}]
  }
  lappend columns [expr {($x0 + $x1) / 2}]
  set banks_east [expr {max($banks_east, $x1)}]
}
set columns [lsort -real -unique $columns]
set channel_y [expr {($lower_top + $upper_bottom) / 2}]
puts "cts: bank channel from $lower_top to $upper_bottom um, trunk at y = $channel_y um"

# BRANCH POINTS
# One branch under each pair of bank columns and one over the lanes east
# of the banks, all on the trunk line.
set branch_x {}
foreach {west east} $columns {
  lappend branch_x [expr {($west + $east) / 2}]
}
set lanes_x [expr {($banks_east + $halo + $core_x1) / 2}]
lappend branch_x $lanes_x

# MACRO CLOCK BRANCH
# The macros need 0.85 to 1.05 ns of hold on their inputs at the slow
# corner, so their clock pins are clocked about 0.5 ns ahead of the flops.
# They are kept off the tree builder's nets, on a branch of their own with
# one leaf buffer for each column of banks and each table, and that branch
# is delayed once the trees stand.
set core_clock [[$block findBTerm core_clk] getNet]
set macro_groups {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set column [lsearch -real $columns [expr {($x0 + $x1) / 2}]]
  set key [expr {$column >= 0 && [lsearch $banks $macro] >= 0 ? "column_$column" : [$macro getName]}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $core_clock} {
      dict lappend macro_groups $key $iterm
    }
  }
}

set macro_leaves {}
foreach key [dict keys $macro_groups] {
  set pins [dict get $macro_groups $key]
  lassign [centre $pins] x y
  if {[string match column_* $key]} {
    set y $channel_y
  } else {
    # A table's pins face the core, so its leaf stands just outside the halo
    lassign [box_um [[[lindex $pins 0] getInst] getBBox]] x0 y0 x1 y1
    set y [expr {$y < ($y0 + $y1) / 2 ? $y0 - $halo - 2 * $row_height : $y1 + $halo + 2 * $row_height}]
  }
  lappend macro_leaves [list $x $y [clock_buffer core_clk $pins sg13g2_buf_8 core_clk_macro_leaf $x $y]]
}

# The leaves span the die, so a west and an east buffer share them out
# below the macro root, and no wire to a leaf runs half the width.
set macro_leaves [lsort -real -index 0 $macro_leaves]
set half [expr {[llength $macro_leaves] / 2}]
set halves {}
foreach part [list [lrange $macro_leaves 0 [expr {$half - 1}]] [lrange $macro_leaves $half end]] {
  set inputs [lmap leaf $part {[lindex $leaf 2] findITerm A}]
  lassign [centre $inputs] x y
  lappend halves [clock_buffer core_clk $inputs sg13g2_buf_16 core_clk_macro_half $x $channel_y]
}
set inputs [lmap buffer $halves {$buffer findITerm A}]
lassign [centre $inputs] x y
set macro_root [clock_buffer core_clk $inputs sg13g2_buf_16 core_clk_macro_root $x $channel_y]
set trunk_loads [list [$macro_root findITerm A]]

# CLOCK GATES
# Each gate of the RTL's wrapper on the core clock hangs on the trunk
# itself, on the trunk line beside the flops that it clocks, so that every
# gated tree starts with the branches. The lane gates clock about 2,000
# flops each. Gates that synthesis inferred clock a few flops each and are
# clock pins of the branches, as flops are.
set trunk_gates {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(SCAN_CLOCK_GATE) || [lsearch -exact $::env(CTS_TRUNK_GATES) [$inst getName]] < 0} {
    continue
  }
  set gated [[[$inst findITerm GCLK] getNet] getITerms]
  lassign [centre $gated] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($channel_y * $dbu)}]
  lappend trunk_gates $inst
  lappend trunk_loads $iterm
  puts "cts: clock gate [$inst getName] on the trunk at x = [format %.1f $x] um, [llength $gated] loads"
}

# FLOP BRANCHES
# The flops that no gate serves go to the nearest branch point, and the
# tree builder works below the branches.
set sinks {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[lsearch $trunk_loads $iterm] >= 0} {
    continue
  }
  lassign [centre [list $iterm]] x y
  set nearest 0
  set best 1e12
  foreach point $branch_x index [lsearch -all $branch_x *] {
    set distance [expr {hypot($x - $point, $y - $channel_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  dict lappend sinks $nearest $iterm
}
set branch_nets {}
foreach index [lsort -integer [dict keys $sinks]] {
  set x [lindex $branch_x $index]
  set branch [clock_buffer core_clk [dict get $sinks $index] sg13g2_buf_16 core_clk_branch $x $channel_y]
  lappend trunk_loads [$branch findITerm A]
  lappend branch_nets [[[$branch findITerm X] getNet] getName]
  puts "cts: branch at x = [format %.1f $x] um drives [llength [dict get $sinks $index]] clock pins"
}

# TRUNK
# The root buffer stands at the clock pin, and the trunk net runs from it
# east along the channel to the first branch buffers.
if {[llength $trunk_loads] > 8} {
  error "cts: [llength $trunk_loads] loads on the trunk, over the fanout limit of 8"
}
lassign [centre [[$block findBTerm core_clk] getBPins]] port_x port_y
set root [clock_buffer core_clk $trunk_loads sg13g2_buf_16 core_clk_root [expr {$core_x0 + 2}] $channel_y]
set trunk_nets [list [$core_clock getName] [[[$root findITerm X] getNet] getName]]

# Twice the least width and spacing on Metal4 and Metal5 for the trunk
create_ndr -name CLOCK_TRUNK -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net $net
}
if {[llength [info commands trunk_layers]]} {
  trunk_layers $trunk_nets Metal4 Metal5
}
puts "cts: trunk [lindex $trunk_nets 1] from x = [format %.1f $port_x] um with [llength $trunk_loads] loads"

# SMALL GATES
# A gate that synthesis inferred clocks 3 to 8 flops. Its own drive meets
# the clock slew limit only on a short net with few loads, so it drives the
# flops through one buffer at their centre instead of the tree builder's
# pair of inverters. Flops spread too far for one buffer keep a tree. The
# net's capacitance is foretold from its span and loads (0.174 fF/um and
# 3.3 fF a load, fitted on an earlier tree).
proc span_um {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

set gate_buffers 0
set direct_gates 0
set ::spread_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_CLOCK_GATE) || [lsearch $trunk_gates $inst] >= 0} {
    continue
  }
  set output [$inst findITerm GCLK]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set load_ff [expr {0.174 * [span_um [concat [list $output] $loads]] + 3.3 * [llength $loads]}]
  if {$load_ff <= $::env(CTS_GATE_DIRECT_FF)} {
    incr direct_gates
    continue
  }
  if {$load_ff > $::env(CTS_GATE_BUFFER_FF)} {
    lappend ::spread_gates [$output getNet]
    continue
  }
  set cell [expr {$load_ff <= $::env(CTS_GATE_SMALL_BUFFER_FF) ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  lassign [centre $loads] x y
  clock_buffer [[$output getNet] getName] $loads $cell clock_gate_buffer $x $y
  incr gate_buffers
}
puts "cts: $gate_buffers small gates drive their flops through one buffer, $direct_gates directly,\
  [llength $::spread_gates] through a tree"

# PORT ROOTS
# The fabric and test clocks enter on the south edge, and their flops lie
# far from the pins. A root buffer stands just inside the core at each pin,
# so that the pin drives a short net of a few femtofarads, which the level
# above times as the same lumped load that the timing model gives, and the
# tree builder starts from the buffer.
set core_y0 [expr {double([$core yMin]) / $dbu}]
set port_roots {}
foreach port {hclk tck} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [centre [[$block findBTerm $port] getBPins]] x y
  set root [clock_buffer [$net getName] $loads sg13g2_buf_8 ${port}_root $x [expr {$core_y0 + 2 * $row_height}]]
  lappend port_roots [[[$root findITerm X] getNet] getName]
  puts "cts: root of $port at x = [format %.1f $x] um drives [llength $loads] pins"
}

# TREES
# The tree builder works on the listed nets alone: the flop branches of the
# core clock, the fabric and test clocks from their root buffers, and the output of
# every clock gate below them.
# A gate net with more loads than the fanout limit, or spread too far for
# one buffer, gets a tree.
proc input_count {net} {
  llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
}

proc gated_nets {net_name} {
  set nets {}
  foreach iterm [[$::block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(SCAN_CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {[input_count $gated] > $::env(CTS_CLUSTER_SIZE) || [lsearch $::spread_gates $gated] >= 0} {
        lappend nets [$gated getName]
      }
      lappend nets {*}[gated_nets [$gated getName]]
    }
  }
  return $nets
}

set tree_nets {}
foreach gate $trunk_gates {
  set gated [[[$gate findITerm GCLK] getNet] getName]
  lappend tree_nets $gated {*}[gated_nets $gated]
}
foreach net [concat $branch_nets $port_roots] {
  lappend tree_nets $net {*}[gated_nets $net]
}
puts "cts: [llength $tree_nets] nets for the tree builder"
# No buffer distance: the lanes' flops spread over most of the die, and
# repeaters at 200 um made their trees twice as late. A level whose
# clusters spread too far for the leaf cells bounds their span.
set cluster_span {}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  set cluster_span [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}$cluster_span \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -buf_list $::env(CTS_BUF_LIST) \
  -apply_ndr none

# FANOUT
# The tree builder can leave clock gates whose branches end late on a net
# near the root, over the fanout limit. Their pins are shared out by place
# among buffers of their own, at most the limit on each.
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[regexp {^sg13g2_(buf|dlygate)} $master] ? "X" : [string match sg13g2_inv_* $master] ? "Y" \
      : $master eq $::env(SCAN_CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK" ? "GCLK" : ""}]
    if {$output ne "" && [$inst findITerm $output] ne "NULL" && [[$inst findITerm $output] getNet] ne "NULL"} {
      lappend nets {*}[clock_tree_nets [[$inst findITerm $output] getNet]]
    }
  }
  return $nets
}

set limit $::env(CTS_CLUSTER_SIZE)
foreach net [clock_tree_nets $core_clock] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $limit} {
    continue
  }
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups > $limit} {
    error "cts: [$net getName] has [llength $loads] loads, more than one level of buffers can share out"
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [box_um [$a getBBox]] 0] < [lindex [box_um [$b getBBox]] 0] ? -1 : 1}
  }}} $loads]
  set name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    lassign [centre $group] x y
    clock_buffer $name $group sg13g2_buf_4 clock_fanout $x $y
  }
  puts "cts: [llength $loads] loads of $name shared out among $groups buffers"
}

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the
# constraints read off the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TREE BALANCE
# The tree builder balances each listed net on its own, so the trees below
# the trunk end at different times. Delay cells go in at the top of each
# earlier tree until it ends within a step of the latest one, and the macro
# branch is brought to end the planned lead ahead of them.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output X
    } elseif {[string match sg13g2_inv_* $master]} {
      set output Y
    } elseif {$master eq $::env(SCAN_CLOCK_GATE)} {
      set output GCLK
    }
    if {$output ne "" && [[$iterm getMTerm] getName] ne "SCE" && [[$iterm getMTerm] getName] ne "GATE"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm $output] getNet]]
    } elseif {$output eq ""} {
      lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Pads go in front of the tree's top cell, beside it. A pad that overshoots
# is changed to the next smaller cell, and the last one is kept only if it
# brings the tree nearer.
proc pad_tree {top input pins target} {
  set step $::env(CTS_BALANCE_STEP)
  set cells $::env(CTS_DELAY_CELLS)
  set pin [get_pins [string map {\\ {}} [$top getName]]/$input]
  set location [lmap value [lrange [box_um [$top getBBox]] 0 1] {format %.2f $value}]
  set pads 0
  while {[set gap [expr {$target - [mean_arrival $pins]}]] > $step && $pads < 12} {
    set pad [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location $location \
      -buffer_name clock_pad -net_name clock_pad]
    estimate_parasitics -placement
    foreach cell [lrange $cells 1 end] {
      if {$target - [mean_arrival $pins] > -$step} {
        break
      }
      replace_cell $pad $cell
      estimate_parasitics -placement
    }
    if {abs($target - [mean_arrival $pins]) >= abs($gap)} {
      remove_buffers [list $pad]
      estimate_parasitics -placement
      break
    }
    incr pads
  }
  return $pads
}

set trees {}
foreach load $trunk_loads {
  set top [$load getInst]
  if {$top eq $macro_root} {
    continue
  }
  set output [expr {[$top findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  lappend trees [list $top [[$load getMTerm] getName] [clock_sinks [[$top findITerm $output] getNet]] 0]
}
foreach leaf $macro_leaves {
  set top [lindex $leaf 2]
  lappend trees [list $top A [clock_sinks [[$top findITerm X] getNet]] 1]
}
set latest 0.0
foreach tree $trees {
  lassign $tree top input pins is_macro
  if {!$is_macro} {
    set latest [expr {max($latest, [mean_arrival $pins])}]
  }
}
foreach tree $trees {
  lassign $tree top input pins is_macro
  set target [expr {$is_macro ? $latest - $::env(MACRO_CLOCK_LEAD) : $latest}]
  set before [mean_arrival $pins]
  set pads [pad_tree $top $input $pins $target]
  puts [format "cts: tree below %s, %d clock pins, mean arrival %.3f to %.3f ns with %d delay cells" \
    [$top getName] [llength $pins] $before [mean_arrival $pins] $pads]
}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# HOLD REPAIR
set macro_clock_pins [set_macro_hold_margin]
set_port_hold_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
read_constraints
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/cts
report_stage $reports
report_spares $reports/summary.rpt
set macro_pins [concat {*}[lmap macro $macros {get_pins [$macro getName]/*}]]
report_checks -from $macro_clock_pins -path_delay max -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $reports/macro_read.rpt
report_checks -to $macro_pins -path_delay min -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $reports/macro_hold.rpt

# SPARE FIELD
# Every spare must come through the tree and repair with its own cell
if {[spare_census] ne $spare_cells} {
  error "cts: the spare field changed from {$spare_cells} to {[spare_census]}"
}

save_stage $reports/$::design
