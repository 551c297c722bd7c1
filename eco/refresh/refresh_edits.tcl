# Netlist edits of the ECO `refresh` (eco/refresh.patch) on a revision's routed database, as
# flow/refresh_eco.tcl sources them. Each edit is written out here gate by gate; the equivalence of
# the edited netlist with the synthesis of the patched RTL is what proves them. Every object is
# found by the name of its RTL register or of a net of the top module, never by an instance number,
# since a rebuild can number the cells of the clock-tree stage differently.
#
# A register's output is its flip-flop's QN, the complement of the RTL value, so the logic below
# takes complements where the flop gives them. Cells are the flow's: RVT logic, LVT flip-flops.
#
# The edits, against the frozen RTL:
#  1. a resolved branch clears the installed-tag filter and its quarter's request-filter bit as a
#     victim does: the two filters' loads of writeback_victim take writeback_grant instead, which
#     turns `grant && victim` into `grant` and `grant && (victim || !hit)` into `grant`;
#  2. hold-off: the scheduler's loads of writeback_valid take
#        writeback_valid && (writeback_victim || (no read of the head's set in flight
#          && for both staging banks !(!bank_empty && (match_registered || bank_clocked
#          || head_loaded))));
#     with the registers match_registered[0], [1] (the bank's pc[47:10] equal to the head's, at
#     the last edge), bank_clocked[0], [1] (the bank's clock gate enabled at the last edge) and
#     head_loaded (the head's clock gate enabled at the last edge); and a bank that holds entries
#     of a resolved head's quarter, with no read in flight into it, is cleared one cycle later,
#     through the registers discard_staged[0] and [1];
#  3. REFRESHES: increment[10][0] <= reset_n && count_resolved && writeback_filter_hit, and the
#     32-bit counter[10], cleared by a core reset or a write to 0x038, added to by increment[10];
#  4. a read of 0x038 returns counter[10] and completes without an error.

set ::refresh_block [ord::get_db_block]
set ::refresh_db [ord::get_db]
set ::refresh_new {}
set ::refresh_removed {}
set ::refresh_moved_pins 0
set ::refresh_moved {}
set ::refresh_removed_nets {}

set ::refresh_logic_vt R
set ::refresh_flop SDFHx1_ASAP7_75t_L

proc refresh_fail {text} {
  utl::error FLW 201 "refresh edits: $text"
}

# registers by their RTL name, the instance name up to Yosys's cell-type suffix
# (the database escapes the brackets of a name, the RTL's names here do not)
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
set ::refresh_registers {}
set ::refresh_gates {}
foreach inst [$::refresh_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    dict set ::refresh_registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  } elseif {[string match ICG* $master]} {
    dict set ::refresh_gates [plain_name [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::refresh_registers $name]} {
    refresh_fail "register $name not found"
  }
  return [dict get $::refresh_registers $name]
}

proc register_qn {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    refresh_fail "register $name has no output net"
  }
  return $net
}

proc top_net {name} {
  set net [$::refresh_block findNet $name]
  if {$net eq "NULL"} {
    refresh_fail "net $name not found"
  }
  return $net
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net and every net that repeaters drive from it
proc repeater_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# of a net's repeater tree, the net whose driver lies nearest to a point
proc nearest_copy {net xy} {
  set best $net
  set best_distance ""
  foreach candidate [repeater_tree $net] {
    set driver [driver_of $candidate]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_xy $driver] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend loads {*}[leaf_loads [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# a pin of a cell that the edits did not add, in a module
proc in_module {iterm module} {
  set inst [$iterm getInst]
  return [expr {![dict exists $::movable [$inst getName]] && [string match "$module/*" [$inst getName]]}]
}

proc repin {iterm net} {
  reroute_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  reroute_net $net
  incr ::refresh_moved_pins
  lappend ::refresh_moved [list $iterm [[$iterm getInst] getName]]
}

# Every load of a net, through its repeaters, that lies in a module moves to another net; a
# repeater whose loads all lie there moves whole. The new net is given as a command that returns the
# net for a pin, so that it can pick a copy near the pin.
proc move_loads {net module new_net_command} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::movable [$inst getName]]} {
      continue
    }
    if {[is_repeater $inst]} {
      set loads [leaf_loads [[$inst getFirstOutput] getNet]]
      set inside 0
      foreach load $loads {
        incr inside [in_module $load $module]
      }
      if {$inside == 0} {
        continue
      }
      if {$inside == [llength $loads]} {
        repin $iterm [{*}$new_net_command $iterm]
        incr moved
      } else {
        incr moved [move_loads [[$inst getFirstOutput] getNet] $module $new_net_command]
      }
    } elseif {[in_module $iterm $module]} {
      repin $iterm [{*}$new_net_command $iterm]
      incr moved
    }
  }
  return $moved
}

