set project [file normalize [file join [file dirname [info script]] ..]]
set step $::env(TRIAL_STEP)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set views $::env(TRIAL_VIEWS)
set out $::env(TRIAL_OUT)
set started [clock milliseconds]

proc fail {text} {
  puts "FAIL trial timing: $text"
  exit 1
}

proc ps {value} {
  format %.1f $value
}

foreach name [list $views/pombal_btb.v $views/pombal_btb.spef $project/constraints/$mode.sdc] {
  if {![file exists $name]} {
    fail "$name not found"
  }
}

# libraries of the corner; the model runs read the block's late model for max and its early model for min
foreach library $::env(TRIAL_LIBS) {
  if {![file exists $library]} {
    fail "$library not found"
  }
  read_liberty $library
}
if {$step in {model raw}} {
  set late $::env(TRIAL_MODEL_LATE)
  set early $::env(TRIAL_MODEL_EARLY)
  foreach model [list $late $early] {
    if {![file exists $model]} {
      fail "$model not found"
    }
  }
  if {$late eq $early} {
    read_liberty $late
  } else {
    read_liberty -max $late
    read_liberty -min $early
  }
}

# the block alone, to find the insertion delay that the top's clocks must allow for
if {$step eq "arrival"} {
  read_verilog $views/pombal_btb.v
  link_design pombal_btb
  read_spef $views/pombal_btb.spef
  set ::clock_tree_built 1
  read_sdc $project/constraints/$mode.sdc

  # port registers as the clock report takes them
  source $project/scripts/port_registers.tcl
  set port_registers [port_registers]

  # The sign-off procedures give each register the midpoint of its early and late latency. In sta
  # they cannot tell a macro from a register, so the SRAMs are named to leave them out.
  set latencies [::clock_arrival::latencies {fakeram_256x64}]
  set result [open $out/arrival_${mode}_$corner.tcl w]
  foreach clock {core_clk apb_clk} {
    set all {}
    set ports {}
    set late {}
    dict for {pin corners} [dict get $latencies $clock] {
      set value [expr {[lindex [dict values $corners] 0] * 1e12}]
      lappend all $value
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ports $value
        set vertex [lindex [$pin vertices] 0]
        set times [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max]
        lappend late [expr {[tcl::mathfunc::max {*}[dict values $times]] * 1e12}]
      }
    }
    if {![llength $ports]} {
      fail "no port register on $clock"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    set signoff_mean [mean_clock_arrival $clock]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts "arrival $mode $corner $clock: port registers [ps $port_mean] ps over [llength $ports] (late [ps $late_mean] ps),\
      registers [ps $register_mean] ps over [llength $all], mean_clock_arrival [ps $signoff_mean] ps"
    puts $result "set arrival($clock,ports) $port_mean"
    puts $result "set arrival($clock,registers) $register_mean"
    puts $result "set arrival($clock,signoff) $signoff_mean"
    puts $result "set arrival($clock,port_count) [llength $ports]"
    puts $result "set arrival($clock,ports_late) $late_mean"
  }
  close $result
  puts "session arrival $mode $corner: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
  exit 0
}

# trial top, with the block as a model or as its own netlist
set trial $::env(TRIAL_NETLIST)
if {$step eq "flat"} {
  read_verilog $views/pombal_btb.v
}
read_verilog $trial
link_design pombal_btb_trial
set top_spef $::env(TRIAL_SPEF)
if {$step eq "flat"} {
  read_spef -path u_block $views/pombal_btb.spef
  set stitched [expr {[info exists ::env(TRIAL_STITCHED)] ? $::env(TRIAL_STITCHED) : ""}]
  if {$stitched eq "" || ![file exists $stitched]} {
    fail "no stitched parasitics of the boundary nets"
  }
  read_spef $stitched
} elseif {$top_spef ne ""} {
  read_spef $top_spef
}

# insertion delay from the block's own session
source $out/arrival_${mode}_$corner.tcl
set core_insertion $arrival(core_clk,ports)
set apb_insertion $arrival(apb_clk,registers)

