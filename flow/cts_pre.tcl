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
