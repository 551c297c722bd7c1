# The ECO `refresh` on a revision's routed database as the eco variant leaves it: the netlist
# edits of eco/refresh_edits.tcl, the new cells placed in free sites next to the cells that they
# connect to with every other cell locked, the new registers clocked from a leaf of the tree that
# clocks their neighbours and stitched into the nearest scan chain, hold repaired on the endpoints
# that the edits reach, and only the touched nets routed again, in windows, as the hold ECO routes
# its delay cells (flow/refresh_route.py on flow/eco_route.py's windows). Writes 6_1_fill.odb and .sdc for the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_refresh_in.odb 6_0_refresh_in.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_refresh_in.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(FLOW_DIR)/scan_procs.tcl

proc refresh_slack {when} {
  utl::info FLW 210 [format "refresh, %s: setup WNS %.1f ps, hold WNS %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
refresh_slack "at the start"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set stream [open $::env(RESULTS_DIR)/6_0_refresh_start_cells.txt w]
puts $stream [join [lsort [dict keys $old_insts]] \n]
close $stream
set rerouted {}
set movable {}
source $::env(PROJECT_DIR)/eco/refresh_edits.tcl

# ---------------------------------------------------------------------------------------------
# placement: each new cell at the mean of the cells that it connects to, over nets of at most 24
# pins, the new cells' own places iterated; then legalization moves only the new cells
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $::refresh_new {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {![dict exists $old_insts [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [center $neighbour] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set master [$inst getMaster]
      $inst setLocation [expr {int($sx / $count - [$master getWidth] / 2)}] \
        [expr {int($sy / $count - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $::refresh_new {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 211 "refresh: [$inst getName] connects to no placed cell"
  }
}

proc legalize_new {} {
  global block old_insts
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}
legalize_new

# inputs that take the copy of a high-fanout net nearest to their cell
foreach pair $::refresh_nearest {
  lassign $pair iterm net
  set copy [nearest_copy $net [center [$iterm getInst]]]
  if {$copy ne [$iterm getNet]} {
    repin $iterm $copy
  }
}

# ---------------------------------------------------------------------------------------------
# clock: each new register on a leaf of the tree that clocks the registers of its module from the
# clock port, with no clock gate between, the leaf whose buffer is nearest and that has taken fewer
# than six of the new registers
proc flop_module {inst} {
  return [lindex [split [$inst getName] /] 0]
}
proc gated_leaf {net} {
  # the first cell above the leaf that is not a clock buffer: a clock gate, or none for the port
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set module_flops {}
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set module [flop_module $inst]
  dict lappend module_flops $module $inst
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && ![dict exists $leaves $module [$clock_net getName]]} {
    dict set leaves $module [$clock_net getName] [expr {[gated_leaf $clock_net] ? "" : $clock_net}]
  }
}
set leaf_taken {}
foreach flop $::refresh_flops {
  set module [flop_module $flop]
  lassign [center $flop] fx fy
  set best ""
  set best_distance ""
  dict for {name net} [dict get $leaves $module] {
    if {$net eq "" || ([dict exists $leaf_taken $name] && [dict get $leaf_taken $name] >= 6)} {
      continue
    }
    lassign [center [[driver_of $net] getInst]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 212 "refresh: no free leaf of the ungated tree of $module for [$flop getName]"
  }
  dict incr leaf_taken [$best getName]
  [$flop findITerm CLK] connect $best
  reroute_net $best
  utl::info FLW 213 [format "refresh: %s on %s, %.1f um from its buffer" [$flop getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# scan: per module, the chain link nearest to the module's new registers whose both ends are
# rising-edge flip-flops of the module, opened and the new registers strung into it in
# nearest-neighbour order from its source, so that no lock-up latch is needed; each takes the scan
# enable of its nearest old register
set sinks {}
set groups {}
set new_enables {}
foreach flop $::refresh_flops {
  dict lappend groups [flop_module $flop] $flop
}
dict for {module flops} $groups {
  set sx 0.0
  set sy 0.0
  foreach flop $flops {
    lassign [center $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $flops]}]
  set cy [expr {$sy / [llength $flops]}]
  set link ""
  set link_distance ""
  foreach inst [dict get $module_flops $module] {
    set buffers {}
    set source [scan_source [[$inst findITerm SI] getNet] buffers]
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$link_distance eq "" || $distance < $link_distance} {
      set link [list $source $inst]
      set link_distance $distance
    }
  }
  if {$link eq ""} {
    utl::error FLW 214 "refresh: no scan link between rising-edge registers of $module"
  }
  lassign $link source sink
  set order {}
  set left $flops
  lassign [center $source] px py
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [center [lindex $left $index]] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best_index]
    lappend order $flop
    set left [lreplace $left $best_index $best_index]
    lassign [center $flop] px py
  }
  set chain_net [[$sink findITerm SI] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $chain_net
    reroute_net $chain_net
    set chain_net [[$flop findITerm QN] getNet]
    lassign [center $flop] fx fy
    set nearest ""
    set nearest_distance ""
    foreach old [dict get $module_flops $module] {
      lassign [center $old] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $old
        set nearest_distance $distance
      }
    }
    set enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    reroute_net $enable
    dict lappend new_enables [$enable getName] [$flop findITerm SE]
  }
  repin [$sink findITerm SI] $chain_net
  lappend sinks $sink
  utl::info FLW 215 "refresh: [llength $order] registers of $module in the scan chain between [$source getName] and [$sink getName]"
}

# ---------------------------------------------------------------------------------------------
# slew: a net that a new cell drives to more than eight loads gets a buffer for each group of at
# most eight, and an old register's output that the edits gave two or more new loads gets a buffer
# for them, so that the old paths from it keep their load
set buffer_count 0
proc buffer_loads {pins cell {at ""}} {
  global dbu buffer_count
  set sx 0.0
  set sy 0.0
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {$at ne ""} {
    set sx [expr {[lindex $at 0] * [llength $pins]}]
    set sy [expr {[lindex $at 1] * [llength $pins]}]
  }
  incr buffer_count
  set names {}
  foreach iterm $pins {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -load_pins $names -buffer_cell $cell \
    -location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]] \
    -buffer_name eco_refresh_buffer_$buffer_count -net_name eco_refresh_buffer_net_$buffer_count
  foreach iterm $pins {
    reroute_net [$iterm getNet]
  }
}
# loads in groups of at most eight along the longer side of their spread, one buffer a group
# (with `always`, a buffer also for a single group)
proc buffer_groups {loads cell {always 0}} {
  if {[llength $loads] <= 8 && !$always} {
    return
  }
  set keyed {}
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap item $keyed {lindex $item 0}]]
  set ys [lsort -integer [lmap item $keyed {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set count [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  for {set index 0} {$index < [llength $sorted]} {incr index $size} {
    buffer_loads [lrange $sorted $index [expr {$index + $size - 1}]] $cell
  }
}
set new_names {}
foreach inst $::refresh_new {
  dict set new_names [$inst getName] 1
}
foreach inst $::refresh_new {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 8} {
    buffer_groups $loads BUFx4f_ASAP7_75t_$::refresh_logic_vt
  }
}
# the new registers' scan enables: each enable net that took new registers drives them through
# buffers of at most eight, since the net's own buffer was sized for its old loads (run E2: 445 ps
# of slew on the SE of revision B's new counter flip-flops)
dict for {name pins} $new_enables {
  if {[llength $pins] >= 2} {
    buffer_groups $pins BUFx2_ASAP7_75t_$::refresh_logic_vt 1
  }
}
# A net that an old cell drives and that new cells load (clock, scan-in and scan-enable pins aside)
# gives those loads buffers of their own, so that the old paths keep their load and wire: the loads
# of each module, two or more, one buffer among them (more than eight, buffers of eight); a single
# load that is a new register's input, or whose driver's old paths are critical, one buffer beside
# the driver (run E3: -65 ps on an old path from a stage register that one new compare loaded,
# -20 ps into a clock gate's enable that a new register loaded). Run E4 put every buffer beside its
# driver and every compare's XNOR beside its register: the head's bits then drove the far banks
# through one buffer (372 ps of slew, -61 ps on the set compare) and revision B's staging buffer
# did not route.
# old paths through a driver with less setup slack than this (ps, the old nets' extracted
# parasitics, the new loads as pins) count as critical
set single_load_slack 100
set driven_loads {}
foreach inst $::refresh_new {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $new_names [[$driver getInst] getName]]} {
      continue
    }
    dict lappend driven_loads [$net getName] $iterm
  }
}
dict for {name loads} $driven_loads {
  set driver [driver_of [[lindex $loads 0] getNet]]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set old_slack [get_property $driver_pin slack_max]
    if {[string match SDF* [[[$load getInst] getMaster] getName]]
        || ($old_slack ne "" && $old_slack < $single_load_slack)} {
      buffer_loads $loads BUFx2_ASAP7_75t_$::refresh_logic_vt [center [$driver getInst]]
    }
    continue
  }
  set by_module {}
  foreach iterm $loads {
    dict lappend by_module [lindex [split [[$iterm getInst] getName] /] 0] $iterm
  }
  dict for {module group} $by_module {
    if {[llength $group] > 8} {
      buffer_groups $group BUFx4f_ASAP7_75t_$::refresh_logic_vt
    } elseif {[llength $group] >= 4} {
      buffer_loads $group BUFx4f_ASAP7_75t_$::refresh_logic_vt
    } elseif {[llength $group] >= 2} {
      buffer_loads $group BUFx2_ASAP7_75t_$::refresh_logic_vt
    }
  }
}
utl::info FLW 224 "refresh: $buffer_count buffers on the new loads"
legalize_new

# ---------------------------------------------------------------------------------------------
# hold on the endpoints that the edits reach, with delay cells as the hold ECO places them; a net
# that an edit changed reads as bare pin loads until the sign-off extraction
refresh_slack "after the edits"
# the register pins that the new cells reach through logic
proc reached_endpoints {starts} {
  set endpoints {}
  set seen {}
  set todo $starts
  while {[llength $todo] > 0} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]
            || [string match ICG* $master] || [string match fakeram* $master]} {
          dict set endpoints "[$load getName]/[[$iterm getMTerm] getName]" 1
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend todo $load
        }
      }
    }
  }
  return [dict keys $endpoints]
}
# with the new registers' own inputs, whose D can come straight from old logic (run E3: -20 ps of
# hold at revision A's bank_clocked and head_loaded, which take a clock gate's enable)
set endpoint_names {}
foreach name [reached_endpoints $::refresh_new] {
  dict set endpoint_names $name 1
}
foreach sink $sinks {
  dict set endpoint_names [$sink getName]/SI 1
}
foreach flop $::refresh_flops {
  foreach pin {D SI SE} {
    dict set endpoint_names [$flop getName]/$pin 1
  }
}
set endpoints {}
foreach name [dict keys $endpoint_names] {
  lappend endpoints [get_pins $name]
}
set worst_setup ""
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack ne "" && ($worst_setup eq "" || $slack < $worst_setup)} {
    set worst_setup $slack
  }
}
utl::info FLW 216 "refresh: [llength $endpoints] endpoints reached by the edits, worst setup slack $worst_setup ps"

