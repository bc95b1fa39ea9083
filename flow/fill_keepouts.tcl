read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# CLOCK NETS
# The DEF marks the nets that the tree builder made as USE CLOCK, but not
# the port net, the root and macro branch buffers or the balancing delay
# cells. The timer's clock network under the functional constraints finds
# all of them, so the two sets are joined and both counts are printed.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
set clock_nets [dict create]
set timed 0
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] $net
  incr timed
}
set marked 0
set marked_only 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr marked
  if {![dict exists $clock_nets [$net getName]]} {
    dict set clock_nets [$net getName] $net
    incr marked_only
  }
}
if {$timed == 0} {
  error "fill keep-outs: the timer found no clock network"
}

set out [open $::env(FILL_KEEPOUTS) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# CLOCK WIRES
# A via is written on both of its metal layers with its outline
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set clock_shapes 0
set unrouted 0
foreach name [lsort [dict keys $clock_nets]] {
  set wire [[dict get $clock_nets $name] getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      set box [$shape getBox]
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        puts $out "clock [[$via getBottomLayer] getName] $corners"
        puts $out "clock [[$via getTopLayer] getName] $corners"
      } else {
        puts $out "clock [[$shape getTechLayer] getName] $corners"
      }
      incr clock_shapes
    }
  }
}

# SUPPLY WIRES
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set corners "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        puts $out "supply [[$via getBottomLayer] getName] $corners"
        puts $out "supply [[$via getTopLayer] getName] $corners"
      } else {
        puts $out "supply [[$sbox getTechLayer] getName] $corners"
      }
      incr supply_shapes
    }
  }
}

# PORTS
set ports 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "port [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
    }
  }
  incr ports
}

# COMPONENTS
# Every placed instance, filler cells included, as its outline
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
    incr macros
  } else {
    incr cells
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

# NETS OF A PATCH
# Given FILL_NETS, a list of net names one a line (# starts a comment),
# the wires of those nets go to FILL_NET_SHAPES, each shape marked clock
# or signal, for the refill around a metal-only patch. Unlike the path
# iterator above, the shape iterator also gives the short rectangles that
# the router adds at pins. A via is written on its cut and both metal
# layers with its outline and its name, since a via of another kind can
# take the place of one with the same outline. A name that this DEF lacks
# is written as absent, since a patch may add or remove a net.
set patch_nets 0
if {[info exists ::env(FILL_NETS)] && $::env(FILL_NETS) ne ""} {
  set list [open $::env(FILL_NETS)]
  set names {}
  foreach line [split [read $list] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  set names [lsort -unique $names]
  close $list
  set out [open $::env(FILL_NET_SHAPES) w]
  set absent 0
  set net_shapes 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $out "absent $name"
      incr absent
      continue
    }
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    incr patch_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $out "unrouted $name"
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_name [$via getName]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            puts $out "$kind [$layer getName] $corners $name $via_name"
            break
          }
        }
        puts $out "$kind [[$via getBottomLayer] getName] $corners $name $via_name"
        puts $out "$kind [[$via getTopLayer] getName] $corners $name $via_name"
      } else {
        puts $out "$kind [[$shape getTechLayer] getName] $corners $name"
      }
      incr net_shapes
    }
  }
  close $out
  puts "fill keep-outs: [llength $names] patch nets listed, $patch_nets in this DEF with $net_shapes shapes, $absent absent"
}

puts "fill keep-outs: [dict size $clock_nets] clock nets, $timed in the timer's clock network, $marked marked USE CLOCK in the DEF, $marked_only marked but outside that network"
puts "fill keep-outs: $clock_shapes clock shapes ($unrouted clock nets without wires), $supply_shapes supply shapes, $ports ports, $cells cells, $macros macros"
