# Edits on the routed database ahead of the delay cells. Each edit names the nets whose wires are
# routed again in the dict rerouted, and the cells that may move at legalization in the dict
# movable. A net that an edit changes keeps no parasitics until the sign-off extraction, so timing
# after an edit reads its wire as bare pin loads.
source $::env(FLOW_DIR)/scan_procs.tcl
source $::env(FLOW_DIR)/port_buffers.tcl

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reroute_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::rerouted [$net getName] 1
  }
}

proc scan_input {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [$inst findITerm D]
  }
  return [$inst findITerm SI]
}

# the instance at the top of a clock net's buffer tree: a clock gate, or none for a port
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc move_pin {iterm net} {
  reroute_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  reroute_net $net
}

set block [ord::get_db_block]
set slow_corner [lindex $::env(CORNERS) 0]

# port buffers
set port_buffers [move_port_buffers]
foreach inst $port_buffers {
  dict set movable [$inst getName] 1
  foreach iterm [$inst getITerms] {
    reroute_net [$iterm getNet]
  }
}
utl::info FLW 91 "[llength $port_buffers] port buffers moved to their pins"

# long signal wires
# Extracted wires broke the 320 ps slew limit at SS on nets that repair at global route saw under
# it (run F5: 28 pins, worst 411 ps, on nets of 110 to 125 um from a BUFx3 and two BUFx16f routed
# mostly on M2 and M3). A buffer halfway from the driver to its loads halves each wire.
set slew_bound 290
set split_cell BUFx6f_ASAP7_75t_L
set split_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_bound} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $split_pins [$net getName]]} {
    dict set split_pins [$net getName] $pin
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set splits 0
dict for {name pin} $split_pins {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    utl::warn FLW 92 "$name has no driving cell, not split"
    continue
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lassign [inst_center [[sta::sta_to_db_pin $load] getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads [get_full_name $load]
  }
  lassign [inst_center [$driver getInst]] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  # a midpoint over an SRAM goes to the SRAM's nearer side edge
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}]
      } else {
        set x [expr {[$box xMax] + [ord::microns_to_dbu 2.0]}]
      }
    }
  }
  incr splits
  set slew [get_property $pin slew_max]
  reroute_net $net
  insert_buffer -load_pins $loads -buffer_cell $split_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_split_$splits -net_name eco_split_net_$splits
  utl::info FLW 93 [format "%s: %d loads, slew %.0f ps at SS, split by eco_split_%d" $name \
    [llength $loads] $slew $splits]
}