set delay_cell HB4xp67_ASAP7_75t_R
set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + 90}]
set hold_target $::env(HOLD_SLACK_MARGIN)
set added 0
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $hold_target} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} {
      utl::warn FLW 217 "refresh: [get_full_name $pin] misses hold by $hold ps with setup slack $setup ps, no delay cell"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set rerouted [[$iterm getNet] getName] 1
    lassign [center [$iterm getInst]] x y
    incr added
    insert_buffer -load_pins [get_full_name $pin] -buffer_cell $delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_refresh_hold_$added -net_name eco_refresh_hold_net_$added
    incr changed
  }
  refresh_slack "hold round $round, $changed delay cells"
  if {$changed == 0} {
    break
  }
}
if {$added > 0} {
  legalize_new
}
# the worst setup path as the session times it here (new nets as bare pin loads), for the log
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------------------------------------
# A new cell's pins on M2 and above (the scan flip-flop's D, SE and SI) can fall under another
# net's wire: that net is routed again as well.
set stream [open $::env(RESULTS_DIR)/6_0_refresh_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    puts $stream [$inst getName]
  }
}
close $stream
write_db $::env(RESULTS_DIR)/6_0_refresh_placed.odb
set conflicts [exec openroad -python -exit -no_splash -no_init $::env(PROJECT_DIR)/eco/refresh_pin_conflicts.py \
  $::env(RESULTS_DIR)/6_0_refresh_placed.odb $::env(RESULTS_DIR)/6_0_refresh_new_cells.txt 2>@1]