proc fixed_net {net iterm} {
  return $net
}

proc nearest_net {net iterm} {
  set tree {}
  foreach copy [repeater_tree $net] {
    dict set tree [$copy getName] $copy
  }
  foreach other [[$iterm getInst] getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
        && [dict exists $tree [[$other getNet] getName]]} {
      return [$other getNet]
    }
  }
  return [nearest_copy $net [iterm_xy $iterm]]
}

proc reroute_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::rerouted [$net getName] 1
  }
}

# A new cell, with its inputs as pin and net pairs, and a new output net unless it is a register. An
# input given as {nearest NET} is joined to NET for now and, once the cell is placed, to the copy of
# NET in its repeater tree whose driver is nearest.
set ::refresh_nearest {}
proc add_cell {name master inputs {output ""}} {
  set lib_master [$::refresh_db findMaster $master]
  if {$lib_master eq "NULL"} {
    refresh_fail "no cell $master"
  }
  set inst [odb::dbInst_create $::refresh_block $lib_master $name]
  if {$inst eq "NULL"} {
    refresh_fail "instance $name exists"
  }
  lappend ::refresh_new $inst
  dict set ::movable $name 1
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      refresh_fail "$master has no pin $pin"
    }
    if {[llength $net] == 2 && [lindex $net 0] eq "nearest"} {
      set net [lindex $net 1]
      lappend ::refresh_nearest [list $iterm $net]
    }
    $iterm connect $net
    reroute_net $net
  }
  if {$output ne ""} {
    set net [odb::dbNet_create $::refresh_block "${name}_y"]
    [$inst findITerm $output] connect $net
    reroute_net $net
    return $net
  }
  return $inst
}

proc logic {module name cell inputs} {
  return [add_cell "$module/$name" ${cell}_ASAP7_75t_$::refresh_logic_vt $inputs Y]
}

# ---------------------------------------------------------------------------------------------
# Boolean value of a net from the Liberty functions of its cone, with the values of some nets
# given; used to find which one-hot state flip-flop is ACCESS, since Yosys recodes the state.
set ::refresh_functions {}
proc cell_function {master pin} {
  if {[dict size $::refresh_functions] == 0} {
    set text [exec python3 $::env(PROJECT_DIR)/eco/liberty_functions.py {*}$::env(SLOW_LIB_FILES)]
    foreach line [split $text \n] {
      if {[regexp {^(\S+) (\S+) (.+)$} $line -> cell port function]} {
        dict set ::refresh_functions "$cell/$port" $function
      }
    }
  }
  if {![dict exists $::refresh_functions "$master/$pin"]} {
    refresh_fail "no Liberty function for $master/$pin"
  }
  return [dict get $::refresh_functions "$master/$pin"]
}

proc net_value {net values_name} {
  upvar $values_name values
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    refresh_fail "net $name has no driver and no value"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    return 1
  }
  if {[string match TIELO* $master]} {
    return 0
  }
  if {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]
      || [string match ICG* $master]} {
    # a register that the caller left free takes a random value, the same throughout one evaluation
    set value [expr {int(rand() * 2)}]
    dict set values $name $value
    return $value
  }
  set function [cell_function $master [[$driver getMTerm] getName]]
  set expression [string map {* && + ||} $function]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      set value [net_value [$iterm getNet] values]
      set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
  }
  set value [expr $expression ? 1 : 0]
  dict set values $name $value
  return $value
}

