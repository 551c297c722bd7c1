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
west of revision B's east edge at 191.484 um, so revision B keeps every pin
coordinate. Coordinates are pin centres measured from the block's south-west
corner, as placed in both revisions. On the final databases of run F11
(release 1.3) ``make check-boundary`` found all 519 north, west and south pins
of revision B at revision A's rectangles, revision B's die at 94.99% of
revision A's width, and no shape of revision B in the 10.098 um strip. The pin
placement view of each revision lists every pin.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 38

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span
   * - Victims, ``vic_*``
     - north
     - M5
     - 98
     - x 4.3 to 60.2 um, over the write-back queue
   * - Request, ``req_*``
     - north
     - M5
     - 50
     - x 68.8 to 120.6 um, over the request filter
   * - First-level busy and install, ``l1_busy``, ``inst0_*``, ``inst1_*``
     - north
     - M5
     - 170
     - x 137.1 to 185.8 um, over the compare and the picker
   * - Resolved branches, ``res_*``
     - west
     - M4
     - 98
     - y 86.5 to 123.7 um, beside the write-back queue
   * - APB, clocks, resets and test
     - south
     - M5
     - 103
     - x 134.6 to 188.4 um, east of the macro groups

South pins stay east of the macro groups because the macros stand on the
south edge and block M1 to M4 under them.

Power feed and bump sites
=========================

The block's supply pins are its M9 straps, VDD and VSS, 2 um wide, upright
and running from y = 1.071 um to 125.289 um, each rail's straps 6.144 um
apart; the LEF abstract gives them as the VDD and VSS pins. Under them, flat
M8 straps 2 um wide, each rail's 6 um apart, join the M9 straps to the M7
straps, which stand only between the reserved M7 stripes, and through M6 and
M5 to the cells' rails on M1 and M2. The chip connects to the block on the M9
straps alone; the abstract obstructs the whole of M8 over the block, so no
chip wire crosses it there.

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

The specification's limit of 3% static drop per rail holds from the chip's
bumps to the cells, so the block and the chip's grid above it share it, since
their drops add. The block's own drop, from these feed points on M9 to the
cells with each SRAM counted at 2.5 mW, is 2.30% on VSS and 1.46% on VDD in
revision A and 2.31% on VSS and 1.47% on VDD in revision B (sign-off's ``ir``
check, run F11). The chip's grid between its bumps and the block's M9 straps
is therefore left 0.69% on VSS and 1.53% on VDD. A chip grid that cannot hold that needs bumps closer
to the SRAM rows, which lowers the block's share too.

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

Clock insertion delay
=====================

The chip balances its clocks against the block's insertion delay, from the
``clk`` and ``pclk`` pins to the register and SRAM clock pins. These figures
are those of the final databases of run F11 (release 1.3), after the ECO, with
their extracted parasitics, each corner's libraries and the late arrivals
(``make clock-report`` with ``CLOCK_CORNER`` unset for SS, ``TC`` and ``BC``).
A later routed database of either revision has its own figures, which its own
report gives.

.. list-table:: Revision A, run F11
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` to registers and SRAMs, mean (ps)
     - 471.0
     - 352.1
     - 284.5
   * - ``clk`` to registers and SRAMs, range (ps)
     - 436.2 to 572.7
     - 327.8 to 433.1
     - 265.6 to 354.9
   * - ``clk`` to port registers, mean (ps)
     - 470.3
     - 351.1
     - 283.2
   * - ``clk`` port registers, largest offset from the mean (ps)
     - 27.2
     - 29.4
     - 30.7
   * - ``clk`` to SRAM clock pins (ps)
     - 469.7 to 535.9
     - 348.9 to 412.1
     - 280.5 to 340.5
   * - ``pclk`` to registers, mean (ps)
     - 104.0
     - 77.0
     - 61.7

.. list-table:: Revision B, run F11
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` to registers and SRAMs, mean (ps)
     - 437.0
     - 328.4
     - 266.6
   * - ``clk`` to registers and SRAMs, range (ps)
     - 411.7 to 484.9
     - 307.5 to 369.7
     - 247.4 to 305.8
   * - ``clk`` to port registers, mean (ps)
     - 430.8
     - 322.4
     - 260.4
   * - ``clk`` port registers, largest offset from the mean (ps)
     - 17.0
     - 16.3
     - 16.3
   * - ``clk`` to SRAM clock pins (ps)
     - 433.3 to 455.4
     - 322.8 to 343.6
     - 259.3 to 279.6
   * - ``pclk`` to registers, mean (ps)
     - 101.2
     - 74.9
     - 60.0