set conflicted 0
foreach line [split $conflicts \n] {
  if {[regexp {^conflict (\S+)$} $line -> name]} {
    dict set rerouted $name 1
    incr conflicted
  } elseif {[regexp {^conflicts: } $line]} {
    puts $line
  }
}
if {![regexp {conflicts: } $conflicts]} {
  utl::error FLW 225 "refresh: the pin-conflict search gave no result: [string range $conflicts 0 400]"
}
utl::info FLW 226 "refresh: $conflicted nets under the new cells' upper pins are routed again"
if {[info exists ::env(REFRESH_STOP_BEFORE_ROUTE)]} {
  utl::info FLW 227 "refresh: stopped before the route, as REFRESH_STOP_BEFORE_ROUTE asks"
  exit
}

# ---------------------------------------------------------------------------------------------
# route: every net of a new or moved cell and every net whose pins changed, alone, in windows
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset rerouted $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_nets $::env(RESULTS_DIR)/6_0_eco_nets.txt
set pending_nets $::env(RESULTS_DIR)/6_0_eco_pending_nets.txt
set route_in $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
set route_out $::env(RESULTS_DIR)/6_0_eco_routed.odb
set check_in $::env(RESULTS_DIR)/6_0_eco_check.odb
set drc_report $::env(REPORTS_DIR)/6_0_refresh_route_drc.rpt
set check_report $::env(REPORTS_DIR)/6_0_refresh_check_drc.rpt
set window_margin 5

