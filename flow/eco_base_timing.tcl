source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
load_stage_corners $::env(ECO_BASE_DB)
read_spef $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]

# LATEST ARRIVAL AND SLACK OF EVERY NET
# At the driver's output, slow corner, functional mode, so that the patch
# can leave out nets that arrive too late to feed another register
set out [open $::env(ECO_BASE_TIMING) w]
puts $out [join {net arrival_ns slack_ns loads} "\t"]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    continue
  }
  set arrival {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend arrival $value
    }
  }
  set slack [get_property $pin slack_max]
  set latest [expr {[llength $arrival] ? [tcl::mathfunc::max {*}$arrival] : "none"}]
  puts $out [join [list [$net getName] $latest $slack $loads] "\t"]
  incr count
}
close $out
puts "eco: base timing of $count nets"