The port budgets count from the mean arrival at the port registers, so the
chip balances the fetch unit's and the back end's clocks to that mean. The
port registers of both revisions lie inside the specification's skew limit of
53.6 ps about the mean at every corner; sign-off's own figure, over its own
set of port registers, is 25.4 to 27.3 ps in revision A and 14.5 to 15.0 ps in
revision B (run F11).

Port budgets
============

Each port's budget is the delay outside the block, counted from the mean
clock arrival at the block's port registers, as the constraints of both modes
set it. The block meets the rest of the period inside. Every input is driven
by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF in the block's
timing, so the chip's drivers and loads must be no weaker and no heavier.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Clock
     - Outside the block, max (ps)
     - Min (ps)
   * - ``req_*``, ``l1_busy``, ``vic_valid``, ``vic_entry``, inputs
     - ``clk``
     - 430
     - 0
   * - ``req_ready``, ``vic_ready``, ``inst0_*``, ``inst1_*``, outputs
     - ``clk``
     - 430
     - 0
   * - ``res_valid``, ``res_entry``, inputs; ``res_ready``, output
     - ``clk``
     - 590
     - 0
   * - ``apb_*``
     - ``pclk``
     - 5,000
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 430
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 430
     - 0

A minimum of 0 means that the chip must hold each input at least until the
mean clock arrival at the port registers, and may sample each output from
that arrival on. The hold uncertainty of 8 ps applies on top.

Scan
====

