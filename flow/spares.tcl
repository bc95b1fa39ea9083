set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set tile [expr {$pitch / 2}]

# CELL MIX
set cluster_width 0
set mix {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name for $kind"
  }
  lappend mix $kind $master
  incr cluster_width [$master getWidth]
}

proc master_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low_pin [master_pins $tie_low OUTPUT]
set tie_high_pin [master_pins $tie_high OUTPUT]
set low_loads 0
foreach {kind master} $mix {
  foreach pin [master_pins $master INPUT] {
    if {$pin ni $::env(SPARE_HIGH_PINS)} {
      incr low_loads
    }
  }
}
set low_ties [expr {($low_loads + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
incr cluster_width [expr {$low_ties * [$tie_low getWidth] + [$tie_high getWidth]}]

# FREE ROWS
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

# The free point of a tile nearest its centre where the whole cluster fits
# in one row, and the share of the tile that rows cover
proc free_point {x0 y0 x1 y1} {
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance 1e18
  set covered 0.0
  foreach box $::row_boxes {
    lassign $box row_x0 row_y0 row_x1 row_y1 orient
    if {$row_y0 < $y0 || $row_y1 > $y1 || $row_x1 <= $x0 || $row_x0 >= $x1} {
      continue
    }
    set covered [expr {$covered + double(min($row_x1, $x1) - max($row_x0, $x0)) * ($row_y1 - $row_y0)}]
    if {$row_x1 - $row_x0 < $::cluster_width} {
      continue
    }
    set x [expr {min(max($centre_x - $::cluster_width / 2, $row_x0), $row_x1 - $::cluster_width)}]
    set middle [expr {$x + $::cluster_width / 2}]
    if {$middle < $x0 || $middle >= $x1} {
      continue
    }
    set distance [expr {abs($middle - $centre_x) + abs($row_y0 - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $row_y0 $orient]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list {*}$best [expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}]]
}

proc tile_of {x y} {
  list [expr {($x - [$::core xMin]) / $::tile}] [expr {($y - [$::core yMin]) / $::tile}]
}

# REGISTERS OF THE BUSY UNITS
# Only registers keep their unit's name after synthesis, so they stand for
# their unit. A half-pitch tile is busy when it holds a set share of the
# registers of one unit.
set unit_cells {}
set unit_totals {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(SPARE_DENSE_UNITS) {
    if {[string match $pattern $name]} {
      set box [$inst getBBox]
      dict incr unit_cells [list $pattern {*}[tile_of [$box xMin] [$box yMin]]]
      dict incr unit_totals $pattern
      break
    }
  }
}
set busy_tiles {}
dict for {key count} $unit_cells {
  if {$count >= $::env(SPARE_DENSE_SHARE) / 100.0 * [dict get $unit_totals [lindex $key 0]]} {
    dict set busy_tiles [lrange $key 1 2] 1
  }
}

# SITES
# One cluster on every tile of the full pitch, then one more on each busy
# half-pitch tile. A site goes by the half-pitch tile that it lands in.
set sites {}
for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
  for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch} {
    set point [free_point $x0 $y0 [expr {min($x0 + $pitch, [$core xMax])}] [expr {min($y0 + $pitch, [$core yMax])}]]
    if {$point eq "" || [lindex $point 3] < $::env(SPARE_MIN_FREE)} {
      continue
    }
    dict set sites [tile_of [expr {[lindex $point 0] + $cluster_width / 2}] [lindex $point 1]] [lrange $point 0 2]
  }
}
set base_sites [dict size $sites]
foreach key [lsort -dictionary [dict keys $busy_tiles]] {
  if {[dict exists $sites $key]} {
    continue
  }
  lassign $key column row
  set x0 [expr {[$core xMin] + $column * $tile}]
  set y0 [expr {[$core yMin] + $row * $tile}]
  set point [free_point $x0 $y0 [expr {min($x0 + $tile, [$core xMax])}] [expr {min($y0 + $tile, [$core yMax])}]]
  if {$point eq "" || [lindex $point 3] < $::env(SPARE_MIN_FREE)} {
    continue
  }
  dict set sites $key [lrange $point 0 2]
}

# CLUSTERS
# Every input is tied low but the reset, so the flop holds its state with
# its clock stopped. Tie nets keep to the fanout limit.
proc place_cell {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

set created 0
dict for {key point} [lsort -stride 2 -dictionary $sites] {
  lassign $key column row
  lassign $point x y orient
  set suffix ${column}_${row}

  set index 0
  set low_nets {}
  for {set tie 0} {$tie < $low_ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_low spare_tie_${suffix}_$index]
    set net [odb::dbNet_create $block spare_low_${suffix}_$tie]
    [$inst findITerm $tie_low_pin] connect $net
    set x [place_cell $inst $x $y $orient]
    lappend low_nets $net
    incr index
  }
  set inst [odb::dbInst_create $block $tie_high spare_tie_${suffix}_$index]
  set high_net [odb::dbNet_create $block spare_high_$suffix]
  [$inst findITerm $tie_high_pin] connect $high_net
  set x [place_cell $inst $x $y $orient]

  set load 0
  foreach {kind master} $mix {
    set inst [odb::dbInst_create $block $master spare_${kind}_$suffix]
    foreach pin [master_pins $master INPUT] {
      if {$pin in $::env(SPARE_HIGH_PINS)} {
        [$inst findITerm $pin] connect $high_net
      } else {
        [$inst findITerm $pin] connect [lindex $low_nets [expr {$load / $::env(SPARE_TIE_FANOUT)}]]
        incr load
      }
    }
    set x [place_cell $inst $x $y $orient]
    incr created
  }
}

# KEEP
# The combinational spares, the ties and their nets are kept from repair.
# The flops stay free, because the tree builder stops on a kept register.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $registers $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

puts "spares: $created cells in [dict size $sites] clusters, $base_sites at the full pitch of $::env(SPARE_PITCH) um"
