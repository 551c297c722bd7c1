# SRAM clock pins off the macro tree
# The tree builder gives macros a tree of their own, which clocks them well apart from the
# registers. They are taken off the clock net here and hung on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set ports [[$iterm getNet] getBTerms]
  if {[llength $ports] != 1} {
    utl::error FLW 53 "[$inst getName] is not clocked from a port"
  }
  lappend ::sram_clock_pins [list $iterm [[lindex $ports 0] getName]]
  $iterm disconnect
}
utl::info FLW 50 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# a buffer at each clock port
# The clock port's net ran 180 um to the roots of the macro and register trees, so its modelled
# driver gave 220 ps of slew and a 44 ps spread between the two roots in run F4. A buffer beside the
# pin keeps the port net short, and the tree is built from its output. The buffer is not one of the
# tree's masters, since the tree builder leaves alone a net that already has one (CTS-0105).
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_port_[get_full_name $port]
    utl::info FLW 55 "clock port [get_full_name $port] buffered at\
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}
detailed_placement

# macro tree clusters of clock gates at most 20 um across
# The tree builder puts the clock gates on its macro tree, in clusters of four up to 84 um across by
# default, where gates far apart share a leaf. On run F6's placed database of revision A, 20 um
# brought the gated subtrees from 65 ps before to 69 ps after the registers' mean arrival to 48 ps
# before and 35 ps after it, at SS with placement parasitics.
set_cts_config -macro_clustering_max_diameter 20