# nets whose wires go again, ahead of the next attempt
proc route_again {names} {
  global block rerouted
  global_route -start_incremental
  foreach name $names {
    dict set rerouted $name 1
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# wires of routed nets back into the block, patches from the raw wire data in the decoder's order
proc copy_wires {routed_file names} {
  global block
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $routed_file
  set routed_block [[$routed_db getChip] getBlock]
  set tech [ord::get_db_tech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  foreach name [lsort $names] {
    set source_net [$routed_block findNet $name]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      utl::error FLW 229 "refresh: $name has no wire in $routed_file"
    }
    set source_wire [$source_net getWire]
    set patches {}
    for {set index 0} {$index < [$source_wire length]} {incr index} {
      if {([$source_wire getOpcode $index] & 31) == 14} {
        lappend patches [list [$source_wire getData $index] [$source_wire getData [expr {$index + 1}]] \
          [$source_wire getData [expr {$index + 2}]] [$source_wire getData [expr {$index + 3}]]]
      }
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    $decoder begin $source_wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $odb::dbWireDecoder_PATH {
          $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        } \
        $odb::dbWireDecoder_POINT {
          $encoder addPoint {*}[$decoder getPoint]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          $encoder addPoint {*}[$decoder getPoint_ext]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_RECT {
          $encoder addRect {*}[lindex $patches 0]
          set patches [lrange $patches 1 end]
        } \
        default {
          utl::error FLW 221 "refresh: $name: wire opcode $opcode from the router not copied"
        }
    }
    $encoder end
  }
  odb::dbDatabase_destroy $routed_db
}

# the signal nets that a router's report names in its markers, each marker's list of nets apart
proc marker_nets {report_file} {
  global block
  set stream [open $report_file]
  set report [read $stream]
  close $stream
  set markers {}
  foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $report] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $name
      }
    }
    lappend markers [lsort -unique $nets]
  }
  return $markers
}