# ---------------------------------------------------------------------------------------------
# 1. both filters clear on a write-back of either kind
set victim [top_net writeback_victim]
set grant [top_net writeback_grant]
set filter_pins [move_loads $victim install_filter [list nearest_net $grant]]
set request_pins [move_loads $victim request_filter [list nearest_net $grant]]
if {$filter_pins == 0 || $request_pins == 0} {
  refresh_fail "writeback_victim reaches install_filter at $filter_pins and request_filter at $request_pins pins"
}
utl::info FLW 202 "refresh: $filter_pins install_filter and $request_pins request_filter pins of writeback_victim take writeback_grant"


# names of the new registers as the synthesis of the patched RTL gives them
set stream [open $::env(REFRESH_SYNTH_NETLIST)]
set ::synth_text [read $stream]
close $stream
proc synth_register {text pattern} {
  set names [lsort -unique [regexp -all -inline "\\\\${pattern}\\\$\[A-Za-z0-9_\]+" $text]]
  if {[llength $names] != 1} {
    refresh_fail "the patched synthesis has [llength $names] registers named like $pattern"
  }
  return [string range [lindex $names 0] 1 end]
}


# a new register under its name in the patched synthesis, and its QN net
set ::refresh_flops {}
proc add_register {rtl_name d {module control_registers}} {
  # the database keeps a register's brackets escaped, as it reads them from the netlist
  set name $module/[string map {[ \\[ ] \\]} [synth_register $::synth_text $rtl_name]]
  set inst [add_cell $name $::refresh_flop [list D $d]]
  # the output net is named without the register's brackets and Yosys suffix
  set net_name [string map {\[ _ \] "" \$ _} [lindex [split [plain_name $name] \$] 0]]
  set qn [odb::dbNet_create $::refresh_block "$module/eco_refresh_[file tail $net_name]_qn"]
  [$inst findITerm QN] connect $qn
  reroute_net $qn
  lappend ::refresh_flops $inst
  return $qn
}

set reset_n [top_net reset_n]

# 2. hold-off and discard for a resolved branch at the head of the queue
# AND of a list of nets, four inputs a cell; `last` joins the final cell
# (a cell above the first level drives a wire between groups, so it takes the stronger size)
proc and_cell {module name nets {strong 0}} {
  set sizes [expr {$strong ? {"" "" AND2x4 AND3x2 AND4x2} : {"" "" AND2x2 AND3x1 AND4x1}}]
  set cell [lindex $sizes [llength $nets]]
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [logic $module $name $cell $pins]
}

proc and_tree {module name nets {last ""}} {
  set extra [expr {$last ne "" ? 1 : 0}]
  set level 0
  while {[llength $nets] + $extra > 4} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index 4} {
      set group [lrange $nets $index [expr {$index + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
      } else {
        lappend next [and_cell $module ${name}_${level}_[expr {$index / 4}] $group [expr {$level > 0}]]
      }
    }
    set nets $next
    incr level
  }
  if {$extra} {
    lappend nets $last
  }
  return [and_cell $module $name $nets [expr {$level > 0}]]
}

# the head's pc[47:10] is head[79:42]
proc head_qn {bit} {
  return [register_qn writeback_queue/head\[[expr {42 + $bit}]\]]
}

# A read stage's region and quarter. Yosys names a register after the wire that it drives, so bits
# of stage_region_quarter go by the wires that the RTL takes from them: stage_quarter (bits 1 and 0
# of stages 0 to 2), compare_page and compare_tag (stage 2) and staging_region_quarter (stage 3).
# Each stage's register must take its D from the one before, through inverters and buffers.
proc stage_register {stage bit} {
  set names [list "array_scheduler/stage_region_quarter\[[expr {38 * $stage + $bit}]\]"]
  if {$stage == 2 && $bit >= 2 && $bit <= 21} {
    lappend names "array_scheduler/compare_page\[[expr {$bit - 2}]\]"
  }
  if {$stage == 2 && $bit >= 8 && $bit <= 28} {
    lappend names "array_scheduler/compare_tag\[[expr {$bit - 8}]\]"
  }
  if {$stage == 3} {
    lappend names "array_scheduler/staging_region_quarter\[$bit\]"
  }
  if {$bit < 2 && $stage < 3} {
    lappend names "array_scheduler/stage_quarter\[[expr {2 * $stage + $bit}]\]"
  }
  foreach name $names {
    if {[dict exists $::refresh_registers $name]} {
      return [register $name]
    }
  }
  refresh_fail "no register for stage $stage bit $bit of stage_region_quarter (tried $names)"
}

