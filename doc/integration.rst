============================
Pombal-BTB integration notes
============================

Pombal-BTB sits between the fetch unit to its north and the direction
predictor to its east. It is delivered in two outlines of the same netlist and
the same height. Revision B is revision A less a strip of 5% of the revision A
width on the east edge, which the direction predictor takes if its larger area
is approved. Every north, west and south pin has the same coordinates in both
revisions, so the chip can take either outline without moving a wire outside
the block. Both revisions are signed off at the same targets. Outline sizes,
budgets and timing derivations are given in the Pombal-BTB specification, and
the port behaviour in the Pombal-BTB interface document.

Pin plan
========

Pins are on M5 on the north and south edges and on M4 on the west edge. The
east edge has no pins. Every north, west and south pin, and every macro, lies
west of 95% of the revision A width, 174.8 um for the estimated outline, so
revision B keeps every pin coordinate. Coordinates are measured from the
block's south-west corner. The spans below are nominal for the estimated
184 um x 115 um outline. The exact coordinates are written by the pin
placement script and delivered in the pin placement view.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 38

   * - Interface
     - Edge
     - Layer
     - Pins
     - Nominal span
   * - Victims, ``vic_*``
     - north
     - M5
     - 98
     - x 4 to 44 um, over the write-back queue
   * - Request, ``req_*``
     - north
     - M5
     - 50
     - x 56 to 96 um, over the request filter
   * - First-level busy and install, ``l1_busy``, ``inst0_*``, ``inst1_*``
     - north
     - M5
     - 170
     - x 110 to 172 um, over the compare and the picker
   * - Resolved branches, ``res_*``
     - west
     - M4
     - 98
     - y 86 to 113 um, beside the write-back queue
   * - APB, clocks, resets and test
     - south
     - M5
     - 103
     - x 133 to 172 um, east of the macro groups

South pins stay east of the macro groups because the macros stand on the
south edge and block M1 to M4 under them.

Power feed and bump sites
=========================

The grid is fed at assumed bump sites on M9. This is an assumption of a
regular bump pattern, and it is the basis of the static drop figure until the
chip's bump map is known.

The M9 straps are 2 um wide and alternate between the rails, each rail's
straps 6.144 um apart, VSS from x = 3.08 um and VDD from x = 6.152 um,
measured from the south-west corner of the die to the strap centres. The
assumed bumps stand in two rows, at y = 30 um and 80 um, with the rails
alternating every 24.576 um along a row and swapped between the rows, so that
each rail has a bump every 49.152 um in each row. The SRAM rows along the
south edge draw the most current, and both rails have bumps over them. Every
site lies west of the revision B edge, so both revisions are fed at the same
sixteen points, which the sign-off configuration of each level lists as its
power sources.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 6.152
     - 30
   * - VDD
     - 55.304
     - 30
   * - VDD
     - 104.456
     - 30
   * - VDD
     - 153.608
     - 30
   * - VDD
     - 30.728
     - 80
   * - VDD
     - 79.88
     - 80
   * - VDD
     - 129.032
     - 80
   * - VDD
     - 178.184
     - 80
   * - VSS
     - 27.656
     - 30
   * - VSS
     - 76.808
     - 30
   * - VSS
     - 125.96
     - 30
   * - VSS
     - 175.112
     - 30
   * - VSS
     - 3.08
     - 80
   * - VSS
     - 52.232
     - 80
   * - VSS
     - 101.384
     - 80
   * - VSS
     - 150.536
     - 80

The chip's bump map must confirm these sites.

The static drop limit of 3% per rail is the block's own share, measured from
these feed points to the cells with each SRAM counted at 2.5 mW. The chip's
drop above M9 adds to it and is budgeted at chip level.

M7 reservation
==============

