# Worst setup at the slow corner from each port that the patch loads
proc report_ports {label} {
  foreach port $::eco_ports {
    set path [lindex [find_timing_paths -from [get_ports $port] -scenes slow -path_delay max] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "eco: $label, setup from $port at $::env(CORE_PERIOD) ns, slow: $slack ns"
    report_checks -from [get_ports $port] -scenes slow -path_delay max -group_path_count 3 \
      -format full_clock_expanded -fields {cap slew fanout} -digits 3 >> $::env(ECO_DIR)/ports.rpt
  }
}

# Setup and hold at both corners at the pins of every clock sink
proc report_sinks {label path} {
  set out [open $path a]
  foreach branch $::eco_sink_pins {
    lassign $branch net pins
    foreach pin $pins {
      set row [list $label $net $pin]
      foreach {scene delay} {slow max fast min slow min fast max} {
        set found [lindex [find_timing_paths -to [get_pins $pin] -scenes $scene -path_delay $delay] 0]
        lappend row [expr {$found eq "" ? "none" : [format %.3f [get_property $found slack]]}]
      }
      puts $out [join $row "\t"]
    }
  }
  close $out
}

# Input ports that the patch connects to, on their own net or behind
# their input buffer
proc patch_ports {block connections} {
  set ports {}
  foreach {instance pin net} $connections {
    set name $net
    set object [$block findNet $net]
    if {$object ne "NULL"} {
      foreach iterm [$object getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf* [$master getName]]} {
          set input [[[$iterm getInst] findITerm A] getNet]
          if {$input ne "NULL"} {
            set name [$input getName]
          }
        }
      }
    }
    foreach candidate [list $net $name] {
      set bterm [$block findBTerm $candidate]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && $candidate ni $ports} {
        lappend ports $candidate
      }
    }
  }
  return $ports
}

# Data, scan, reset and enable pins of every sink of each clock net that
# gains a branch
proc branch_sink_pins {block branches} {
  set found {}
  foreach {spare name sink} $branches {
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach pin {D SCD SCE RESET_B GATE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins [string map {\\ {}} [$inst getName]]/$pin
        }
      }
    }
    lappend found [list $name $pins]
  }
  return $found
}

proc start_sink_table {path} {
  set out [open $path w]
  puts $out [join {state net pin setup_slow hold_fast hold_slow setup_fast} "\t"]
  close $out
}
