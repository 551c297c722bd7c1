set block [ord::get_db_block]

# The latest gated subtree may stay this far after the ungated registers' mean, which are lifted
# by at most max_lift, and the trim leaves alone a subtree within half of it.
set ::gate_window 10.0
set ::max_lift 60.0
set ::delay_suffix _ASAP7_75t_L
# delay of each delay cell at SS ahead of a clock gate, as placed in revision A's tree (HB4xp67 from
# the Liberty), measured again before the trim
set ::delay_cells {HB4xp67 69.0 HB2xp67 40.0 HB1xp67 33.0}
# A weaker gate is taken only where its output slew at SS stays within gate_slew or the present one.
set ::gate_drives {ICGx2 ICGx1 ICGx3 ICGx4 ICGx5}
set ::gate_slew 80.0

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# clock gate of a register and the clock port above it, through buffers and delay cells
proc register_source {register} {
  set gate ""
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate ne ""} {
        break
      }
      set gate $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $gate ""]
}

# offset of each gate's rising-edge registers from the mean of the ungated ones, in ps
proc gate_offsets {} {
  estimate_parasitics -placement
  set ::gate_registers {}
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFFH* $master]} {
      continue
    }
    lassign [register_source $inst] gate port
    if {$port ne "clk"} {
      continue
    }
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend arrivals $key [pin_arrival [$inst findITerm CLK]]
    dict lappend ::gate_registers $key $inst
  }
  set reference [mean [dict get $arrivals ""]]
  set offsets {}
  foreach key [lsort [dict keys $arrivals]] {
    if {$key ne ""} {
      dict set offsets $key [expr {[mean [dict get $arrivals $key]] - $reference}]
    }
  }
  return [list $reference $offsets]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# delay cells for a delay in ps, largest first
proc delay_list {delay} {
  set cells {}
  set step [expr {[tcl::mathfunc::min {*}[dict values $::delay_cells]] / 2}]
  while {$delay >= $step && [llength $cells] < 4} {
    set best ""
    foreach {name nominal} $::delay_cells {
      if {$delay > $nominal + $step} {
        set best $name
        break
      }
      if {$best eq "" || abs($delay - $nominal) < $best_error} {
        set best $name
        set best_error [expr {abs($delay - $nominal)}]
      }
    }
    lappend cells $best
    set delay [expr {$delay - [dict get $::delay_cells $best]}]
  }
  return $cells
}

# chain of delay cells from a net to a gate's clock pin, placed on the gate
proc delay_chain {sink source cells pin_name} {
  set block [ord::get_db_block]
  set pin [$sink findITerm $pin_name]
  lassign [$sink getLocation] x y
  set net $source
  foreach name $cells {
    set master [[ord::get_db] findMaster $name$::delay_suffix]
    set index [incr ::delay_index]
    set inst [odb::dbInst_create $block $master clkdelay_$index]
    set output [odb::dbNet_create $block clknet_delay_$index]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  $pin disconnect
  $pin connect $net
}

# the delay cells ahead of a gate and the net that feeds them
proc gate_chain {gate} {
  set cells {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match clkdelay_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $cells $net]
}

proc remove_chain {gate} {
  lassign [gate_chain $gate] cells source
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $source
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $source
}

# gated subtrees against the ungated registers, before any change
lassign [gate_offsets] reference offsets
set spread [lsort -real [dict values $offsets]]
utl::info FLW 100 "[dict size $offsets] gated subtrees from [format %+.1f [lindex $spread 0]] to\
  [format %+.1f [lindex $spread end]] ps of the ungated mean arrival ([format %.1f $reference] ps)"

# The ungated registers are lifted by a chain at the root of their tree to within the window of
# the latest gated subtree, and every earlier subtree is brought to them with delay cells ahead of
# its gate. A delay cell changes the arrival of the one pin it feeds, so the arrivals measured
# before hold. The tree builder's own delay buffers balance the gates on its estimate, made before
# the leaf moves and the SRAM buffers, and were up to 70 ps off in run F6. Hanging late gates on
# earlier tree nets loaded those nets and did not converge.
set ::delay_index 0
set lift [expr {min(max([lindex $spread end] - $::gate_window, 0.0), $::max_lift)}]
set roots {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set driver [$inst findITerm Y]
    if {[clock_root [$driver getNet]] eq "clk"} {
      lappend roots $inst
    }
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 107 "[llength $roots] register tree roots found on clk, expected one"
}
set root [lindex $roots 0]
set cells [delay_list $lift]
delay_chain $root [[$root findITerm A] getNet] $cells A
utl::info FLW 105 "ungated registers lifted [format %.1f $lift] ps at [$root getName],\
  delay cells: [join $cells { }]"

set delayed 0
dict for {name offset} $offsets {
  set gate [$block findInst $name]
  set cells [delay_list [expr {$lift - $offset}]]
  if {[llength $cells] == 0} {
    continue
  }
  delay_chain $gate [[$gate findITerm CLK] getNet] $cells CLK
  incr delayed
  utl::info FLW 101 "$name [format %+.1f $offset] ps, delay cells: [join $cells { }]"
}
utl::info FLW 102 "$delayed gates given delay cells"
detailed_placement

# delays of the inserted cells as placed, for the trim
set samples {}
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} {
    set type [string map [list $::delay_suffix {}] [[$inst getMaster] getName]]
    dict lappend samples $type [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]]}]
  }
}
dict for {type delays} $samples {
  dict set ::delay_cells $type [mean $delays]
}
utl::info FLW 106 "delay cells as placed:[join [lmap {type delay} $::delay_cells {format { %s %.1f ps} $type $delay}] {,}]"