proc stage_bit_qn {stage bit} {
  set inst [stage_register $stage $bit]
  if {$stage > 0} {
    set previous [[[stage_register [expr {$stage - 1}] $bit] findITerm QN] getNet]
    set net [[$inst findITerm D] getNet]
    set found 0
    for {set depth 0} {$depth < 4 && !$found} {incr depth} {
      if {$net eq $previous} {
        set found 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![string match INV* $master] && ![string match BUF* $master] && ![string match HB* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$found} {
      refresh_fail "[$inst getName] does not take its D from stage [expr {$stage - 1}] bit $bit"
    }
  }
  return [[$inst findITerm QN] getNet]
}

# no read of the head's set in flight: per stage, stage_lookup low or the set differs
set stage_clear {}
for {set stage 0} {$stage < 4} {incr stage} {
  set equal {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend equal [logic array_scheduler eco_refresh_stage${stage}_set_$bit XNOR2x2 \
      [list A [head_qn $bit] B [stage_bit_qn $stage $bit]]]
  }
  set low [logic array_scheduler eco_refresh_stage${stage}_low AND4x1 [list A [lindex $equal 0] \
    B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3]]]
  set high [logic array_scheduler eco_refresh_stage${stage}_high AND4x1 [list A [lindex $equal 4] \
    B [lindex $equal 5] C [lindex $equal 6] D [lindex $equal 7]]]
  set differs [logic array_scheduler eco_refresh_stage${stage}_differs NAND2x1 [list A $low B $high]]
  lappend stage_clear [logic array_scheduler eco_refresh_stage${stage}_clear OR2x2 \
    [list A [register_qn array_scheduler/stage_lookup\[$stage\]] B $differs]]
}
set no_read [logic array_scheduler eco_refresh_no_read AND4x1 [list A [lindex $stage_clear 0] \
  B [lindex $stage_clear 1] C [lindex $stage_clear 2] D [lindex $stage_clear 3]]]

# a staging bank holds entries of the head's quarter: its pc[47:10] equal to the head's. The
# compare, with reset_n, feeds the discard below and the register match_registered[bank], which a
# reset clears; the scheduler's wait reads the registers, so that its grant starts from flip-flops:
#   staged[bank] = !bank_empty && (match_registered || bank_clocked || head_loaded)
# where bank_clocked[bank] takes the bank clock gate's enable and head_loaded the head clock gate's
# (head_load || !reset_n), each at the last edge.
proc gate_enable {name} {
  if {![dict exists $::refresh_gates $name]} {
    refresh_fail "no clock gate $name"
  }
  set net [[[dict get $::refresh_gates $name] findITerm ENA] getNet]
  if {$net eq "NULL"} {
    refresh_fail "clock gate $name has no enable net"
  }
  return $net
}
set head_loaded [add_register head_loaded [gate_enable writeback_queue/head_gate/icg] writeback_queue]
set matches {}
set unstaged {}
foreach bank {0 1} {
  # the bits in the order of their bank registers along the row that they stand in, so that each
  # first-level AND takes four neighbours (run E3: the bit order spread each over 60 um)
  set bits {}
  for {set bit 0} {$bit < 38} {incr bit} {
    set box [[register staging_buffer/banks\[$bank\].stored_region_quarter\[$bit\]] getBBox]
    lappend bits [list $bit [$box xMin] [$box yMin]]
  }
  set equal {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $bits]] {
    set bit [lindex $item 0]
    lappend equal [logic staging_buffer eco_refresh_bank${bank}_quarter_$bit XNOR2x2 [list A [head_qn $bit] \
      B [register_qn staging_buffer/banks\[$bank\].stored_region_quarter\[$bit\]]]]
  }
  set match [and_tree staging_buffer eco_refresh_bank${bank}_match $equal [list nearest $reset_n]]
  lappend matches $match
  set match_qn [add_register "match_registered\\\[$bank\\\]" $match staging_buffer]
  set clocked_qn [add_register "bank_clocked\\\[$bank\\\]" \
    [gate_enable "staging_buffer/banks\[$bank\].bank_gate/icg"] staging_buffer]
  # held = match_registered || bank_clocked || head_loaded, unstaged = bank_empty || !held
  set held [logic staging_buffer eco_refresh_bank${bank}_held NAND3x1 [list A $match_qn B $clocked_qn \
    C $head_loaded]]
  lappend unstaged [logic staging_buffer eco_refresh_bank${bank}_unstaged NAND2x1 [list \
    A [register_qn staging_buffer/bank_empty\[$bank\]] B $held]]
}

