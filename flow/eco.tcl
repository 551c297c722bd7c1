source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics at both corners
# One SPEF read for all corners left the fast corner's hold a few ps off sign-off's, so each
# corner reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_in.spef
}

proc eco_report {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 70 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $when [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
eco_report "routed database"

# cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed database
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

# only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 71 "[llength $changed] cells new or resized"

# wires of every net whose pins changed or moved are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    set moved [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 72 "[dict size $nets] nets routed again"
global_route -end_incremental

# the detailed route stage's own settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the result takes the place of the fill stage, so that the final report and GDS follow as usual
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco_out.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco_out.spef
}
eco_report "after the repair"