# sta gives a driving cell priority over set_input_transition and cannot remove it, so the transition
# points are timed first from a copy of the constraints without the drive line, which is set after them
set nominal_drive BUFx2_ASAP7_75t_R
set drive_line "set_driving_cell -lib_cell $nominal_drive -pin Y \[all_inputs\]"
set clock_transitions [expr {[info exists ::env(TRIAL_CLOCK_TRANSITIONS)] ? $::env(TRIAL_CLOCK_TRANSITIONS) : ""}]
set data_transitions [expr {[info exists ::env(TRIAL_DATA_TRANSITIONS)] ? $::env(TRIAL_DATA_TRANSITIONS) : ""}]
set pin_figures [expr {[info exists ::env(TRIAL_PINS)] && $::env(TRIAL_PINS) ne ""}]
set transition_points [expr {$pin_figures && [llength $clock_transitions] && [llength $data_transitions]}]
if {$pin_figures && ([llength $clock_transitions] || [llength $data_transitions]) && !$transition_points} {
  fail "clock and data transitions must be given together"
}
if {$transition_points} {
  foreach value [concat $clock_transitions $data_transitions] {
    if {![string is double -strict $value] || $value <= 0} {
      fail "transition '$value' is not a positive number of ps"
    }
  }
  if {[llength $clock_transitions] != 2 || [llength $data_transitions] != 2} {
    fail "two clock and two data transitions expected, got '$clock_transitions' and '$data_transitions'"
  }
  set sdc [open $::env(TRIAL_SDC)]
  set text [read $sdc]
  close $sdc
  set lines [split $text \n]
  set found [lsearch -all -exact $lines $drive_line]
  if {[llength $found] != 1} {
    fail "$::env(TRIAL_SDC) does not drive every input by $nominal_drive in one line"
  }
  set undriven $out/undriven_${step}_${mode}_$corner.sdc
  set copy [open $undriven w]
  puts -nonewline $copy [join [lreplace $lines $found $found] \n]
  close $copy
  read_sdc $undriven
} else {
  read_sdc $::env(TRIAL_SDC)
}

# every driver with a load carries its wire; a driver left out has nothing to drive
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\s*(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
          -> unannotated names partial rest]} {
    fail "report_parasitic_annotation not understood"
  }
  if {$partial != 0} {
    fail "$partial drivers with loads outside their parasitics:[string range $rest 0 400]"
  }
  set loose 0
  set supplies {}
  foreach name [regexp -all -inline {\S+} $names] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      # the supply ports carry no timing and no wire in either SPEF
      if {[get_property [get_ports $name] direction] in {inout bidirect power ground}} {
        lappend supplies $name
        continue
      }
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
    }
    if {![llength $net] || $net eq "NULL"} {
      incr loose
      continue
    }
    sta::redirect_string_begin
    report_net [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $report -> loads]} {
      fail "report_net [get_full_name $net] not understood"
    }
    if {$loads > 0} {
      fail "driver $name of net [get_full_name $net] with $loads loads has no parasitics"
    }
    incr loose
  }
  puts "parasitics: every driver with a load annotated; $unannotated without parasitics, of them $loose without\
    a net or a load and [llength $supplies] supply ports ($supplies)"
  foreach name {clk pclk} {
    sta::redirect_string_begin
    report_net -digits 3 $name
    set report [sta::redirect_string_end]
    regexp {Wire capacitance: (\S+)} $report -> wire
    puts "parasitics: $name wire capacitance $wire fF"
  }
}

if {$step eq "flat" || $top_spef ne ""} {
  check_annotation
}

# held-open clock gates, flat only
# The kit's ICG has its rising clock arc only in the arc set without a condition, which sta disables
# while the condition of the open gate's arc (ENA or SE at 1) holds. A gate held open by case analysis
# then passes the falling edge alone, and its registers take part in no check. For timing only, the
# case analysis of a port whose buffers hold a gate's pin at 1 is moved to the port's other loads, so
# the gates' pins are unknown and the arc is enabled. The rise delay is then the gate's only one, and
# the late fall delay the largest of its arcs, up to 0.5 ps over the open arc's at SS.
proc held_gates {} {
  set held {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
      }
    }
  }
  return $held
}