# the scheduler sees a resolved head only when no read of its set is in flight and no bank holds
# entries of its quarter
set victim [top_net writeback_victim]
set valid [top_net writeback_valid]
set quiet [logic array_scheduler eco_refresh_quiet AND3x1 [list A $no_read B [lindex $unstaged 0] \
  C [lindex $unstaged 1]]]
set ready [logic array_scheduler eco_refresh_ready OA21x2 [list A1 $victim A2 $quiet B $valid]]
set scheduler_pins [move_loads $valid array_scheduler [list fixed_net $ready]]
if {$scheduler_pins == 0} {
  refresh_fail "writeback_valid reaches no pin of array_scheduler"
}
utl::info FLW 203 "refresh: $scheduler_pins array_scheduler pins of writeback_valid take the held-off valid"

# Discard: each bank that holds entries of a resolved head's quarter, with no read in flight into
# it, is cleared as at a reset. The bank's state outside a staging write is kept by one gate whose
# input is a copy of reset_n (its output enables the bank's clock gate when low and clears the
# bank's entries, request-filter entry and empty flag as a reset does); the gate takes
# !discard_staged as a third input beside reset_n.
set reset_tree {}
foreach net [repeater_tree [top_net reset_n]] {
  dict set reset_tree [$net getName] 1
}
proc cone_reset_pins {net depth reset_tree} {
  set pins {}
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} {
    return $pins
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
    return $pins
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $reset_tree [[$iterm getNet] getName]]} {
      lappend pins $iterm
    } else {
      lappend pins {*}[cone_reset_pins [$iterm getNet] [expr {$depth - 1}] $reset_tree]
    }
  }
  return [lsort -unique $pins]
}
proc fanout_registers {inst} {
  set registers {}
  set seen {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set current [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set output [$current getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        lappend registers [lindex [split [plain_name [$load getName]] \$] 0]
      } else {
        lappend todo $load
      }
    }
  }
  return $registers
}
set removed_pins {}
foreach bank {0 1} {
  set gate_name "staging_buffer/banks\[$bank\].bank_gate/icg"
  if {![dict exists $::refresh_gates $gate_name]} {
    refresh_fail "no clock gate $gate_name"
  }
  set icg [dict get $::refresh_gates $gate_name]
  set keep_pins [cone_reset_pins [[$icg findITerm ENA] getNet] 4 $reset_tree]
  if {[llength $keep_pins] != 1} {
    refresh_fail "bank $bank: [llength $keep_pins] reset inputs in the clock gate's enable cone, not 1"
  }
  set keep_pin [lindex $keep_pins 0]
  # the gate reaches exactly the bank's entries, request-filter entry, empty flag and clock gate
  set expected {}
  for {set index [expr {96 * $bank}]} {$index < 96 * ($bank + 1)} {incr index} {
    dict set expected "staging_buffer/bank_match\[$index\]" 1
  }
  for {set index [expr {16 * $bank}]} {$index < 16 * ($bank + 1)} {incr index} {
    dict set expected "staging_buffer/bank_entry\[$index\]" 1
  }
  dict set expected "staging_buffer/bank_empty\[$bank\]" 1
  dict set expected "staging_buffer/bank_clocked\[$bank\]" 1
  dict set expected $gate_name 1
  set reached [lsort -unique [fanout_registers [$keep_pin getInst]]]
  foreach name $reached {
    if {![dict exists $expected $name]} {
      refresh_fail "bank $bank: the keep gate [[$keep_pin getInst] getName] also reaches $name"
    }
  }
  if {[llength $reached] != [dict size $expected]} {
    refresh_fail "bank $bank: the keep gate reaches [llength $reached] of the [dict size $expected] registers of the bank"
  }
  # the match carries reset_n, and the bank's empty flag joins here
  set discard [logic staging_buffer eco_refresh_discard$bank AND5x2 [list \
    A [register_qn writeback_queue/head\[81\]] B $valid C [lindex $matches $bank] \
    D [register_qn array_scheduler/read_inflight\[$bank\]] E [register_qn staging_buffer/bank_empty\[$bank\]]]]
  # discard_staged[bank]'s QN is 1 while the bank is kept
  set kept [add_register "discard_staged\\\[$bank\\\]" $discard staging_buffer]
  # The keep gate (A1 | A2) & B, with the reset on B, becomes (A1 | A2) & B & C with the kept QN on
  # C, a new gate in the old one's stead, so that the discard takes no stage of its own on the
  # reset's path into the bank's clock-gate enable (run E5: an AND2 ahead of B left -9.0 ps there).
  set keep [$keep_pin getInst]
  set keep_name [$keep getName]
  set keep_master [[$keep getMaster] getName]
  if {[[$keep_pin getMTerm] getName] ne "B" || ![regexp {^OA21x2_ASAP7_75t_(R|L|SL)$} $keep_master -> keep_vt]} {
    refresh_fail "bank $bank: the keep gate $keep_name is $keep_master with the reset on [[$keep_pin getMTerm] getName], not OA21x2 with it on B"
  }
  set keep_inputs {}
  foreach pin {A1 A2 B} {
    set net [[$keep findITerm $pin] getNet]
    if {$net eq "NULL"} {
      refresh_fail "bank $bank: the keep gate $keep_name has nothing on $pin"
    }
    lappend keep_inputs $pin $net
  }
  set keep_output [[$keep findITerm Y] getNet]
  lappend ::refresh_removed [plain_name $keep_name]
  foreach {pin net} $keep_inputs {
    reroute_net $net
  }
  reroute_net $keep_output
  odb::dbInst_destroy $keep
  set new_keep [add_cell staging_buffer/eco_refresh_keep$bank OA211x2_ASAP7_75t_$keep_vt \
    [list {*}$keep_inputs C $kept]]
  [$new_keep findITerm Y] connect $keep_output
  utl::info FLW 206 "refresh: bank $bank is discarded through [plain_name $keep_name] ($keep_master), replaced by [$new_keep getName] (OA211x2_ASAP7_75t_$keep_vt)"
}

