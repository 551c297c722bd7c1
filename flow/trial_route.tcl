set platform $::env(FLOW_HOME)/platforms/asap7
set case $::env(TRIAL_CASE)
set views $::env(TRIAL_VIEWS)
set out $::env(TRIAL_OUT)
set start [clock seconds]
set_thread_count $::env(THREADS)

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc trial_die_area {x0 y0 x1 y1} {
  [ord::get_db_block] setDieArea [odb::new_Rect [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}

proc trial_tracks {} {
  source $::platform/openRoad/make_tracks.tcl
}

proc supply_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  set wires [$net getSWires]
  if {[llength $wires] > 0} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

proc trial_strap {net layer x0 y0 x1 y1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbSBox_create [supply_wire $net] $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# one V8 array per strap crossing, its cuts on a pitch that the deck's V8 spacing accepts
proc trial_via_array {net x0 y0 x1 y1 cut pitch enclosure} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set columns [expr {int(floor(($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1e-6)) + 1}]
  set rows [expr {int(floor(($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1e-6)) + 1}]
  set name "trial_v8_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer M8]
    $params setCutLayer [$tech findLayer V8]
    $params setTopLayer [$tech findLayer M9]
    $params setXCutSize [dbu $cut]
    $params setYCutSize [dbu $cut]
    $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
    $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
    set x_enclosure [dbu [expr {($x1 - $x0 - ($columns - 1) * $pitch - $cut) / 2}]]
    set y_enclosure [dbu [expr {($y1 - $y0 - ($rows - 1) * $pitch - $cut) / 2}]]
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
    $via setViaParams $params
  }
  odb::dbSBox_create [supply_wire $net] $via [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]] STRIPE
}

proc trial_supply_port {net layer x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $pin setPlacementStatus FIRM
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/pombal_btb.lef
read_verilog $case/pombal_btb_trial.v
link_design pombal_btb_trial

# floorplan and ports
source $case/trial_floorplan.tcl

# supply
foreach {name type} {VDD POWER VSS GROUND} {
  set net [[ord::get_db_block] findNet $name]
  $net setSpecial
  $net setSigType $type
  [[ord::get_db_block] findBTerm $name] setSigType $type
}
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
global_connect
source $case/trial_grid.tcl

write_db $out/trial_floorplan.odb

# route
set_routing_layers -signal M4-M7
# TRIAL_DROUTE_END_ITER cuts detailed route short, for a trial whose failure is known, and still
# leaves its violation report
set end_iteration {}
if {[info exists ::env(TRIAL_DROUTE_END_ITER)] && $::env(TRIAL_DROUTE_END_ITER) != ""} {
  set end_iteration [list -droute_end_iter $::env(TRIAL_DROUTE_END_ITER)]
}
# The default global router merges each layer's obstructions of a block into one rectangle, which
# closes the reserved M7 stripes, so the bus nets find no way across. CUGR reads each obstruction
# rectangle and keeps the stripes open.
set route_status ok
if {[catch {global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt \
              -use_cugr -verbose} message]} {
  puts "TRIAL global route failed: $message"
  set route_status "global route failed"
}
if {$route_status == "ok"} {
  set_thread_count $::env(THREADS)
  if {[catch {detailed_route -output_drc $out/route_drc.rpt {*}$end_iteration -verbose 1} message]} {
    puts "TRIAL detailed route failed: $message"
    set route_status "detailed route failed"
  }
}
set route_seconds [expr {[clock seconds] - $start}]

# results
set routed 0
set signal 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    incr signal
    if {[$net getWire] != "NULL"} {
      incr routed
    }
  }
}
set report [open $out/route_summary.txt w]
puts $report "route_status $route_status"
puts $report "threads $::env(THREADS)"
puts $report "droute_end_iter [expr {$end_iteration == {} ? {default} : [lindex $end_iteration 1]}]"
puts $report "route_seconds $route_seconds"
puts $report "signal_nets $signal"
puts $report "nets_with_wire $routed"
close $report
puts "TRIAL $route_status: $routed of $signal signal nets with wire, $route_seconds s on $::env(THREADS) threads"

write_db $out/trial.odb
write_def $out/trial.def
write_verilog $out/trial.v
if {$route_status == "ok"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/trial_top.spef
}
if {$route_status != "ok"} {
  exit 1
}
exit