One third of the M7 tracks is reserved for the core-to-L2 buses that cross
the block north to south. The reserved tracks are vertical routing blockages,
evenly spaced across the width and at the same positions from the west edge
in both revisions. No block wire or via enters them, and vias between M6 and
M8 pass M7 only outside them. The LEF abstract leaves the reserved tracks free
of obstruction, so the chip routes its buses there and nowhere else on M7 over
the block. The blockage positions are delivered with the LEF abstract.

First-level BTB requirements
============================

The first-level BTB must meet these conditions, on which the block's
behaviour rests.

* It takes every install beat at the end of the cycle in which the beat is on
  the port, because the install lanes have no ready.
* It accepts an install of a branch that it already holds and overwrites its
  copy.
* It raises ``l1_busy[b]`` in the cycle before the one in which bank b cannot
  take a beat. ``l1_busy`` feeds the pick loop without a register, so it must
  be stable 430 ps after the clock edge, which in practice means a register
  output or a very short path in the first level.
* It sends every branch that it evicts as a victim, with its own counter.
  Otherwise the branch's quarter is not read again until its region leaves the
  request filter, and the branch is lost to the first level for that time.
* It takes target bits 47 to 32 of an installed branch from the branch's own
  ``pc[47:32]``.

The back end sends each resolved branch with its counter already updated by
the outcome, within the 590 ps budget at the west edge.

Resets and clocks
=================

``clk`` is the 933 MHz core clock, one third of the DDR5-5600 I/O clock.
``pclk`` is the 100 MHz APB clock and needs no phase relation to ``clk``. The
port budgets count from the mean clock arrival at the block's port registers,
and the timing model gives that insertion delay, so the chip balances the
fetch unit's and back end's clocks against it.

``rst_n`` and ``presetn`` are asynchronous inputs. The chip may assert either
at any time, with no timing relation to a clock, and each must stay low for at
least one period of its own clock. Each is synchronized inside the block, and
the clocks need not run while it is low. The block's constraints bound each
from its pin to its synchronizers by one period of its own clock, 1,072 ps for
``rst_n`` and 10 ns for ``presetn``, with no hold requirement.

When ``rst_n`` falls, the ready outputs fall without waiting for a clock edge.
``req_ready`` and ``vic_ready`` fall within 642 ps of the fall at the
``rst_n`` pin, and ``res_ready`` within 482 ps, so each is low with its full
output budget at every ``clk`` edge one period or more after the fall. A
transfer at an earlier edge may be seen as taken by the fetch unit or the back
end, and it is lost with the rest of the block's state.

After ``rst_n`` rises, the block clears its table for 256 cycles, and
``req_ready``, ``vic_ready`` and ``res_ready`` stay low until the clear ends.
``STATUS[0]`` shows the clear on APB.

``scan_en`` and ``test_mode`` are held at 0 in functional operation. The
chip's test controller drives both to 1 for scan shift, with both clocks at
10 ns.

Hand-off views
==============

The Makefile builds these views for each sign-off level, ``pombal_btb_reva``
and ``pombal_btb_revb``, from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed layout. The kit's ``fakeram_256x64`` has no layout, so each
       SRAM stands as an empty cell of that name, to be replaced by the
       memory's own layout at the chip level
   * - LEF abstract
     - Outline, pins on M4 and M5, obstructions on M1 to M9 with the reserved
       M7 tracks left free, VDD and VSS pins on the M9 straps
   * - Timing model
     - Liberty model of the routed block at SS and FF, including the clock
       insertion delay to the port registers, each corner written in a
       session of its own (``make views``). Its figures rest in part on the
       typical-only SRAM view and are estimates. The models are written
       from the final SDC without its driving cells, so the arcs start at
       the pins and the chip's own drivers add to them
   * - Netlist
     - Flat Verilog netlist with scan
   * - Parasitics
     - SPEF of the routed block
   * - Constraints
     - SDC for ``func`` and ``shift``
   * - Pin placement
     - DEF of the outline and pins, the same coordinates in both revisions

The files of each view, and the runs that built and signed them off, are
listed in the run records.