# 3 and 4. REFRESHES
set reset_n [top_net reset_n]
set state_bits {}
foreach {name inst} $::refresh_registers {
  if {[string match {control_registers/state\[*\]} $name]} {
    lappend state_bits $name
  }
}
set state_bits [lsort $state_bits]
if {[llength $state_bits] != 4} {
  refresh_fail "control_registers has [llength $state_bits] one-hot state registers, not 4"
}

# The ACCESS flip-flop: with the state one-hot on it, a read of an unmapped address (0x038 before the
# ECO) loads response_error with 1, and with the state on any other it keeps its 0.
set address_bits {2 3 4 5 6 7 8 9 10 11}
set access ""
foreach candidate $state_bits {
  set values {}
  foreach name $state_bits {
    dict set values [[register_qn $name] getName] [expr {$name eq $candidate ? 0 : 1}]
  }
  foreach bit $address_bits {
    dict set values [[register_qn control_registers/address\[$bit\]] getName] \
      [expr {((0x038 >> $bit) & 1) ? 0 : 1}]
  }
  dict set values [[register_qn control_registers/write] getName] 1
  dict set values [[register_qn control_registers/response_error] getName] 1
  dict set values [$reset_n getName] 1
  # the registers left free (the write data and the like) take random values; the answer must not
  # depend on them
  expr {srand(1)}
  set answers {}
  for {set sample 0} {$sample < 16} {incr sample} {
    set trial $values
    lappend answers [net_value [[[register control_registers/response_error] findITerm D] getNet] trial]
  }
  set answers [lsort -unique $answers]
  if {[llength $answers] != 1} {
    refresh_fail "response_error's next value with $candidate as ACCESS depends on free registers"
  }
  if {$answers} {
    if {$access ne ""} {
      refresh_fail "both $access and $candidate act as ACCESS"
    }
    set access $candidate
  }
}
if {$access eq ""} {
  refresh_fail "no state register acts as ACCESS"
}
utl::info FLW 204 "refresh: $access is the ACCESS state"