# leaf loads of a net and of the buffers and inverters behind it, across the hierarchy
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -hierarchical -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        lappend nets [get_nets [get_full_name $pin]]
        continue
      }
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

if {$step eq "flat"} {
  set held [held_gates]
  set moved {}
  foreach port [all_inputs] {
    if {![llength $held]} {
      break
    }
    set name [get_full_name $port]
    set gate_pins 0
    set others {}
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      continue
    }
    set loads [tree_loads $net]
    foreach pin $loads {
      if {[get_full_name $pin] in $held} {
        incr gate_pins
      } else {
        dict lappend others [sta::pin_sim_logic_value $pin] $pin
      }
    }
    if {!$gate_pins} {
      continue
    }
    unset_case_analysis $port
    dict for {constant pins} $others {
      if {$constant ni {0 1}} {
        fail "a load of $name held open a gate but reads $constant"
      }
      set_case_analysis $constant $pins
    }
    lappend moved "$name ($gate_pins gate pins of [llength $loads] loads)"
  }
  if {[llength $held]} {
    set still [held_gates]
    if {[llength $still]} {
      fail "[llength $still] clock gate pins held at 1 by no port's buffers, e.g. [lrange $still 0 2]"
    }
    puts "held-open gates: [llength $held] gate pins at 1, case analysis moved off them from $moved"
  }
}

