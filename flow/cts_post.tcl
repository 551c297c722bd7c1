set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_procs.tcl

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

# leaf buffers at the centre of their registers
# The tree builder places a leaf buffer on its branch of the tree, which can be tens of microns from its
# registers when the gate or the branch point lies across an SRAM. Those long leaf nets broke the clock
# slew limit at TT in run F3, so each leaf buffer is moved to its registers and legalized. A leaf may
# also drive one of the tree builder's dummy loads (clkload*, an inverter with no load of its own),
# which moves with it; in run F4 the leaves with a dummy load (726 of 898) were left where they were,
# and their read-clock leaves stood up to 54 um from their registers.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks 0
  set leaf 1
  set sum_x 0
  set sum_y 0
  set dummies {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    set master [$load_inst getMaster]
    if {[string match clkload* [$load_inst getName]]} {
      set dummy_output [$load_inst getFirstOutput]
      if {$dummy_output eq "NULL" || [$dummy_output getNet] eq "NULL"
          || [llength [[$dummy_output getNet] getITerms]] <= 1} {
        lappend dummies $load_inst
        continue
      }
    }
    if {![string match *DF* [$master getName]] && ![string match *DLL* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$load_inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$leaf || $sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
  set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 2.0]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation $x $y
      $dummy setPlacementStatus PLACED
    }
    incr moved
  }
}
utl::info FLW 54 "$moved leaf buffers moved to their registers"
detailed_placement

# leaf buffers of the register tree that clock flops, by clock port
set leaves {}
foreach output [clock_buffer_outputs $block] {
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

# each SRAM clock pin on a buffer of its own beside the pin, fed from the nearest leaf's input
# A read-clock channel has no register leaf near some SRAMs once the leaves sit at their registers,
# and a pin hung on a leaf 37 um away broke the clock slew limit. The feeding net must clock no
# register: in run F5 two SRAM buffers hung on a net that also clocked 15 registers, and 5 of them
# broke the clock slew limit at TT.
proc clocks_registers {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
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
    set input_net [[$inst findITerm A] getNet]
    if {[clocks_registers $input_net]} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 56 "every leaf of the $root tree is fed by a net that clocks registers"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 52 "[[$pin getInst] getName] clock on clkbuf_sram_$index, fed from [$parent getName],\
    whose leaf [[$best getInst] getName] is [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr index
}
detailed_placement

# gated subtrees at the ungated registers' arrival
source $::env(FLOW_DIR)/cts_gates.tcl

# scan chains by clock leaf
source $::env(FLOW_DIR)/scan_reorder.tcl

# port budgets from the built tree
# SDC_FILE is unset in this stage, so the project's SDC is named from the project folder.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
estimate_parasitics -placement

# hold repair with the kit's delay cells
# The platform bars every xp cell, the HB delay cells too, so hold repair strung about 5,000
# BUFx2 cells after the tree in run F5. Freed here, HB4xp67 is the resizer's hold buffer. Later
# stages bar them again, and the ECO places them by name.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Hold is repaired to 20 ps here, against HOLD_SLACK_MARGIN later, because extraction took 11 to
# 18 ps of hold slack at the fast corner after global route in runs F4 and F5.
repair_timing_helper -hold_margin 20
detailed_placement
check_placement -verbose

# the tree's and the repair's buffers come without supply connections
global_connect