# 0x038 in the address register: bits 3 to 5 set, the rest clear
proc address_qn {bit} {
  return [register_qn control_registers/address\[$bit\]]
}
set clear_low [logic control_registers eco_refresh_address_low AND4x1 [list A [address_qn 2] B [address_qn 6] \
  C [address_qn 7] D [address_qn 8]]]
set clear_high [logic control_registers eco_refresh_address_high AND3x1 [list A [address_qn 9] B [address_qn 10] \
  C [address_qn 11]]]
set set_bits [logic control_registers eco_refresh_address_set NOR3x1 [list A [address_qn 3] B [address_qn 4] \
  C [address_qn 5]]]
set not_address [logic control_registers eco_refresh_address NAND3x1 [list A $clear_low B $clear_high C $set_bits]]
# an access to 0x038 in ACCESS, and its complement
set access_qn [register_qn $access]
set selected [logic control_registers eco_refresh_selected NOR2x1 [list A $not_address B $access_qn]]
set not_selected [logic control_registers eco_refresh_unselected OR2x2 [list A $not_address B $access_qn]]
set write_qn [register_qn control_registers/write]
set not_read [logic control_registers eco_refresh_unread NAND3x1 [list A $selected B $write_qn \
  C [list nearest $reset_n]]]
set not_write [logic control_registers eco_refresh_unwritten OR2x2 [list A $not_selected B $write_qn]]


# increment register: a resolved branch's write whose probe found the branch held
set event [logic control_registers eco_refresh_event AND3x1 [list A [top_net count_resolved] \
  B [top_net writeback_filter_hit] C [list nearest $reset_n]]]
set carry [add_register {increment\[10\]\[0\]} $event]

