source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_swapped.odb 6_0_swapped.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_swap_in.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc

proc report_slack {when} {
  utl::info FLW 82 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_slack "after the Vt swaps"

set block [ord::get_db_block]

# The fillers come out for the new cells, and the incremental global route records every net
# that the edits touch.
remove_fillers
global_route -start_incremental

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

set rerouted {}
set movable {}
source $::env(FLOW_DIR)/eco_edits.tcl
report_slack "after the edits"

# Hold misses that the swaps left get delay cells in front of the failing register pin, one a
# round, on routed wires. A delay cell goes in only where the pin's setup slack stays above the
# margin by more than the cell's slow-corner delay. Slacks are in ps.
set delay_cell HB4xp67_ASAP7_75t_R
set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + 90}]
set hold_target $::env(HOLD_SLACK_MARGIN)
set added 0
set skipped {}
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 \
    -endpoint_path_count 1]
  set pins {}
  foreach end $ends {
    lappend pins [get_full_name [$end pin]]
  }
  set changed 0
  foreach pin_name $pins {
    if {[dict exists $skipped $pin_name]} {
      continue
    }
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} {
      dict set skipped $pin_name $setup
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set rerouted [[$iterm getNet] getName] 1
    set location [[$iterm getInst] getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    incr added
    insert_buffer -load_pins $pin_name -buffer_cell $delay_cell -location [list $x $y] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr changed
  }
  report_slack "hold round $round, $changed delay cells"
  if {$changed == 0} {
    break
  }
}
dict for {pin_name setup} $skipped {
  utl::warn FLW 84 "$pin_name misses hold with setup slack $setup ps, no delay cell"
}

# Only the new cells may move: the others are locked around the legalization.
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]] && ![dict exists $movable [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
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

# The nets that lost a pin are routed again from scratch, the new nets for the first time.
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]] || [dict exists $movable [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
if {[dict size $rerouted] == 0} {
  utl::info FLW 83 "no edits and no delay cells, nothing routed again"
  global_route -end_incremental
  close [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A detailed route of the whole block would sweep the whole die, so the changed nets are routed
# in a session of their own (flow/eco_route.py) on a copy of the block cut down to windows around
# them, with every other wire held as a fixed obstruction, and only their wires come back.
set route_nets $::env(RESULTS_DIR)/6_0_eco_nets.txt
set route_in $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
set route_out $::env(RESULTS_DIR)/6_0_eco_routed.odb
set route_log $::env(LOG_DIR)/6_0_eco_route.log
set drc_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
# window margin around each changed net's guides and pins, um
set window_margin 5

# nets added to the route after a failed attempt get new guides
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
for {set attempt 1} {1} {incr attempt} {
  set stream [open $route_nets w]
  puts $stream [join [lsort [dict keys $rerouted]] \n]
  close $stream
  write_db $route_in
  file delete -force $route_out $drc_report
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    -python $::env(FLOW_DIR)/eco_route.py $route_in $route_nets $route_out $drc_report $window_margin \
    $::env(NUM_CORES) \
    >& $route_log}]
  set stream [open $route_log]
  set route_text [read $stream]
  close $stream
  if {!$failed && [file exists $route_out]} {
    break
  }
  # A violation against a held net's wires is cleared by routing that net again as well.
  if {$attempt < 3 && [file exists $drc_report]} {
    set stream [open $drc_report]
    set report [read $stream]
    close $stream
    set added_nets {}
    foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $report] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted $name]
            && [lsearch -exact $added_nets $name] < 0} {
          lappend added_nets $name
        }
      }
    }
    if {[llength $added_nets] > 0} {
      utl::warn FLW 108 "[llength $added_nets] held nets in routing violations are routed again: $added_nets"
      route_again $added_nets
      continue
    }
  }
  # A pin without an access point (DRT-1231) on a net outside the list stops the router, so that
  # net is routed again as well.
  if {$attempt < 3 && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_text -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"
        && ![dict exists $rerouted [[$iterm getNet] getName]]} {
      set net [$iterm getNet]
      utl::warn FLW 87 "$pin_name has no access point, [$net getName] is routed again"
      route_again [list [$net getName]]
      continue
    }
  }
  regexp {eco_route: [^\n]*} $route_text reason
  utl::error FLW 86 "route of the changed nets failed ([expr {[info exists reason] ? $reason : "no result"}]), see $route_log"
}
puts [lindex [regexp -all -inline {eco_route: [^\n]*} $route_text] end]

# wires of the changed nets back into the block; the decoder's getRect has no Tcl binding, so the
# patch offsets come from the raw wire data (opcode 14 and three operands) in the decoder's order
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $route_out
set routed_block [[$routed_db getChip] getBlock]
set tech [ord::get_db_tech]
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
foreach name [lsort [dict keys $rerouted]] {
  set source [[$routed_block findNet $name] getWire]
  set patches {}
  for {set index 0} {$index < [$source length]} {incr index} {
    if {([$source getOpcode $index] & 31) == 14} {
      lappend patches [list [$source getData $index] [$source getData [expr {$index + 1}]] \
        [$source getData [expr {$index + 2}]] [$source getData [expr {$index + 3}]]]
    }
  }
  $encoder begin [odb::dbWire_create [$block findNet $name]]
  $decoder begin $source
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
        utl::error FLW 88 "$name: wire opcode $opcode from the router not copied"
      }
  }
  $encoder end
}
odb::dbDatabase_destroy $routed_db

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
if {$antenna_nets > 0} {
  utl::error FLW 89 "$antenna_nets nets with antenna violations, see $::env(REPORTS_DIR)/6_0_eco_antennas.log"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 85 "$added delay cells ($delay_cell), [dict size $rerouted] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