# The first attempt routes every touched net. An attempt that ends with markers routes every
# touched net again, with the held nets of its markers, which the router may not move otherwise:
# in run E6 such attempts on revision B left 70, 42 and 2 markers, while attempts that routed only
# the markers' nets (and the touched nets beside them) among the fixed wires of the rest ended with
# more markers than they began with, three times. A clean attempt is followed by the router's
# checker on the whole block, since the window route sees the held wires as fixed supply shapes and
# misses end-of-line rules against them (run E5: 4 M3 end-of-line markers at a new AND that
# sign-off found); only the nets of those markers are routed again, every other net keeping its
# wires from the attempt that routed it.
set pending [lsort [dict keys $rerouted]]
set last_markers ""
set routed_list [open $::env(RESULTS_DIR)/6_0_eco_routed_list.txt w]
set checks 0
set max_attempts 12
set max_checks 4
for {set attempt 1} {1} {incr attempt} {
  set stream [open $pending_nets w]
  puts $stream [join $pending \n]
  close $stream
  write_db $route_in
  file delete -force $route_out $drc_report
  utl::info FLW 230 "refresh: route attempt $attempt, [llength $pending] nets, window margin $window_margin um"
  set route_log $::env(LOG_DIR)/6_0_refresh_route_$attempt.log
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    -python $::env(FLOW_DIR)/refresh_route.py $route_in $pending_nets $route_out $drc_report \
    $window_margin $::env(NUM_CORES) >& $route_log}]
  set stream [open $route_log]
  set route_text [read $stream]
  close $stream
  set violations [regexp {refresh_route: \d+ routing violations} $route_text]
  if {[file exists $route_out] && (!$failed || $violations)} {
    copy_wires $route_out $pending
    # each attempt's result and nets, which the ECO-wire check compares the final wires with
    file rename -force $route_out $::env(RESULTS_DIR)/6_0_eco_routed_$attempt.odb
    file copy -force $pending_nets $::env(RESULTS_DIR)/6_0_eco_nets_$attempt.txt
    puts $routed_list "6_0_eco_routed_$attempt.odb 6_0_eco_nets_$attempt.txt"
    flush $routed_list
  }
  set fix {}
  if {!$failed && [file exists $::env(RESULTS_DIR)/6_0_eco_routed_$attempt.odb]} {
    puts [lindex [regexp -all -inline {refresh_route: [^\n]*} $route_text] end]
    # the router's checker on the whole block, markers of a touched net only, and none on the edge
    # of a check tile (the block had none before the ECO, and a bare check also reports false
    # markers at its tiles' edges: flow/route_check.py)
    write_db $check_in
    file delete -force $check_report
    set check_log $::env(LOG_DIR)/6_0_refresh_check_$attempt.log
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        -python $::env(FLOW_DIR)/route_check.py $check_in $check_report $::env(NUM_CORES) >& $check_log}]
        || ![file exists $check_report]} {
      utl::error FLW 231 "refresh: the router's check of the whole block did not run, see $check_log"
    }
    incr checks
    set touched_markers 0
    foreach nets [marker_nets $check_report] {
      set touched 0
      foreach name $nets {
        incr touched [dict exists $rerouted $name]
      }
      if {$touched} {
        incr touched_markers
        lappend fix {*}$nets
      }
    }
    utl::info FLW 232 "refresh: the router's check of the whole block: $touched_markers markers on touched nets"
    if {[llength $fix] == 0} {
      break
    }
    # markers that rounds of their own do not clear are left to sign-off's routing check, which
    # judges the final database (a bare check also reports false markers at its tiles' edges)
    if {$checks >= $max_checks || $attempt >= $max_attempts} {
      utl::warn FLW 234 "refresh: $touched_markers markers on touched nets left after $checks checks of the whole block, see $check_report: [lsort -unique $fix]"
      break
    }
  } elseif {[file exists $drc_report] && $violations} {
    foreach nets [marker_nets $drc_report] {
      lappend fix {*}$nets
    }
    foreach {match name} [regexp -all -inline {refresh_route: bad route (\S+):} $route_text] {
      lappend fix $name
    }
  } elseif {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      utl::warn FLW 219 "refresh: $pin_name has no access point, [[$iterm getNet] getName] is routed again"
      lappend fix [[$iterm getNet] getName] {*}$pending
    }
  }
  set fix [lsort -unique $fix]
  if {[llength $fix] > 0 && $attempt >= $max_attempts} {
    regexp {refresh_route: [^\n]*} $route_text reason
    utl::error FLW 220 "refresh: route of the changed nets not clean after $attempt attempts\
 ([expr {[info exists reason] ? $reason : "no result"}]), see $route_log"
  }
  if {[llength $fix] == 0} {
    regexp {refresh_route: [^\n]*} $route_text reason
    utl::error FLW 220 "refresh: route of the changed nets failed ([expr {[info exists reason] ? $reason : "no result"}]), see $route_log"
  }
  # the same nets again give the same result, so the router gets wider windows
  if {$fix eq $last_markers} {
    incr window_margin 5
  }
  set last_markers $fix
  # after the router's own markers every touched net goes again (see above)
  if {$violations} {
    set fix [lsort -unique [concat $fix [dict keys $rerouted]]]
  }
  set held 0
  foreach name $fix {
    incr held [expr {![dict exists $rerouted $name]}]
  }
  utl::warn FLW 218 "refresh: [llength $fix] nets in markers ($held of them held until now) are routed again: $fix"
  route_again $fix
  set pending $fix
}
close $routed_list
set stream [open $route_nets w]
puts $stream [join [lsort [dict keys $rerouted]] \n]
close $stream
utl::info FLW 233 "refresh: routed in $attempt attempts, $checks checks of the whole block"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_refresh_antennas.log]
if {$antenna_nets > 0} {
  utl::error FLW 222 "refresh: $antenna_nets nets with antenna violations, see $::env(REPORTS_DIR)/6_0_refresh_antennas.log"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 223 "refresh: [llength $::refresh_new] cells added, $added delay cells, [dict size $rerouted] nets routed again"

set stream [open $::env(RESULTS_DIR)/6_0_refresh_removed_nets.txt w]
puts $stream [join [lsort $::refresh_removed_nets] \n]
close $stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