# chains of up to three delay cells and their delays
set chains [list [list {} 0.0]]
set types [dict keys $::delay_cells]
foreach first $types {
  lappend chains [list [list $first] [dict get $::delay_cells $first]]
  foreach second [lrange $types [lsearch $types $first] end] {
    lappend chains [list [list $first $second] \
      [expr {[dict get $::delay_cells $first] + [dict get $::delay_cells $second]}]]
    foreach third [lrange $types [lsearch $types $second] end] {
      lappend chains [list [list $first $second $third] [expr {[dict get $::delay_cells $first] \
        + [dict get $::delay_cells $second] + [dict get $::delay_cells $third]}]]
    }
  }
}

# one trim of each gate outside the window: its drive and its chain
# The delay cells come in steps of 30 ps or more, and a chain's delay depends on its input slew and
# load, so each gate still outside the window is tried at every drive of the kit's clock gate, with
# its registers' arrivals measured, and given the drive and chain that leave it nearest the mean.
lassign [gate_offsets] reference offsets
set trimmed 0
dict for {name offset} $offsets {
  if {abs($offset) <= $::gate_window / 2} {
    continue
  }
  set gate [$block findInst $name]
  set pin [$gate findITerm CLK]
  lassign [gate_chain $gate] cells source
  set chain_delay 0.0
  if {[llength $cells] > 0} {
    set chain_delay [expr {[pin_arrival $pin] - [pin_arrival [[lindex $cells end] findITerm A]]}]
  }
  set original [$gate getMaster]
  set output "[$gate getName]/GCLK"
  set slew_limit [expr {max($::gate_slew, [get_property [sta::find_pin $output] slew_max_rise])}]
  set registers [dict get $::gate_registers $name]
  set base [mean [lmap register $registers {pin_arrival [$register findITerm CLK]}]]
  set present [lmap inst [lreverse $cells] {string map [list $::delay_suffix {}] [[$inst getMaster] getName]}]
  set best [list $original $present]
  set best_error [expr {abs($offset)}]
  foreach drive $::gate_drives {
    set master [[ord::get_db] findMaster [regsub {ICGx[0-9]+} [$original getName] $drive]]
    if {$master eq "NULL"} {
      continue
    }
    $gate swapMaster $master
    if {[get_property [sta::find_pin $output] slew_max_rise] > $slew_limit} {
      continue
    }
    set shift [expr {[mean [lmap register $registers {pin_arrival [$register findITerm CLK]}]] - $base}]
    foreach chain $chains {
      lassign $chain chain_cells delay
      set error [expr {abs($offset + $shift - $chain_delay + $delay)}]
      if {$error < $best_error - 1.0} {
        set best [list $master $chain_cells]
        set best_error $error
      }
    }
  }
  lassign $best master new_cells
  $gate swapMaster $master
  if {$new_cells ne $present} {
    if {[llength $cells] > 0} {
      remove_chain $gate
    }
    delay_chain $gate $source $new_cells CLK
  }
  incr trimmed
  utl::info FLW 103 "$name [format %+.1f $offset] ps after the chains: [$master getName],\
    delay cells: [join $new_cells { }], [format %.1f $best_error] ps expected"
}
detailed_placement

lassign [gate_offsets] reference offsets
set spread [lsort -real [dict values $offsets]]
set outside 0
dict for {name offset} $offsets {
  if {abs($offset) > 2 * $::gate_window} {
    incr outside
  }
}
utl::info FLW 104 "$trimmed gates trimmed, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkdelay_*]]\
  delay cells, gated subtrees from [format %+.1f [lindex $spread 0]] to [format %+.1f [lindex $spread end]] ps\
  of the ungated mean ([format %.1f $reference] ps), $outside beyond [format %.0f [expr {2 * $::gate_window}]] ps"
