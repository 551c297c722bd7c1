# port buffers beside their pins
# The placer drew the buffer of vic_ready 31 um from its pin in run F5, and the timing model then
# read that wire at the table's load only, 13.9 ps early against the block. Each port buffer more
# than 3 um from its pin is moved to it; the caller legalizes.
proc move_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [ord::microns_to_dbu 3.0]
  set moved {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $limit} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
  }
  return $moved
}
