read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/patched.def
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set reports $::env(ECO_DIR)

set route_nets {}
set in [open $reports/route_nets.txt]
foreach name [split [string trim [read $in]] \n] {
  lappend route_nets $name
}
close $in

# Wires of a net as special wires of the same net
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bounds [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$bounds xMin]}] \
          [expr {[$shape yMin] - [$bounds yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# HELD NETS
# The router reroutes any regular net it meets, neighbours and clock trunks
# included. Every net that the patch does not route is therefore made
# special here, with its wires as special wires, so that the router sees
# fixed metal. The routed wiring is spliced into the patched DEF later.
# A clock net that gains a spare flop stays a routed net: the router loads
# its wires as they are and adds the branch to the new clock pin, which the
# clock layers keep on Metal2 to Metal4.
set branches {}
foreach {spare name sink} $eco_clock_branches {
  lappend branches $name
  puts "eco clock net: $name"
}
set held 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[$net isSpecial] || $name in $route_nets || $name in $branches} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco: $held nets held as special wires, [llength $route_nets] nets and [llength $branches] clock branches to route"

# Clock nets are known to the global router by the constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -verbose

# DETAILED ROUTE
proc route {reports} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set boxes {}
  set in [open $reports/drc.rpt]
  foreach line [split [read $in] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $in
  return $boxes
}
set violations [route $reports]
puts "eco: first route, [llength $violations] violations"

# NEIGHBOURS
# Where the held wires leave a violation no way out, the signal nets held
# near it are freed and routed again with the patch, within 2 um first and
# then wider. Clock and supply nets stay held.
set freed {}
set dbu [$block getDefUnits]
foreach margin {2 5 10} {
  if {[llength $violations] == 0} {
    break
  }
  set reach [expr {$margin * $dbu}]
  set round {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set near 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach violation $violations {
          lassign $violation x1 y1 x2 y2
          if {[$box xMax] >= $x1 * $dbu - $reach && [$box xMin] <= $x2 * $dbu + $reach &&
              [$box yMax] >= $y1 * $dbu - $reach && [$box yMin] <= $y2 * $dbu + $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      lappend round [string map {\\ {}} [$net getName]]
    }
  }
  lappend freed {*}$round
  puts "eco: [llength $round] neighbours freed within $margin um: $round"
  global_route -verbose
  set violations [route $reports]
  puts "eco: route after freeing within $margin um, [llength $violations] violations"
}
set out [open $reports/freed_nets.txt w]
puts -nonewline $out [join $freed \n]
close $out

# ROUTED NETS
# Held wires go, so that the DEF carries only what was routed here
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $reports/routed.def