# clock pins far from their leaf
# A leaf that carried two registers 24 um beside its cluster, on a wire that the router drew 136 um
# long on M2 and M3, gave them 162 ps of clock slew at TT in run F5 (169 ps at SS), against the
# 60 ps limit. Such a register goes to the nearest leaf of the same gate within 25 um whose registers
# arrive within 15 ps of its own leaf's. Where there is none, the leaf is split: a copy of its
# buffer on the same parent net, placed at the far registers' centre, drives them. The ECO's new
# route of the leaf alone was no shorter in run F5 (187 ps at TT on 3 pins).
set clock_slew_bound 58
set leaves {}
foreach output [clock_buffer_outputs $block] {
  dict set leaves [[$output getNet] getName] [list [inst_center [$output getInst]] {} 0 \
    [tree_source [$output getNet]]]
}
set far_pins {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  lassign [dict get $leaves [$net getName]] center arrivals count source
  dict set leaves [$net getName] [list $center [lappend arrivals $arrival] [incr count] $source]
  if {[get_property $pin slew_max] > $clock_slew_bound} {
    lappend far_pins [list $pin $arrival]
  }
}
set near_limit [ord::microns_to_dbu 25.0]
set rehung 0
set split_leaves {}
foreach entry $far_pins {
  lassign $entry pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set position [inst_center [$iterm getInst]]
  lassign [dict get $leaves [$old_net getName]] old_center old_arrivals old_count old_source
  set own [lindex [lsort -real $old_arrivals] [expr {$old_count / 2}]]
  set best ""
  set best_cost 1e30
  dict for {name leaf} $leaves {
    lassign $leaf center arrivals count source
    if {$name eq [$old_net getName] || $source ne $old_source || $count == 0 || $count >= 32} {
      continue
    }
    set distance [expr {abs([lindex $center 0] - [lindex $position 0]) \
      + abs([lindex $center 1] - [lindex $position 1])}]
    set offset [expr {abs([lindex [lsort -real $arrivals] [expr {$count / 2}]] - $own)}]
    if {$distance > $near_limit || $offset > 15.0} {
      continue
    }
    set cost [expr {$offset + $distance / double([ord::microns_to_dbu 1.0])}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::info FLW 94 [format "%s: clock slew %.0f ps at SS, no leaf near, %s split" \
      [get_full_name $pin] [get_property $pin slew_max] [$old_net getName]]
    dict lappend split_leaves [$old_net getName] $iterm
    continue
  }
  utl::info FLW 95 [format "%s: clock slew %.0f ps at SS, from %s to %s" [get_full_name $pin] \
    [get_property $pin slew_max] [$old_net getName] $best]
  move_pin $iterm [$block findNet $best]
  incr rehung
}
set leaf_splits 0
dict for {name iterms} $split_leaves {
  set old_net [$block findNet $name]
  set driver [net_driver $old_net]
  set parent [[[$driver getInst] findITerm A] getNet]
  set master [[$driver getInst] getMaster]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr leaf_splits
  set inst [odb::dbInst_create $block $master eco_clock_split_$leaf_splits]
  $inst setLocation [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set movable [$inst getName] 1
  set net [odb::dbNet_create $block eco_clock_split_net_$leaf_splits]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  reroute_net $parent
  foreach iterm $iterms {
    move_pin $iterm $net
  }
  utl::info FLW 110 "$name: [llength $iterms] registers on eco_clock_split_$leaf_splits\
    ([$master getName]) from [$parent getName]"
}

# chain ends
# The register that drives a scan_out port is a port register. In run F5 a chain ended on a
# read-data register behind an SRAM read-clock gate, 104 ps after the mean arrival against the
# 53.6 ps limit. Such a chain ends instead on one of its own rising-edge registers near the mean,
# taken out of its place in the chain.
set end_bound 35.0
set end_window 8.0
# A chain end far from its port path leaves a long scan net behind, which a buffer halves: in
# run F6's revision B two such nets reached 525 and 510 ps of slew at SS.
set end_wire [ord::microns_to_dbu 20.0]
set register_pins {}
set domains {}
foreach pin [all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  dict set register_pins $name $pin
  dict set domains $name [get_name [lindex [get_property $pin clocks] 0]]
}
# clock net that a clock gate drives through buffers
proc gated_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set chain_ends 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  # back from the port through its buffers to the last register
  # The link is the input of the buffer nearest the register whose output reaches the port alone.
  # Repair can share a buffer between the port and functional loads, and moving its input in run
  # F5's ECO changed the next state of 271 registers.
  set link ""
  set exclusive 1
  set net [$bterm getNet]
  set last ""
  for {set depth 0} {$depth < 16 && $last eq ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set last $inst
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      if {$exclusive} {
        set link [$inst findITerm A]
      }
      set net [[$inst findITerm A] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1 || [llength [$net getBTerms]] > 0} {
        set exclusive 0
      }
    } else {
      break
    }
  }
  if {$last eq "" || $link eq ""} {
    utl::warn FLW 96 "[$bterm getName]: no buffered path from a scan register"
    continue
  }
  set clock [lindex [get_property [dict get $register_pins [$last getName]] clocks] 0]
  set mean [mean_clock_arrival [get_name $clock] $slow_corner]
  set arrival [get_property [dict get $register_pins [$last getName]] arrival_max_rise]
  if {abs($arrival - $mean) <= $end_bound} {
    continue
  }

  # the chain, head first
  set chain [list $last]
  set element $last
  for {set depth 0} {$depth < 4096} {incr depth} {
    set buffers {}
    set element [scan_source [[scan_input $element] getNet] buffers]
    if {$element eq "" || ![dict exists $register_pins [$element getName]] && \
        ![string match DLL* [[$element getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $element]
  }

  set link_position [inst_center [$link getInst]]
  set best ""
  set best_distance 1e30
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set candidate [lindex $chain $index]
    set next [lindex $chain [expr {$index + 1}]]
    if {![string match SDFH* [[$candidate getMaster] getName]]
        || ![dict exists $register_pins [$next getName]] && ![string match DLL* [[$next getMaster] getName]]} {
      continue
    }
    set pin [dict get $register_pins [$candidate getName]]
    if {[dict get $domains [$candidate getName]] ne [get_name $clock]
        || [crossing_receiver $candidate $domains]} {
      continue
    }
    # The shift models are written with every clock gate's SE at 1, where the kit's ICG passes no
    # rising edge, so a chain that ended behind a gate would lose its scan_out arc (run F11, B).
    if {[gated_clock [[$candidate findITerm CLK] getNet]]} {
      continue
    }
    set candidate_arrival [get_property $pin arrival_max_rise]
    if {$candidate_arrival eq "" || abs($candidate_arrival - $mean) > $end_window} {
      continue
    }
    set position [inst_center $candidate]
    set distance [expr {abs([lindex $position 0] - [lindex $link_position 0]) \
      + abs([lindex $position 1] - [lindex $link_position 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 97 [format "%s: last register %s at %.1f ps against a mean of %.1f ps, none near the mean" \
      [$bterm getName] [$last getName] $arrival $mean]
    continue
  }
  set chosen [lindex $chain $best]
  set next [lindex $chain [expr {$best + 1}]]
  set chosen_input [[$chosen findITerm SI] getNet]
  set next_input [[scan_input $next] getNet]
  set last_output [$link getNet]
  move_pin [scan_input $next] $chosen_input
  move_pin [$chosen findITerm SI] $last_output
  move_pin $link $next_input
  incr chain_ends
  set driver [net_driver $next_input]
  if {$driver ne ""} {
    lassign [inst_center [$driver getInst]] driver_x driver_y
    lassign [inst_center [$link getInst]] link_x link_y
    if {abs($driver_x - $link_x) + abs($driver_y - $link_y) > $end_wire} {
      incr splits
      insert_buffer -load_pins [list "[[$link getInst] getName]/[[$link getMTerm] getName]"] \
        -buffer_cell $split_cell \
        -location [list [ord::dbu_to_microns [expr {($driver_x + $link_x) / 2}]] \
          [ord::dbu_to_microns [expr {($driver_y + $link_y) / 2}]]] \
        -buffer_name eco_split_$splits -net_name eco_split_net_$splits
      utl::info FLW 109 "[$bterm getName]: port path split by eco_split_$splits"
    }
  }
  utl::info FLW 98 [format "%s: ends on %s at %.1f ps instead of %s at %.1f ps (mean %.1f ps)" \
    [$bterm getName] [$chosen getName] [get_property [dict get $register_pins [$chosen getName]] \
    arrival_max_rise] [$last getName] $arrival $mean]
}

utl::info FLW 99 "$splits long nets split, $rehung clock pins on a nearer leaf, $leaf_splits leaves split,\
  $chain_ends chains ending nearer the mean"
