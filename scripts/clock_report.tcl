set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]

proc fail {text} {
  puts "FAIL clock report: $text"
  exit 1
}

# value of an exported make variable, continuation lines joined
proc make_value {file name} {
  set text [string map [list "\\\n" " "] [read [open $file]]]
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    fail "$name not found in $file"
  }
  return [string trim $value]
}

proc ps {value} {
  format %.1f $value
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]
}

# clock arrival of the active edge at a sink, less that edge's time at the clock port
proc latency {pin clock side} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^S?DFF?(ASR)?L} $master]} {
    set edge fall
  } elseif {[regexp {^S?DFF?(ASR)?H} $master] || $master in $::macro_masters} {
    set edge rise
  } else {
    fail "[get_full_name $pin] is on $master, whose clock edge is not known"
  }
  set value [expr {[get_property $pin arrival_${side}_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
  if {$value < 0} {
    fail "[get_full_name $pin] has a $side latency of [ps $value] ps on [get_name $clock]"
  }
  return $value
}

# libraries of one corner, the flow's slow corner unless CLOCK_CORNER names WC, TC or BC
if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
  fail "ODB_FILE names no database"
}
set common $project/flow/common.mk
set corner [make_value $common CORNER]
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set corner $::env(CLOCK_CORNER)
  if {$corner ni {WC TC BC}} {
    fail "CLOCK_CORNER $corner is none of WC, TC and BC"
  }
}
set templates [make_value $platform/config.mk ${corner}_NLDM_LIB_FILES_T]
set libraries {}
foreach vt [make_value $common ASAP7_USE_VT] {
  set tag [string range $vt 0 end-2]
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $tag] $template]
  }
}
foreach library [make_value $common ADDITIONAL_LIBS] {
  lappend libraries [string map [list {$(PLATFORM_DIR)} $platform] $library]
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "$library not found"
  }
  read_liberty $library
}
puts "liberty: [llength $libraries] files of the $corner corner ([make_value $common ASAP7_USE_VT], [llength [make_value $common ADDITIONAL_LIBS]] macro)"

read_db $::env(ODB_FILE)
puts "database: $::env(ODB_FILE), written [clock format [file mtime $::env(ODB_FILE)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
set ::macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_masters [[$inst getMaster] getName]
  }
}
set ::macro_masters [lsort -unique $::macro_masters]

# The report times the clock network as it stands, so the constraints are read as after the tree
# even on a placed database, where the clocks then run through their unbuffered nets.
set ::clock_tree_built 1
source $project/constraints/flow.sdc

set unannotated {}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [lrange [split $text "\n"] 1 end] {
    dict set unannotated [string trim $line] 1
  }
  puts "parasitics: $::env(SPEF_FILE)"
} else {
  # the flow's own layer values when it has them, which read the platform's through PLATFORM_DIR
  set rc_file [expr {[file exists $project/flow/parasitics.tcl] ? "$project/flow/parasitics.tcl" : "$platform/setRC.tcl"}]
  set ::env(PLATFORM_DIR) $platform
  source $rc_file
  estimate_parasitics -placement
  puts "parasitics: placement estimate with the layer values of $rc_file"
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the time unit is not 1 ps"
}

# clock network
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend network $pin
  }
}
set sinks [all_registers -edge_triggered -clock_pins]
set kinds {}
foreach kind {buffers gates inverters loads} {
  dict set kinds $kind 0
}
foreach pin $network {
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  # the tree builder's dummy loads leave their output open, which reads as NULL
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    dict incr kinds loads
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr kinds buffers
  } elseif {[regexp {^ICG} $master]} {
    dict incr kinds gates
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    dict incr kinds inverters
  }
}
puts [format "clock network: %d pins, %d buffers, %d dummy loads, %d clock gates, %d register and macro clock pins" \
  [llength $network] [dict get $kinds buffers] [dict get $kinds loads] [dict get $kinds gates] [llength $sinks]]

# a clock net without parasitics would be timed as a bare pin load
foreach pin [concat [get_ports {clk pclk}] $network] {
  set name [get_full_name $pin]
  if {[dict exists $unannotated $name] && ($name in {clk pclk} || [get_nets -quiet -of_objects $pin] ni {"" NULL})} {
    fail "the clock net of $name has no parasitics in $::env(SPEF_FILE)"
  }
}

# Each sink's latency is taken from the same edge at the port, which holds for buffers and clock
# gates only, so an inverter in the network stops the report.
if {[dict get $kinds inverters]} {
  fail "inverters in the clock network: [dict get $kinds inverters]"
}

# sinks by clock
set by_clock {}
set unclocked 0
foreach pin $sinks {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $names]} {
    incr unclocked
  }
  foreach name $names {
    dict lappend by_clock $name $pin
  }
}
if {$unclocked} {
  fail "$unclocked register or macro clock pins reached by no clock"
}

# insertion delay from the clock ports
set figures 0
set clock_names {}
foreach port {clk pclk} {
  set clock ""
  foreach candidate [all_clocks] {
    if {$port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      set clock $candidate
    }
  }
  if {$clock eq "" || ![dict exists $by_clock [get_name $clock]]} {
    fail "no clock on port $port reaches a register"
  }
  set pins [dict get $by_clock [get_name $clock]]
  lassign [stats [lmap pin $pins {latency $pin $clock max}]] late_min late_max late_mean
  lassign [stats [lmap pin $pins {latency $pin $clock min}]] early_min early_max
  puts "[get_name $clock] insertion delay from $port: late [ps $late_min] to [ps $late_max] ps (mean [ps $late_mean]),\
    early [ps $early_min] to [ps $early_max] ps, over [llength $pins] register and macro clock pins"
  lappend clock_names [get_name $clock]
  incr figures
}

# port registers
source $project/scripts/port_registers.tcl
set port_registers [port_registers]
foreach name $clock_names {
  set pins {}
  foreach pin [dict get $by_clock $name] {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no port register on $name"
  }
  set clock [get_clocks $name]
  set arrivals [lmap pin $pins {latency $pin $clock max}]
  lassign [stats $arrivals] low high mean
  set offset [expr {max($high - $mean, $mean - $low)}]
  puts "$name port registers: [llength $pins] flip-flops, late arrival [ps $low] to [ps $high] ps, mean [ps $mean] ps,\
    skew [ps [expr {$high - $low}]] ps, largest offset from the mean [ps $offset] ps"
  incr figures
}

# SRAM clock pins
set macro_pins {}
foreach master $::macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
    if {[sta::is_clock $pin] && [get_property $pin is_register_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {![llength $macro_pins]} {
  fail "no macro clock pin found"
}
set clock [lindex [get_property [lindex $macro_pins 0] clocks] 0]
set arrivals [lmap pin $macro_pins {latency $pin $clock max}]
lassign [stats $arrivals] low high
puts "SRAM clock pins: [llength $macro_pins] on [get_name $clock], late arrival [ps $low] to [ps $high] ps,\
  skew [ps [expr {$high - $low}]] ps"
incr figures

# worst clock slew, on the whole network and at the register and macro clock pins
foreach {label pins} [list "clock network" $network "register and macro clock pins" $sinks] {
  set worst -1
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {$worst < 0} {
    fail "no slew on the $label"
  }
  puts "worst clock slew, $label: [ps $worst] ps at $where"
  incr figures
}
puts "clock report: $figures figures"
