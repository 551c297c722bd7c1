# output pins of the tree builder's clock buffers
proc clock_buffer_outputs {block} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend outputs $output
    }
  }
  return $outputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a flop whose D comes, through at most a few gates, from a flop of the other clock
proc crossing_receiver {inst domains} {
  set own [dict get $domains [$inst getName]]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $domains [$source getName]]} {
        if {[dict get $domains [$source getName]] ne $own} {
          return 1
        }
        continue
      }
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# chain element that feeds a net, through the buffers that repair put on the way
proc scan_source {net buffers_name} {
  upvar $buffers_name buffers
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DLL* $master] ||
        [string match scan_in_buffer_* [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