# counter[10]: cleared by a core reset or a write to 0x038, else added to by the increment register.
# The carry into each bit is taken as its complement, so that no inverter is needed:
# !c[i] = !inc | QN[0] | ... | QN[i-1], sum[i] = QN[i] ^ !c[i]. The ORs are a prefix in groups of
# four, so that the carry into bit 31 passes three levels of OR and one OR2.
set clear [logic control_registers eco_refresh_clear NAND2x1 [list A [list nearest $reset_n] B $not_write]]
set bit_d {}
set bit_qn {}
for {set bit 0} {$bit < 32} {incr bit} {
  set d [odb::dbNet_create $::refresh_block "control_registers/eco_refresh_count_d_$bit"]
  lappend bit_d $d
  lappend bit_qn [add_register "counter\\\[10\\\]\\\[$bit\\\]" $d]
}
proc or_cell {name nets} {
  set cell [lindex {"" "" OR2x2 OR3x1 OR4x1} [llength $nets]]
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [logic control_registers $name $cell $pins]
}
set elements [list $carry {*}[lrange $bit_qn 0 30]]
set within {}
set groups {}
for {set group 0} {$group < 8} {incr group} {
  set members [lrange $elements [expr {4 * $group}] [expr {4 * $group + 3}]]
  lappend within [lindex $members 0]
  for {set size 2} {$size <= 4} {incr size} {
    set net [or_cell eco_refresh_carry_${group}_$size [lrange $members 0 [expr {$size - 1}]]]
    lappend within $net
    if {$size == 4} {
      lappend groups $net
    }
  }
}
# OR of the groups before each group
set before [list "" [lindex $groups 0]]
lappend before [or_cell eco_refresh_groups_2 [lrange $groups 0 1]]
lappend before [or_cell eco_refresh_groups_3 [lrange $groups 0 2]]
set first_four [or_cell eco_refresh_groups_4 [lrange $groups 0 3]]
lappend before $first_four
lappend before [or_cell eco_refresh_groups_5 [list $first_four [lindex $groups 4]]]
lappend before [or_cell eco_refresh_groups_6 [list $first_four {*}[lrange $groups 4 5]]]
lappend before [or_cell eco_refresh_groups_7 [list $first_four {*}[lrange $groups 4 6]]]
set carries {}
for {set bit 0} {$bit < 32} {incr bit} {
  set group [expr {$bit / 4}]
  if {$group == 0} {
    lappend carries [lindex $within $bit]
  } else {
    lappend carries [or_cell eco_refresh_carry_$bit [list [lindex $before $group] [lindex $within $bit]]]
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set qn [lindex $bit_qn $bit]
  set sum_n [logic control_registers eco_refresh_sum_$bit XNOR2x2 [list A $qn B [lindex $carries $bit]]]
  set cell [add_cell control_registers/eco_refresh_next_$bit NOR2x1_ASAP7_75t_$::refresh_logic_vt \
    [list A $clear B $sum_n]]
  [$cell findITerm Y] connect [lindex $bit_d $bit]

  # read of 0x038: response_data[bit] takes counter[10][bit] where it took 0
  set read_bit [logic control_registers eco_refresh_read_$bit NOR2x1 [list A $qn B $not_read]]
  set data_d [[register control_registers/response_data\[$bit\]] findITerm D]
  set old [$data_d getNet]
  if {$old eq "NULL"} {
    refresh_fail "response_data\[$bit\] has no D net"
  }
  set new [logic control_registers eco_refresh_data_$bit OR2x2 [list A $old B $read_bit]]
  repin $data_d $new
}

# 0x038 is mapped: an access to it completes without an error
set error_d [[register control_registers/response_error] findITerm D]
set old [$error_d getNet]
repin $error_d [logic control_registers eco_refresh_error AND2x2 [list A $old B $not_selected]]

# A gate that the move leaves equal to one of its inputs (the request filter's `grant && (victim ||
# !hit)`, now `grant && (grant || !hit)`) is taken out, its loads joined to that input, and so is each
# gate that fed only it.
proc follows_input {inst net} {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  set function [string map {* && + ||} [cell_function $master [[$output getMTerm] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  set names [dict keys $nets]
  if {[lsearch -exact $names [$net getName]] < 0} {
    return 0
  }
  for {set assignment 0} {$assignment < (1 << [llength $names])} {incr assignment} {
    set expression $function
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set value [expr {($assignment >> [lsearch -exact $names [[$iterm getNet] getName]]) & 1}]
        set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression $value]
      }
    }
    set target [expr {($assignment >> [lsearch -exact $names [$net getName]]) & 1}]
    if {[expr $expression ? 1 : 0] != $target} {
      return 0
    }
  }
  return 1
}
proc remove_gate {inst} {
  lappend ::refresh_removed [plain_name [$inst getName]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      reroute_net [$iterm getNet]
    }
  }
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    dict unset ::rerouted [$output getName]
    lappend ::refresh_removed_nets [$output getName]
    odb::dbNet_destroy $output
  }
  # a gate whose only load this was goes as well
  foreach net [lsort -unique $inputs] {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [driver_of $net]
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      if {![string match SDF* $master] && ![string match DFF* $master] && ![string match ICG* $master]} {
        remove_gate [$driver getInst]
      }
    }
  }
}
set swept {}
foreach moved $::refresh_moved {
  lassign $moved iterm name
  if {[lsearch -exact $swept $name] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]
      || [string match DLL* $master] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  if {[follows_input $inst $net]} {
    lappend swept [$inst getName]
    set output [[$inst getFirstOutput] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        repin $load $net
      }
    }
    remove_gate $inst
  }
}
set ::refresh_moved {}
utl::info FLW 207 "refresh: [llength $::refresh_removed] gates taken out: $::refresh_removed"

utl::info FLW 205 "refresh: [llength $::refresh_new] cells added, [llength $::refresh_flops] of them registers,\
 $::refresh_moved_pins pins moved"
