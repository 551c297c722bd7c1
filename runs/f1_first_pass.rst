F1: first pass through the clock tree and routing
=================================================

Run F1 took commit 6759c41 (the RTL of P5) through ``make finish`` for both
revisions, side by side on 7 threads each, from a clean worktree. It was the
first run with two corners (setup repaired at SS, hold at FF, with margins of
5 ps and 10 ps), the SRAM clock pins hung on the register tree, and the port
budgets taken again from the built tree before repair. It stopped in detailed
routing, so it has no GDS and no sign-off run.

Placement and clock tree
------------------------

.. list-table:: Flow reports, SS, estimated parasitics
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS after placement, ideal clocks (ps)
     - +8.2
     - +11.3
   * - utilization after placement
     - 50.1%
     - 54.2%
   * - SLVT share, placed logic cells
     - 16.9%
     - 16.9%
   * - clock buffers of ``core_clk``, register tree
     - 221, 5 levels
     - 225, 5 levels
   * - hold buffers inserted after the tree
     - 5,462
     - 3,803
   * - setup WNS after the tree's repair, with the 5 ps margin (ps)
     - +5.0
     - +10.4

The twelve SRAM clock pins went onto the nearest leaf of the register tree,
2.6 to 38.1 um from its buffer. Most hold buffers sit on scan paths, where a
flip-flop's ``QN`` drives its neighbour's ``SI`` directly and the two
neighbours hang on different leaves or behind different clock gates.

Global route
------------

Both revisions routed globally with no overflow after 11 extra iterations.

.. list-table:: Global route, ``5_1_grt.log``
   :header-rows: 1

   * - layer
     - revision A usage
     - revision B usage
   * - M2
     - 54.9%
     - 57.0%
   * - M3
     - 52.6%
     - 56.5%
   * - M4
     - 43.0%
     - 44.5%
   * - M5
     - 24.5%
     - 26.5%
   * - M6
     - 30.3%
     - 30.2%
   * - M7
     - 7.4%
     - 7.6%
   * - wire length
     - 703,965 um
     - 687,760 um

After the repair at global route, setup stood at +5.1 ps (A) and +5.0 ps (B)
with the margin. Hold repair added 642 and 118 buffers. Revision B's stopped
29 ps short on one scan path between two channels (RSZ-0064).

Detailed route
--------------

Both revisions stopped 20 minutes into the first iteration of detailed routing
with DRT-0255, "Maze Route cannot find path", on nets of the SRAM pins:
``macro_data``, ``channel_write_data`` and the two clock leaves of the SRAMs,
all in the lower row of channel 1 (route boxes at x 59.85 to 63.84 um and
67.83 to 71.82 um, y 0 to 44 um). The macro's pins are 24 nm squares under an
M4 obstruction that covers the whole macro, so a pin is reached only along an
M4 track. The lower row stood at y = 1.08 um, half a track (24 nm) off the M4
grid (offset 0.012 um, pitch 0.048 um); the upper row, at 43.2 um, was on it
and routed. The floorplan now puts both rows on the M4 track grid, and run F2
repeats the pass.