The block has eight scan chains, stitched after placement and ordered again by
clock leaf after the clock tree is built. Chains 0 to 6 are clocked by
``clk`` and hold 1,276 or 1,277 flip-flops each. Chain 7 is clocked by
``pclk`` and holds the 86 flip-flops of the APB domain. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` on the south edge, each port through a
buffer of its own. The kit's scan flip-flops have only an inverted output, so
the data inverts at every stage, and a pattern leaves a chain inverted when the
chain has an odd number of flip-flops.

A chain that holds falling-edge registers of the SRAM channels has them
together behind a lock-up latch (``DLLx1``), which is open while ``clk`` is
low, so that a falling-edge flip-flop behind a rising-edge one is a stage of
its own. Each
chain starts and ends on a rising-edge flip-flop whose clock arrives within
12 ps of the mean at the port registers, on a leaf without a clock gate, so
the scan ports keep the port budgets of the other ports. No chain ends on the
first stage of a synchronizer.

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
10 ns. The chain lengths and the ordering are those of run F11: chains 0, 1,
3 and 5 hold 1,276 flip-flops, chains 2, 4 and 6 hold 1,277, and chain 7 holds
86, in both revisions. Revision A has four lock-up latches
(``scan_lockup_1`` to ``_4``, on chains 1 to 4) and revision B one
(``scan_lockup_2``, on chain 2), since which chains need one follows from each
revision's placement. The project's
scan shift simulation (``make scan-shift``) shifts a pattern through every
chain of the final netlist.

SRAM model
==========

The twelve SRAMs are the kit's ``fakeram_256x64``, a model with an abstract
and one Liberty view at a typical corner (0.7 V, 25 C), and no layout. The
block's timing at SS and FF uses that typical view with twice the cells'
derate (0.90 early, 1.10 late), so every figure on a path to or from an SRAM
pin, and the SRAMs' share of the power figures, is an estimate. The static
drop counts each SRAM at 2.5 mW, as the specification sets. The memory's own
views must replace the model at chip level, and the block's SRAM paths must
then be timed again.

Revision B
==========

Revision B is the same netlist in an outline 191.484 um wide, 95% of revision
A's 201.582 um, with the same height of 126.360 um. The strip of 10.098 um on
the east edge holds no cell, wire, via, pin or supply shape. Every north, west
and south pin has revision A's name, layer and rectangle, and the twelve SRAMs
and the assumed bump sites stand at revision A's places. The east column of
logic is narrower, so revision B is placed at about 55% utilization against
50% in revision A, and it is placed, given its clock tree and routed on its
own. Its insertion delay, timing models and abstract therefore differ from
revision A's, and the chip must take the views of the revision that it uses.
The M7 reservation keeps its positions from the west edge, so revision B has
31 reserved stripes against 33.

Hand-off views
==============

``make views REV=a`` and ``make views REV=b`` write the views of each
sign-off level, ``pombal_btb_reva`` and ``pombal_btb_revb``, into
``build/views/reva`` and ``build/views/revb``. They are built from the level's
final database after the ECO, and ``VIEWS_RESULTS`` names another results
folder. Views are never committed.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - View
     - File
     - Content
   * - GDS
     - ``pombal_btb.gds``
     - The flow's final GDS, streamed with the kit's layer map
   * - LEF abstract
     - ``pombal_btb.lef``
     - Outline, signal pins on M4 and M5, VDD and VSS on M9, and an
       obstruction over every layer that the block uses, with the reserved
       M7 tracks and the way into each pin cut out
   * - Timing models
     - ``lib/pombal_btb_MODE_CORNER_late.lib``,
       ``lib/pombal_btb_MODE_CORNER_early.lib``
     - Late (setup) and early (hold) Liberty models for ``func`` and
       ``shift`` at SS and FF, with the block's on-chip variation
   * - Netlist
     - ``pombal_btb.v``
     - Flat Verilog netlist with scan
   * - Parasitics
     - ``pombal_btb.spef``
     - The final extraction, which serves both corners
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - The mode constraints as read on this layout and written out by
       OpenSTA, with the port budgets against a register clock pin
   * - Pin placement
     - ``pombal_btb_pins.csv``
     - Pin, direction, layer, centre and rectangle in um of every signal pin
       shape of the final database
   * - Model checks
     - ``model_check.txt``, ``model_standin_check.txt``
     - The write_timing_model models against the block's own timing, and
       the late and early models against flat timing behind the block's
       ports
   * - Notes
     - ``README.txt``
     - Source folder, file sizes and the outcome of each check

The kit has no layout of ``fakeram_256x64``, so each SRAM in the GDS is an
empty cell of that name, to be replaced by the memory's own layout at the chip
level. ``scripts/check_gds.py`` fails on an empty macro cell unless it is
named with ``--no-layout``, which ``make views`` does for ``fakeram_256x64``
alone. The check then reports the waiver and still fails on a missing macro
cell or a placement count that differs from the database.

The abstract is written with whole layers obstructed and then cut by
``scripts/abstract_lef.py`` in three ways:

- The reserved M7 stripes of the floorplan are left free (33 stripes of
  2.048 um every 6.144 um from x = 3.056 um in revision A, 31 in revision B).
- Around each signal pin the obstruction is cut back by the largest spacing
  that the kit's technology LEF gives the pin's layer, 0.072 um on M4 and M5
  (wide metal), and opened to the block edge along the layer, so that a chip
  router enters the pin from outside on its own layer (M5 on the north and
  south edges, M4 on the west edge). Each cut is 0.168 um wide and 0.168 um
  deep.
- Each VDD and VSS strap on M9 is cleared by 1 um, the M9 spacing of wide
  metal with a long parallel run, over the full height of the block, so that
  the chip's M9 straps lie over the block's straps and join them. The block
  has no other M9 shape, and the 1.072 um gaps between its straps are too
  narrow for any other M9 wire beside 2 um straps, so only a strip at the west
  edge keeps its M9 obstruction.

The script fails if any M7 shape of the abstract enters a stripe, if the
stripes differ from the M7 routing blockages of the database, or if any
obstruction overlaps or comes within its layer's spacing of a pin shape or of
the pin's way to the edge. Release 1.0's abstract, whose obstructions covered
every pin on M4, M5 and M9, fails the last rule on all 521 pins.

ASAP7 has one set of extraction rules, so there is a single RC corner and one
SPEF for SS and FF.

Timing models
-------------

The chip times the block with two Liberty models for each mode and corner.
The late model gives the latest clock-to-output and serves setup, and the
early model gives the earliest and serves hold. OpenSTA reads them in one
session::

    read_liberty -max pombal_btb_func_ss_late.lib
    read_liberty -min pombal_btb_func_ss_early.lib

Both carry the block's own on-chip variation derates, so the chip sets no
derate on the block's cell::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */pombal_btb]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */pombal_btb]

Each pair starts from OpenSTA's write_timing_model, run in a session with
that corner alone from the mode's SDC without its driving cells, since the
model would otherwise count the clock port's driver into every arc. That model
leaves out the derates, because write_timing_model sets them aside, and its
clock-to-output is the latest arrival only. On the trial top below, input
setup read 20 to 45 ps optimistic at SS against flat timing, and output hold
up to 147 ps optimistic on ``res_ready``, whose earliest path starts at the
reset synchronizer.

``scripts/model_views.sh`` therefore times the block behind its own ports
twice, flat and with the write_timing_model model, in the trial's constraints
(BUFx2 drivers, 10 fF loads, the port budgets, and each clock reaching its
pin early by the block's insertion delay), and ``scripts/model_corrections.py``
moves each pin's arcs by the difference in worst slack. Setup tables take
the input setup difference, hold tables the input hold difference, the late
model's clock-to-output the output setup difference, and the early model's
clock-to-output the output hold difference. Transition tables are left as
written. write_timing_model gives ``rst_n`` and ``presetn`` setup arcs, which
take the reset's own slack, and neither recovery nor removal arcs. The resets
have no hold arcs, because their hold is false in both modes.

A chip's wire slows the edge at a block pin, and the block's first buffer
behind the pin then switches later. The models therefore follow the
transition at each pin. Both runs are repeated at two transitions of the
clock ports and two of the data inputs, each set with
``set_input_transition`` on ports that have no driving cell, so that the pin
sees the transition as set and neither run counts a driver's delay. Each
session checks this at ``clk`` and ``res_entry[9]`` against the port's
transition and its path report. OpenSTA cannot take a driving cell off a
port again, so these points are timed first and the SDC's driving cell is
applied last. At the clock points every data input is at 20 ps, and at the
data points the clock ports keep BUFx2:

.. list-table::
   :header-rows: 1

   * - Ports
     - BUFx2 (nominal), SS
     - BUFx2 (nominal), FF
     - Transition points
   * - ``clk``, ``pclk``
     - 23.7 ps at ``clk``
     - 11.8 ps at ``clk``
     - 30 and 90 ps
   * - Data inputs
     - 12.4 ps at ``res_entry[9]``
     - 6.1 ps at ``res_entry[9]``
     - 20 and 60 ps

The nominal transitions are those of revision A of release 1.3 (run F11), and
revision B is within 1.0 ps of them. Run T1, the trial on release 1.0's layouts, gives about
36 ps at ``clk`` and 26 ps at ``res_entry[9]`` at SS, between the two points,
and the higher points stand for a longer wire.

An arc's slope on its pin's transition is the change of the difference
between model and flat slack from one point of its class to the other,
divided by the change of transition. The table follows that slope through the
nominal point. The nominal point keeps BUFx2, whose delay on the model's pin
capacitance (0.86 fF at ``res_entry[9]``, run T1) differs from its delay on the
block's own wire and pins (about 0.56 fF). The nominal value holds that
difference, which a top's driver also sees. A weak driving cell at the other
points would add its own delay change on the same two loads to the slope.

The clock-to-output tables are indexed by the clock pin's transition
(``input_net_transition``) and the output load. The setup and hold tables
are indexed by the clock pin's transition (``related_pin_transition``) and
the constrained pin's own transition (``constrained_pin_transition``), each
axis at the nominal transition of the model's pin and at the two points. An
entry is the nominal value plus each slope times the distance of its
transition from the nominal one. The term in which both transitions act
together is left out. On the stand-in top with the clock ports at 90 ps and
the data inputs at 60 ps it was below 0.01 ps at every pin, mode and corner
of both revisions.

On the stand-in top the models equal flat timing at the nominal point, and
from one point of a class to the other they change with flat timing within
0.01 ps at every pin. At the points themselves they differ from flat timing
by the nominal driver's offset, in revision A up to 4.0 ps at SS
(``vic_entry[94]`` setup, run F11). The trial of run F11 gives these
differences of model less flat slack over the port groups of both modes, a
positive figure being optimistic:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Reset setup
   * - A, SS
     - -1.3 to 0.0 ps
     - +0.5 to +1.3 ps
     - +1.0 to +2.1 ps
     - -0.8 to +0.4 ps
     - +0.8 to +2.8 ps
   * - A, FF
     - -1.1 to 0.0 ps
     - +0.4 to +1.4 ps
     - +0.5 to +1.4 ps
     - -0.8 to -0.4 ps
     - +0.4 to +1.1 ps
   * - B, SS
     - -1.3 to 0.0 ps
     - +0.6 to +1.3 ps
     - +1.1 to +1.9 ps
     - -0.8 to +0.4 ps
     - +0.8 to +2.8 ps
   * - B, FF
     - -1.1 to 0.0 ps
     - +0.1 to +0.9 ps
     - +0.2 to +1.1 ps
     - -0.5 to -0.4 ps
     - +0.4 to +1.0 ps

Every figure is within the trial's 3 ps. ``backend_inputs`` hold at SS, which
read 3.1 ps pessimistic in revision A and 3.3 ps in revision B with weak
driving cells at the points, now reads 1.3 ps optimistic in both.

The output arcs do not follow an input's transition. In func a slow
``rst_n`` edge also slows the clock-to-output of ``req_ready`` in flat
timing, because OpenSTA keeps one transition per pin and the reset and
clocked paths share the ready gate. With every data input at 20 or 60 ps the
models read the func clock-to-output of the ready outputs up to 3.5 ps from
flat timing at SS on the stand-in top, and the shift arcs from ``rst_n`` to
them up to 13.3 ps (run F11). For the ready outputs in func the models therefore hold only while
``rst_n`` arrives with an edge close to the nominal one.

The func models have no arc from ``rst_n`` to the ready outputs. In func the
bypass path is cut by ``test_mode`` and the asynchronous path runs through a
synchronizer's clear-to-output arc, which OpenSTA leaves out by default, in
the block's own timing in OpenSTA too. With those arcs enabled, on the
databases of run F9, ``res_ready`` falls at SS 448.5 ps after ``rst_n`` in
revision A and 426.4 ps in revision B, within its 482 ps, and ``req_ready``
and ``vic_ready`` by 452.6 ps, within their 642 ps. The
``rst_n`` and ``presetn`` arcs of the models hold only under the block's own
form of their constraint, ``set_max_delay -ignore_clock_latency``.

Model check
-----------

``make check-models`` holds each write_timing_model model, from which the late
and early models start, to the block's own timing. It times the routed block
at each corner, one corner a session, from the mode's SDC without driving
cells and port delays. An input
is given zero delay from the ideal edge of each clock that captures it, and
its setup and hold are counted as in write_timing_model: the data arrival,
less the capture clock delay, plus the register's check margin. The
clock-to-output of an output is the latest arrival after each launching edge,
with the SDC's load of 10 fF, against the model's table at that load.
``scripts/check_models.py`` takes, for each port group, the worst figure of
every arc in the model and in the block and fails where they differ by more
than 3 ps, or where an arc is found on one side only. The block is timed with
its derates set aside, as the model is written, and once more as
constrained, which is shown for comparison only.

On the final databases of run F11 (release 1.3), whose port buffers stand at
their pins, every model agrees with the block within 3 ps: 19 group figures
each for ``func`` and ``shift`` at SS and FF, the largest difference 1.0 ps
in revision A, on the clock-to-output of the ``res`` group at SS, and 1.3 ps
in revision B, on that of the scan group at SS. The full comparison of each revision is kept with the
run's record.

Run F11, revision A, mode ``func``, in ps. Each figure is the worst of the
group's arcs, a diff is the model less the block at the arc where they differ
most, and the last column is the block at SS as constrained, with its
derates:

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 8 10 10 8 12

   * - Group
     - Quantity
     - Model SS
     - Block SS
     - Diff
     - Model FF
     - Block FF
     - Diff
     - Derated SS
   * - ``vic_*``
     - setup
     - -86.4
     - -86.4
     - 0.0
     - -105.3
     - -105.3
     - 0.0
     - -48.8
   * - ``vic_*``
     - hold
     - 294.3
     - 294.3
     - 0.0
     - 198.0
     - 197.9
     - 0.0
     - 322.1
   * - ``vic_*``
     - clock to output
     - 831.8
     - 832.5
     - -0.8
     - 494.5
     - 495.1
     - -0.6
     - 874.1
   * - ``req_*``
     - setup
     - 41.4
     - 41.4
     - 0.0
     - -1.2
     - -1.2
     - 0.0
     - 83.9
   * - ``req_*``
     - hold
     - 310.5
     - 310.5
     - 0.0
     - 200.4
     - 200.4
     - 0.0
     - 338.2
   * - ``req_*``
     - clock to output
     - 755.2
     - 755.9
     - -0.9
     - 451.8
     - 452.4
     - -0.7
     - 793.7
   * - ``l1_busy``, ``inst*``
     - setup
     - 77.6
     - 77.6
     - 0.0
     - 54.9
     - 54.9
     - 0.0
     - 121.5
   * - ``l1_busy``, ``inst*``
     - hold
     - 280.8
     - 280.8
     - 0.0
     - 174.7
     - 174.7
     - 0.0
     - 309.2
   * - ``l1_busy``, ``inst*``
     - clock to output
     - 799.4
     - 800.3
     - -0.9
     - 446.6
     - 447.1
     - -0.6
     - 840.3
   * - ``res_*``
     - setup
     - -78.4
     - -78.4
     - 0.0
     - -81.3
     - -81.3
     - 0.0
     - -39.4
   * - ``res_*``
     - hold
     - 276.6
     - 276.6
     - 0.0
     - 200.1
     - 200.1
     - 0.0
     - 307.7
   * - ``res_*``
     - clock to output
     - 765.2
     - 766.0
     - -1.0
     - 458.0
     - 458.7
     - -0.7
     - 804.3
   * - ``apb_*``
     - setup
     - 275.6
     - 275.6
     - 0.0
     - 152.3
     - 152.3
     - 0.0
     - 296.3
   * - ``apb_*``
     - hold
     - 6.6
     - 6.6
     - 0.0
     - 13.7
     - 13.7
     - 0.0
     - 15.1
   * - ``apb_*``
     - clock to output
     - 258.9
     - 259.7
     - -0.8
     - 134.6
     - 135.2
     - -0.6
     - 272.7
   * - scan
     - setup
     - 64.6
     - 64.6
     - 0.0
     - 21.3
     - 21.3
     - 0.0
     - 74.8
   * - scan
     - hold
     - 295.7
     - 295.7
     - 0.0
     - 192.8
     - 192.8
     - 0.0
     - 323.3
   * - scan
     - clock to output
     - 688.5
     - 689.1
     - -0.8
     - 390.7
     - 391.2
     - -0.5
     - 723.6
   * - resets
     - setup
     - -46.5
     - -46.5
     - 0.0
     - -33.2
     - -33.2
     - 0.0
     - -39.7

In mode ``shift`` (same run) setup and hold are the same except the resets'
setup, which reads 401.6 ps at SS, and the clock-to-output of the ``vic``,
``req`` and ``res`` groups is shorter, with differences of at most 1.0 ps. The
shift models have arcs from ``clk`` to every ``scan_in[6:0]`` and
``scan_out[6:0]`` pin and from ``pclk`` to ``scan_in[7]`` and ``scan_out[7]``,
as read in the Liberty files of run F11.
The shift models of run F5's database had no ``clk`` arcs to those pins; the
chains now start and end on leaves without a clock gate, but which change
brought the arcs back was not traced.

The clock-to-output of a model stays a little early against the block,
because write_timing_model takes the output driver's delay with the block's
own wire as its only load and then adds the change of the driver's delay from
that load to the table's load. The chip reads the table at its outside load
alone, so the driver's delay for the block's wire is left out, and it is
largest where that wire is longest. On run F5's database before its ECO, with
the ``vic_*`` port buffers 31 um from their pins, this made ``vic_ready``
13.9 ps early; with every port buffer at its pin the error is under 2 ps.
Against the block as constrained, with its derates, the models are 5 to 58
ps early in revision A and 5 to 47 ps in revision B (run F11), which is the
derate that write_timing_model leaves out and the late and early models carry.

``make views-tests`` runs each view check on a bad input: the abstract check
on the abstract before the cut, on one cut at the stripes alone as in release
1.0, against the other revision's stripes, and with a pin moved under the
obstruction on each of M4, M5 and M9; the model check with each mode's model
of the other corner and with the ``func`` model against the ``shift`` block;
the GDS check on an empty SRAM cell and a wrong macro count, beside a GDS
with a filled SRAM cell that passes; and the late and early models' check and
corrections on shifted models, missing and unreadable figures and points.

Chip-level trial
================

``make integration-trial REV=a`` places the revision's views in a trial top
and routes it as a chip would. ``scripts/trial_top.py`` generates the top from
the pin table, the M7 stripes and the abstract, and keeps it under
``tests/cases/trial_reva`` and ``tests/cases/trial_revb``. The block stands
flush with the east edge, with 20.16 um of margin on the north, west and south
sides (35 times 0.576 um, so that the block's M3 to M7 tracks stay on the
top's). Each of the 519 signal pins has a top port on the die edge that faces
it, on the pin's layer and track, joined to it by one net. Bus nets run from
the north edge to the south edge over the block inside the reserved M7
stripes, 28 a stripe (922 in revision A, 868 in B). M9 straps of the top lie
over the block's M9 straps and run into the margins, where M8 straps join
them with V8 arrays and the VDD and VSS ports stand.

The top is routed by CUGR and the detailed router on a pinned thread count.
OpenROAD's default global router merges a block's obstructions on each layer
into one rectangle, which closes the stripes, so a chip that routes buses
over the block with OpenROAD must use CUGR (``global_route -use_cugr``). The
detailed router fits 30 wires in a stripe, 0.072 um from the obstruction, but
CUGR gives a stripe about 28. With 30 a stripe, 67 bus nets went round the
block and their turns near the die edge broke the kit's M5.S.5, which the
router does not know (run T1).

``scripts/check_trial.py`` then requires zero routing violations, every pin
and port joined by wire, no top wire or via inside the block's outline except
bus wires on M7 inside the stripes and the supply on M8 and M9, and no new
marker of the kit's deck on the GDS merged from the top and the block's own.
The deck runs on both GDS files with the layers that its rules on M4 to M9
and V4 to V8 read, since the top draws on no other layer, and a marker of the
merged GDS in a cell and at a shape where the block's run has it is the
block's own. ``make trial-tests`` runs the checks on bad copies of the routed
trial, each of which must fail.

``make trial-timing REV=a`` times the routed trial in ``func`` and ``shift``
at SS and FF, once with the late and early models and once flat, with the
block's netlist and SPEF in place of the models. The top's constraints
(``tests/cases/trial``) are the block's, with the port budgets at the top's
ports and each clock reaching the block's pin early by the block's insertion
delay, which a session of the block alone measures as the block's own
constraints do. Each boundary net carries the top's and the block's wires
joined at the pin (``scripts/stitch_spef.py``), because OpenSTA takes a
driver's parasitics from the top net. Every port group's worst setup and hold
slack must agree within 3 ps between the two.

In run F11 (release 1.3) both revisions' trials routed to zero violations
with every pin joined, 922 bus nets across revision A and 868 across B, and no
new marker on the merged GDS. The models agreed with flat timing within
2.8 ps in both revisions, the worst figure being the resets' setup in
``shift`` at SS. Hold between the block's own registers read +10.0 ps (A) and
+10.2 ps (B) at FF in ``func`` in flat timing at the top, the block's own
sign-off figures.
