foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_RC_DEF)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The pieces come in nanometres
if {[$block getDbUnitsPerMicron] != 1000} {
  puts "fill: the DEF has [$block getDbUnitsPerMicron] units a micron, not 1000"
  exit 1
}

# CLOCK NETS
# The timer's clock network, which also holds the trunk, the port nets
# and the macro branches that the layout marks as signal nets
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# FILL NETS
# Each piece becomes a net of its own, each of its rectangles a routed
# path as wide as the rectangle's smaller side, through a non-default rule
# of that layer and width, and flush with its ends (extension 0)
set rules {}
set shapes {}
set current ""
set extent {}
set odd 0
set encoder [odb::dbWireEncoder]
set pieces [open $::env(FILL_RC_PIECES)]
while {[gets $pieces line] >= 0} {
  lassign [split $line \t] name layer_name x1 y1 x2 y2
  if {$name ne $current} {
    if {$current ne ""} {
      $encoder end
    }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      puts "fill: a net $name exists already"
      exit 1
    }
    $encoder begin [odb::dbWire_create $net]
    set current $name
  }
  set layer [$tech findLayer $layer_name]
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  if {![dict exists $rules $layer_name/$width]} {
    set rule [odb::dbTechNonDefaultRule_create $block FILL_${layer_name}_$width]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth $width
    dict set rules $layer_name/$width $layer_rule
  }
  $encoder newPath $layer ROUTED [dict get $rules $layer_name/$width]

  # A path is centred on the grid, so a rectangle whose smaller side is an
  # odd number of nanometres is drawn 1 nm narrower
  incr odd [expr {$width % 2}]
  if {$x2 - $x1 >= $y2 - $y1} {
    set middle [expr {($y1 + $y2) / 2}]
    $encoder addPoint $x1 $middle 0
    $encoder addPoint $x2 $middle 0
    dict lappend shapes $name [list $layer_name $x1 $y1 $x2 [expr {$y2 - $width % 2}]]
  } else {
    set middle [expr {($x1 + $x2) / 2}]
    $encoder addPoint $middle $y1 0
    $encoder addPoint $middle $y2 0
    dict lappend shapes $name [list $layer_name $x1 $y1 [expr {$x2 - $width % 2}] $y2]
  }

  if {$extent eq {}} {
    set extent [list $x1 $y1 $x2 $y2]
  } else {
    lassign $extent left bottom right top
    set extent [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
      [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
  }
}
if {$current ne ""} {
  $encoder end
}
close $pieces

# WIRES AS DRAWN
# The shapes that each fill net's wire gives back, as extraction reads
# them, must be its rectangles and nothing else
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set wrong 0
dict for {name expected} $shapes {
  set found {}
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {[lsort $found] ne [lsort $expected]} {
    incr wrong
    if {$wrong <= 5} {
      puts "fill: $name gives $found, not $expected"
    }
  }
}
puts "fill: [dict size $shapes] nets, [dict size $rules] rules, $odd rectangles 1 nm narrower, $wrong nets not as drawn"
if {$wrong} {
  exit 1
}

# DESIGN NETS
# Name, clock or data, routed or not, and whether a wire of the net lies
# within the fill's extent
set nets [open $::env(FILL_RC_NETS) w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $shapes $name]} {
    continue
  }
  set wire [$net getWire]
  set inside 0
  if {$wire ne "NULL" && $extent ne {}} {
    lassign $extent left bottom right top
    $paths begin $wire
    while {!$inside && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
          set inside 1
          break
        }
      }
    }
  }
  set kind [expr {[dict exists $clock_nets $name] ? "clock" : "data"}]
  puts $nets "$name\t$kind\t[expr {$wire ne "NULL"}]\t$inside"
}
close $nets
set extent_file [open $::env(FILL_RC_EXTENT) w]
puts $extent_file [lmap value $extent { expr {$value / 1000.0} }]
close $extent_file

# EXTRACTION
# The sign-off's rules and cut resistances at its one nominal corner. The
# coupling threshold is lower than the default 0.1 fF, which changes
# nothing on the design's own nets but keeps small couplings to fill.
foreach {layer_name ohms} $::env(FILL_RC_CUT_OHMS) {
  [$tech findLayer $layer_name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RC_RULES) -coupling_threshold $::env(FILL_RC_COUPLING_THRESHOLD)
write_spef $::env(FILL_RC_SPEF)
if {[info exists ::env(FILL_RC_COORDINATES)]} {
  write_spef -coordinates $::env(FILL_RC_COORDINATES)
}
