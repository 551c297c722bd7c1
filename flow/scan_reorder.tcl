set block [ord::get_db_block]
set chain_clocks {clk {0 1 2 3 4 5 6} pclk {7}}

# Port registers must lie near the mean clock arrival, so each chain starts and ends on a flop
# whose arrival is within this window of its clock's mean, widened only where no flop is.
set arrival_window 12.0
set ::branch_penalty [ord::microns_to_dbu 15.0]

source $::env(FLOW_DIR)/scan_procs.tcl

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A step between leaves of different branches loses the common clock path that would have
# cancelled the derates, so it costs as much as a long wire.
proc step {a b} {
  set cost [distance $a $b]
  if {[lindex $a 2] ne [lindex $b 2]} {
    set cost [expr {$cost + $::branch_penalty}]
  }
  return $cost
}

# nearest-neighbour order of points from a start point
proc nearest {points from} {
  set free {}
  for {set i 0} {$i < [llength $points]} {incr i} {
    lappend free $i
  }
  set order {}
  while {[llength $free] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach i $free {
      set d [step $from [lindex $points $i]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set i [lindex $free $best]
    lappend order $i
    set from [lindex $points $i]
    set free [lreplace $free $best $best]
  }
  return $order
}

proc walk {flops from} {
  set points {}
  foreach inst $flops {
    lappend points [center $inst]
  }
  set ordered {}
  foreach i [nearest $points $from] {
    lappend ordered [lindex $flops $i]
  }
  return $ordered
}

proc branch {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  foreach name {CLK A} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [[$pin getNet] getName]
    }
  }
  return ""
}

