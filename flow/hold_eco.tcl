source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_swapped.odb 6_0_swapped.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_swap_in.spef
}

proc report_slack {when} {
  utl::info FLW 82 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_slack "after the Vt swaps"

# Hold misses that the swaps left get delay cells in front of the failing register pin, one a
# round, on routed wires. A delay cell goes in only where the pin's setup slack stays above the
# margin by more than the cell's slow-corner delay. Slacks are in ps.
set delay_cell HB4xp67_ASAP7_75t_R
set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + 90}]
set hold_target $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]

set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 \
  -endpoint_path_count 1]
if {[llength $ends] == 0} {
  utl::info FLW 83 "no hold slack under $hold_target ps, no delay cells"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# The fillers come out for the new cells, and the incremental global route records every net
# that the edits touch.
remove_fillers
global_route -start_incremental

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

set added 0
set skipped {}
set rerouted {}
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

# The nets that lost a pin are routed again from scratch, the new nets for the first time.
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
}
if {$violations > 0} {
  utl::error FLW 86 "$violations routing violations after the delay cells, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 85 "$added delay cells ($delay_cell), [dict size $rerouted] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
