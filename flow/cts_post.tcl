set block [ord::get_db_block]

# clock port that a tree net descends from through buffers alone, none for a gated net
proc clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set next [[$driver findITerm A] getNet]
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# leaf buffers of the register tree that clock flops, by clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set registers 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set root [clock_root [$output getNet]]
    if {$root ne ""} {
      dict lappend leaves $root $output
    }
  }
}

# each SRAM clock pin on the nearest leaf of its own clock
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaves $root]} {
    utl::error FLW 51 "no leaf buffer of the $root tree found"
  }
  set best ""
  set best_distance 0
  foreach driver [dict get $leaves $root] {
    set inst [$driver getInst]
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
  utl::info FLW 52 "[[$pin getInst] getName] clock on [[$best getNet] getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# port budgets from the built tree
# SDC_FILE is unset in this stage, so the project's SDC is named from the project folder.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# the tree's and the repair's buffers come without supply connections
global_connect