proc centroid {flops} {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# open tour with both ends fixed, nearest neighbour then 2-opt
proc tour {points} {
  set count [llength $points]
  set order [list 0]
  foreach i [nearest [lrange $points 1 end-1] [lindex $points 0]] {
    lappend order [expr {$i + 1}]
  }
  if {$count > 1} {
    lappend order [expr {$count - 1}]
  }
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < [llength $order] - 2} {incr i} {
      set a [lindex $points [lindex $order [expr {$i - 1}]]]
      set b [lindex $points [lindex $order $i]]
      for {set j [expr {$i + 1}]} {$j < [llength $order] - 1} {incr j} {
        set c [lindex $points [lindex $order $j]]
        set d [lindex $points [lindex $order [expr {$j + 1}]]]
        if {[step $a $c] + [step $b $d] < [step $a $b] + [step $c $d]} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] \
            [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
          set b [lindex $points [lindex $order $i]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# flops of a group from entry to exit
proc path {flops from to {first ""} {last ""}} {
  if {$first eq ""} {
    set pool [lsearch -all -inline -not -exact $flops $last]
    if {[llength $pool] == 0} {
      set pool $flops
    }
    set first [lindex [walk $pool $from] 0]
  }
  set rest [lsearch -all -inline -not -exact $flops $first]
  if {[llength $rest] == 0} {
    return [list $first]
  }
  if {$last eq ""} {
    set last [lindex [walk $rest $to] 0]
  }
  set middle [lsearch -all -inline -not -exact $rest $last]
  set ends [concat [list $first] $middle [list $last]]
  set points {}
  foreach inst $ends {
    lappend points [center $inst]
  }
  set ordered {}
  foreach i [tour $points] {
    lappend ordered [lindex $ends $i]
  }
  return $ordered
}

# clock net that a clock gate drives through buffers
proc gated {net} {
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

# rising-edge flop nearest a pin with its clock arrival near the mean
proc port_register {candidates arrivals mean window pin} {
  foreach limit [list $window [expr {2 * $window}] [expr {4 * $window}]] {
    set best ""
    foreach inst $candidates {
      if {abs([dict get $arrivals $inst] - $mean) > $limit} {
        continue
      }
      set d [distance $pin [center $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  set best ""
  foreach inst $candidates {
    set skew [expr {abs([dict get $arrivals $inst] - $mean)}]
    if {$best eq "" || $skew < $best_skew} {
      set best $inst
      set best_skew $skew
    }
  }
  return $best
}

# present chains, traced from scan_in to scan_out
set next {}
set repair_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pin [$inst findITerm SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pin [$inst findITerm D]
  } elseif {[string match scan_out_buffer_* [$inst getName]]} {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  set source [scan_source [$pin getNet] repair_buffers]
  if {$source eq ""} {
    utl::error FLW 70 "scan input of [$inst getName] is not driven by a chain element"
  }
  if {[dict exists $next $source]} {
    utl::error FLW 71 "[$source getName] feeds two chain elements"
  }
  dict set next $source $inst
}

set limit [dict size $next]
set chains {}
set domains {}
set latches {}
dict for {port indices} $chain_clocks {
  foreach chain $indices {
    set element [$block findInst scan_in_buffer_$chain]
    set flops {}
    while {[$element getName] ne "scan_out_buffer_$chain"} {
      if {![dict exists $next $element] || [llength $flops] > $limit} {
        utl::error FLW 72 "scan chain $chain breaks after [$element getName]"
      }
      set element [dict get $next $element]
      if {[string match SDF* [[$element getMaster] getName]]} {
        lappend flops $element
        dict set domains [$element getName] $port
      } elseif {[string match scan_lockup_* [$element getName]]} {
        dict set latches $chain $element
      }
    }
    dict set chains $chain $flops
  }
}

# clock arrivals at the flops from the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
set means {}
dict for {port indices} $chain_clocks {
  set sum 0.0
  set count 0
  foreach chain $indices {
    foreach inst [dict get $chains $chain] {
      set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        utl::error FLW 73 "no clock arrival at [$inst getName]"
      }
      dict set arrivals $inst $arrival
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  dict set means $port [expr {$sum / $count}]
  utl::info FLW 74 "mean clock arrival on $port: [format %.1f [expr {$sum / $count}]] ps"
}

set gated_leaves {}
set total_before 0
set total_after 0
dict for {port indices} $chain_clocks {
  set mean [dict get $means $port]
  foreach chain $indices {
    set flops [dict get $chains $chain]
    set input_pin [pin_center [$block findBTerm "scan_in\[$chain\]"]]
    set output_pin [pin_center [$block findBTerm "scan_out\[$chain\]"]]

    # chain ends
    set rising {}
    set ends {}
    set falling {}
    foreach inst $flops {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
        continue
      }
      lappend rising $inst
      if {![crossing_receiver $inst $domains]} {
        lappend ends $inst
      }
    }
    if {[llength $ends] == 0 || [llength $rising] < 2} {
      utl::error FLW 75 "scan chain $chain has no rising-edge flop to end on"
    }
    # A gated leaf came out far later after routing than its estimate here (read_data[53] of
    # channels[2].ways[3] in run F5), so the ends go on ungated leaves where the chain has any.
    set ungated_ends {}
    set ungated {}
    foreach inst $rising {
      set leaf [[$inst findITerm CLK] getNet]
      if {![dict exists $gated_leaves [$leaf getName]]} {
        dict set gated_leaves [$leaf getName] [gated $leaf]
      }
      if {![dict get $gated_leaves [$leaf getName]]} {
        lappend ungated $inst
        if {[lsearch -exact $ends $inst] >= 0} {
          lappend ungated_ends $inst
        }
      }
    }
    if {[llength $ungated_ends] > 0} {
      set ends $ungated_ends
    }
    set last [port_register $ends $arrivals $mean $arrival_window $output_pin]
    set ungated [lsearch -all -inline -not -exact $ungated $last]
    if {[llength $ungated] == 0} {
      set ungated [lsearch -all -inline -not -exact $rising $last]
    }
    set first [port_register $ungated $arrivals $mean $arrival_window $input_pin]

    # groups by clock leaf
    set leaves {}
    foreach inst $rising {
      if {$inst ne $first && $inst ne $last} {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set head [list $first]
    if {[dict exists $leaves $first_leaf]} {
      lappend head {*}[dict get $leaves $first_leaf]
      dict unset leaves $first_leaf
    }
    set tail {}
    if {[dict exists $leaves $last_leaf]} {
      set tail [dict get $leaves $last_leaf]
      dict unset leaves $last_leaf
    }
    lappend tail $last

    # tour of the groups, the falling-edge flops as one group behind the lock-up latch
    set groups [list $head]
    dict for {leaf members} $leaves {
      lappend groups $members
    }
    if {[llength $falling] > 0} {
      set falling_group [llength $groups]
      lappend groups $falling
    } else {
      set falling_group -1
    }
    lappend groups $tail
    set points {}
    foreach group $groups {
      set leaf_net [[[lindex $group end] findITerm CLK] getNet]
      lappend points [concat [centroid $group] [list [branch $leaf_net]]]
    }
    set order [tour $points]

    # flops within a group
    set ordered {}
    set from $input_pin
    for {set step 0} {$step < [llength $order]} {incr step} {
      set index [lindex $order $step]
      set group [lindex $groups $index]
      set to [lindex $points [lindex $order [expr {$step + 1}]]]
      if {$index == 0} {
        set group [path $group $from $to $first]
      } elseif {$index == [llength $groups] - 1} {
        set group [path $group $from $output_pin "" $last]
      } elseif {$index == $falling_group} {
        if {![dict exists $latches $chain]} {
          utl::error FLW 76 "scan chain $chain has falling-edge flops but no lock-up latch"
        }

        # The latch is already on a clock leaf, so the falling-edge flops start beside it.
        set from [center [dict get $latches $chain]]
        set by_leaf {}
        foreach inst $group {
          dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set sub_points {}
        set subgroups {}
        dict for {leaf members} $by_leaf {
          lappend sub_points [centroid $members]
          lappend subgroups $members
        }
        set group {lockup}
        foreach sub [nearest $sub_points $from] {
          set members [walk [lindex $subgroups $sub] $from]
          lappend group {*}$members
          set from [center [lindex $members end]]
        }
      } else {
        set group [path $group $from $to]
      }
      lappend ordered {*}$group
      set from [center [lindex $group end]]
    }

    # scan wire before and after
    set before 0
    set previous $input_pin
    foreach inst $flops {
      incr before [distance $previous [center $inst]]
      set previous [center $inst]
    }
    incr before [distance $previous $output_pin]
    set after 0
    set previous $input_pin
    foreach inst $ordered {
      if {$inst ne "lockup"} {
        incr after [distance $previous [center $inst]]
        set previous [center $inst]
      }
    }
    incr after [distance $previous $output_pin]
    incr total_before $before
    incr total_after $after

    # restitch
    # SDFH and SDFL have only QN, so the shifted data still inverts at every stage.
    set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $ordered {
      if {$inst eq "lockup"} {
        set latch [dict get $latches $chain]
        set pin [$latch findITerm D]
        $pin disconnect
        $pin connect $previous
        set first_falling [lindex $ordered [expr {[lsearch -exact $ordered lockup] + 1}]]
        $latch setLocation {*}[$first_falling getLocation]
        $latch setPlacementStatus PLACED
        set previous [[$latch findITerm Q] getNet]
        continue
      }
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set pin [[$block findInst scan_out_buffer_$chain] findITerm A]
    $pin disconnect
    $pin connect $previous
    utl::info FLW 77 "scan chain $chain: [llength $flops] flops, [llength $groups] groups,\
      ends on [$last getName] at [format %+.1f [expr {[dict get $arrivals $last] - $mean}]] ps\
      from the mean, scan wire [format %.0f [ord::dbu_to_microns $before]] to\
      [format %.0f [ord::dbu_to_microns $after]] um"
  }
}

# repair buffers that fed only scan inputs
set removed 0
set names {}
foreach buffer [lsort -unique $repair_buffers] {
  lappend names [$buffer getName]
}
for {set changed 1} {$changed} {} {
  set changed 0
  foreach name $names {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
}
utl::info FLW 78 "scan chains restitched by clock leaf, scan wire\
  [format %.0f [ord::dbu_to_microns $total_before]] to [format %.0f [ord::dbu_to_microns $total_after]] um,\
  $removed unloaded buffers removed"