set groups {
  fetch_inputs {input {req_valid req_addr* l1_busy* vic_valid vic_entry*}}
  fetch_outputs {output {req_ready vic_ready inst0_valid inst0_entry* inst1_valid inst1_entry*}}
  backend_inputs {input {res_valid res_entry*}}
  backend_outputs {output {res_ready}}
  apb_inputs {input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  apb_outputs {output {apb_prdata* apb_pready apb_pslverr}}
  scan_inputs {input {scan_in*}}
  scan_outputs {output {scan_out*}}
  resets {input {rst_n presetn}}
}

# worst slack of every path from or to the group's ports, in ps, or "none"
proc worst {direction ports side} {
  set side_flag [expr {$side eq "setup" ? "max" : "min"}]
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $way $ports -path_delay $side_flag -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach path $paths {
    set value [expr {[$path slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
}

proc measure {basis} {
  upvar #0 groups groups step step mode mode corner corner rows rows
  foreach {group entry} $groups {
    lassign $entry direction patterns
    set ports [get_ports $patterns]
    foreach side {setup hold} {
      lappend rows [list $step $basis $mode $corner $group $side [worst $direction $ports $side]]
    }
  }
}

# worst slack at each block pin by check kind, for the model corrections
# An output's reset paths are kept apart from its clocked paths, and a reset's paths to outputs from
# those to the registers, because each lands on an arc of its own in the model.
proc worst_by_start {paths} {
  set found {}
  foreach path $paths {
    set start [get_full_name [lindex [[$path path] pins] end]]
    set value [expr {[$path slack] * 1e12}]
    if {![dict exists $found $start] || $value < [dict get $found $start]} {
      dict set found $start $value
    }
  }
  return $found
}

proc measure_pins {file} {
  set resets {rst_n presetn}
  set constants {scan_en test_mode}
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set rows {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $constants || $name in $resets} {
      continue
    }
    # an input that reaches nothing still reads a slack in the flat run
    set reached [llength [get_fanout -from $port -flat -endpoints_only]]
    foreach {kind property} {input_setup slack_max input_hold slack_min} {
      set value [get_property $port $property]
      if {!$reached || ![string is double -strict $value] || abs($value) > 1e20} {
        set value none
      }
      lappend rows [list $name $kind {} $value]
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {kind side} {output_setup max output_hold min} {
      set worst ""
      dict for {start value} [worst_by_start [find_timing_paths -to $port -path_delay $side \
                                                -group_path_count 20 -endpoint_path_count 20]] {
        if {$start in $resets} {
          continue
        }
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      lappend rows [list $name $kind {} [expr {$worst eq "" ? "none" : $worst}]]
    }
  }
  foreach name $resets {
    set worst ""
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set end [get_full_name [$path pin]]
      set value [expr {[$path slack] * 1e12}]
      if {[string first / $end] < 0} {
        lappend rows [list $end reset_output $name $value]
        continue
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    lappend rows [list $name reset {} [expr {$worst eq "" ? "none" : $worst}]]
  }
  set result [open $file w]
  puts $result "pin,kind,related,ps"
  foreach row $rows {
    lassign $row pin kind related value
    if {$value ne "none"} {
      set value [format %.3f $value]
    }
    puts $result "$pin,$kind,$related,$value"
  }
  close $result
}

set reports $out/paths_${step}_${mode}_$corner.txt
close [open $reports w]

# The transition points set each port's edge with set_input_transition and no driving cell, so no driver
# delay enters, and each check's response to its pin transition is taken between two points of a class.
# The clock points keep the data inputs at the lower data transition, and the cross point has the higher
# transitions at both. The data points keep the clock ports on the SDC's cell.
proc record_transitions {point names file_var} {
  upvar #0 $file_var rows step step
  if {$step eq "flat"} {
    return
  }
  foreach name $names {
    set pin [get_pins u_block/$name]
    foreach edge {rise fall} {
      set late [get_property $pin slew_max_$edge]
      set early [get_property $pin slew_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no $edge transition at u_block/$name at point $point"
      }
      lappend rows [list $point $name $edge [format %.4f $late] [format %.4f $early]]
    }
  }
}

# The port's own edge is checked: its transition is the one set, and the path report shows no delay
# between the input's external delay or clock source latency and the port. Every fault of the point is
# reported before the session stops, since a driver whose edge happens to match the point passes the
# transition check alone.
proc check_edge {point port transition} {
  upvar #0 reports reports
  set faults {}
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set value [get_property [get_ports $port] $property]
    if {abs($value - $transition) > 0.001} {
      lappend faults "$property of $port is $value ps, $transition ps set"
    }
  }
  set path_port {res_entry[9]}
  sta::redirect_string_begin
  report_checks -from [get_ports $path_port] -path_delay min -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set file [open $reports a]
  puts $file "point $point, $port at $transition ps\n$text"
  close $file
  set pattern "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[\\^v\]\\s+[string map {[ {\[} ] {\]}} $port] \\(in\\)"
  set found 0
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> delay]} {
      set found 1
      if {$delay != 0} {
        lappend faults "$port has a driver delay of $delay ps"
      }
    }
  }
  if {!$found} {
    lappend faults "no line of $port in the path from $path_port"
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 end-1] {
      puts "FAIL trial timing: point $point: $fault"
    }
    fail "point $point: [lindex $faults end]"
  }
  puts "point $point: $port transition $transition ps, no driver delay"
}

if {$transition_points} {
  set clock_ports [get_ports {clk pclk}]
  set data_ports {}
  set data_names {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk pclk}} {
      lappend data_ports $port
      if {$name ni {scan_en test_mode}} {
        lappend data_names $name
      }
    }
  }
  set clock_rows {}
  set data_rows {}
  lassign [lsort -real $clock_transitions] clock_low clock_high
  lassign [lsort -real $data_transitions] data_low data_high
  if {![llength [get_lib_cells -quiet */$nominal_drive]]} {
    fail "driving cell $nominal_drive not found"
  }

  # clock points
  set_input_transition $data_low $data_ports
  foreach value [list $clock_low $clock_high] {
    set_input_transition $value $clock_ports
    check_edge ${value}ps clk $value
    check_edge ${value}ps {res_entry[9]} $data_low
    measure_pins $out/pins_${step}_${mode}_${corner}_clock_${value}ps.csv
    record_transitions ${value}ps {clk pclk} clock_rows
  }

  # cross point
  set_input_transition $data_high $data_ports
  check_edge cross clk $clock_high
  check_edge cross {res_entry[9]} $data_high
  measure_pins $out/pins_${step}_${mode}_${corner}_cross.csv

  # data points
  set_driving_cell -lib_cell $nominal_drive -pin Y $clock_ports
  foreach value [list $data_low $data_high] {
    set_input_transition $value $data_ports
    check_edge ${value}ps {res_entry[9]} $value
    measure_pins $out/pins_${step}_${mode}_${corner}_data_${value}ps.csv
    record_transitions ${value}ps $data_names data_rows
  }

  # nominal point, the constraints as written
  set_driving_cell -lib_cell $nominal_drive -pin Y [all_inputs]
  record_transitions nominal {clk pclk} clock_rows
  record_transitions nominal $data_names data_rows
  if {$step ne "flat"} {
    foreach {kind rows} [list clock $clock_rows data $data_rows] {
      set result [open $out/${kind}_pins_${step}_${mode}_$corner.csv w]
      puts $result "point,pin,edge,late,early"
      foreach row $rows {
        puts $result [join $row ,]
      }
      close $result
    }
    puts "nominal: transition at u_block/clk [format %.1f [get_property [get_pins u_block/clk] slew_max_rise]] ps,\
      at u_block/res_entry\[9\] [format %.1f [get_property [get_pins {u_block/res_entry[9]}] slew_min_rise]] ps"
  }
}

