# CHAINS BY DOMAIN
# Chains are cut from the placed flops of one clock each, so no chain
# crosses a clock and none needs a lockup latch.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

proc chain_order {flops} {
  # South to north in the west half, back south in the east half, in
  # serpentine bands, so each chain ends near where it began.
  set band [expr {round(50 * $::dbu)}]
  set by_x [lsort -integer -index 1 [lmap flop $flops {
    list $flop {*}[[$flop getBBox] xMin] [[$flop getBBox] yMin]
  }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap entry $part {
      lassign $entry flop x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      list $flop [expr {$direction * $row}] [expr {$direction * $along}]
    }]
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

set chain 0
set seen {}
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain :] clock count
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set flop [sta::sta_to_db_inst $register]
    if {[lsearch -exact $scan_masters [[$flop getMaster] getName]] < 0} {
      continue
    }
    if {[dict exists $seen [$flop getName]]} {
      error "scan: [$flop getName] is clocked by $clock and [dict get $seen [$flop getName]]"
    }
    dict set seen [$flop getName] $clock
    lappend flops $flop
  }
  if {[llength $flops] < $count} {
    error "scan: $clock has [llength $flops] scan flops for $count chains"
  }

  # Stripes of equal count, west to east
  set by_x [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $by_x] / $count}]
    set last [expr {($part + 1) * [llength $by_x] / $count - 1}]
    set order [chain_order [lrange $by_x $first $last]]

    # A synchronizer's first stage must not drive the scan output
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $::env(SCAN_NO_CHAIN_END) [[lindex $order $end] getName]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set net [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm SCD] connect $net
      set net [output_net $flop]
    }

    # The RTL ties the scan output low: feed its port buffer from the chain
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set driver NULL
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match *buf* $cell]} {
      set input [lindex [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      $input disconnect
      $input connect $net
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] \
        "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect [$scan_out getNet]
      set last_box [[lindex $order end] getBBox]
      $buffer setLocation [$last_box xMin] [$last_box yMin]
      $buffer setPlacementStatus PLACED
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}

# Tie cells that only held the scan outputs low
foreach inst [$block getInsts] {
  if {[string match *tie* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0
      && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "scan: $unstitched scan flops on no chain"
}