# one path each way, with the clock expanded, to show how the source latency meets the port delays
report_checks -from [get_ports {req_valid}] -path_delay min_max -format full_clock_expanded -digits 1 >> $reports
report_checks -to [get_ports {req_ready}] -path_delay min_max -format full_clock_expanded -digits 1 >> $reports
report_checks -from [get_ports {rst_n}] -path_delay max -format full_clock_expanded -digits 1 >> $reports

set rows {}
measure constrained

# hold between the block's own registers and SRAMs, flat only
if {$step eq "flat"} {
  # every register and SRAM of the block on its active clock edge
  # A clock pin that no clock reaches reads an arrival of 0 once paths have been searched, so its
  # clocks are checked as well as the arrival of its edge.
  set clock_pins 0
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_block/* [get_full_name $pin]]} {
      continue
    }
    incr clock_pins
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[regexp {^S?DFF?(ASR)?L} $master] ? "fall" : "rise"}]
    set edge_arrival [get_property $pin arrival_min_$edge]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $edge_arrival]
        || abs($edge_arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] of $clock_pins register and SRAM clock pins in u_block without their active clock\
      edge, e.g. [lrange $unclocked 0 2]"
  }
  puts "inside the block: $clock_pins register and SRAM clock pins, each on its active clock edge"

  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match u_block/* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {![llength $registers]} {
    fail "no register found in u_block"
  }
  set paths [find_timing_paths -from $registers -path_delay min -group_path_count 50 -endpoint_path_count 1 \
               -sort_by_slack]
  set slack ""
  foreach path $paths {
    set endpoint [get_full_name [$path pin]]
    if {![string match u_block/* $endpoint]} {
      continue
    }
    set value [expr {[$path slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set worst_endpoint $endpoint
    }
  }
  if {$slack eq ""} {
    fail "no hold path between the block's registers"
  }
  puts "inside the block: worst hold [ps $slack] ps at $worst_endpoint"
  lappend rows [list $step constrained $mode $corner inside_block hold [format %.3f $slack]]
  report_checks -to [get_pins $worst_endpoint] -path_delay min -format full_clock_expanded -digits 1 >> $reports
}

if {[info exists ::env(TRIAL_PINS)] && $::env(TRIAL_PINS) ne ""} {
  measure_pins $out/pins_${step}_${mode}_$corner.csv
  report_checks -from [get_ports {rst_n presetn}] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $reports
}

set result [open $out/slack_${step}_${mode}_$corner.csv w]
puts $result "run,basis,mode,corner,group,check,ps"
foreach row $rows {
  puts $result [join $row ,]
}
close $result

puts "session $step $mode $corner: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
