F3: first full pass and sign-off of both levels
================================================

Run F3 took commit feba540 through ``make finish`` for both revisions, side by
side on 7 threads each, from a clean worktree, and then ran the whole
``signoff run`` of each level with ``-j 6 --record``, with the sign-off
configurations and bench of commit c5726f4 (the same RTL). The flow of F3
differs from the latest commit in five later changes, each made for a finding
of this run and not yet rebuilt: the M7 strap pitch, sizeable scan flops with
repair margins, the channel registers kept apart, supply connections after the
tree, and the judging stages of the layout check.

Run F2 (commit 8a45517) had put each chain's falling-edge flops at its head.
Its placement missed setup by 191 ps from ``scan_in[4]`` to the first of them,
which has half a period against the port budget, and it was stopped for the
lock-up latch of commit feba540. Its detailed route passed the SRAM pins of
the lower row without DRT-0255 before it was stopped.

Both levels reached GDS. The final report of both stopped at the static drop
analysis with PSM-0069 (VDD not in one piece), after it had written the final
database, netlist, DEF and SPEF, so the GDS was streamed with ``make do-gds``
from that DEF. Neither level is signed off: ``SIGNOFF FAIL`` for both, with
the failing checks listed in ``signoff/pending``. The tool's own lines are in
``f3_signoff_reva.txt`` and ``f3_signoff_revb.txt``, and the figures in
``signoff.csv``. The worktree of the run had no locked limits beside it, so
``lock`` was not applicable there and its line is left out of the excerpts;
CI runs it on every landing.

.. image:: images/f3_reva_route.png
   :alt: Revision A after routing, run F3, M8 and M9 hidden

Flow
----

.. list-table:: Flow logs
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS after placement, ideal clocks (ps)
     - +15.7
     - -78.3 (23 endpoints, repaired after the tree)
   * - hold buffers after the tree
     - 5,877
     - 4,899
   * - SRAM clock pins to the nearest register-tree leaf
     - 2.9 to 35.5 um
     - 2.6 to 13.0 um
   * - global route overflow
     - 0
     - 0
   * - setup WNS after repair at global route, 5 ps margin (ps)
     - -17.1 (21 endpoints)
     - -4.2 (1 endpoint)
   * - detailed route, elapsed
     - 1 h 57 min, 0 violations
     - 1 h 41 min, 0 violations
   * - antenna violations after routing (``check_antennas``)
     - 0
     - 0

Sign-off
--------

.. list-table:: ``signoff run``, whole, both levels (verdict ``SIGNOFF FAIL``, 19 checks passed in each)
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - revision A
     - revision B
   * - slack, setup
     - func SS -84.2 ps, 138 endpoints, TNS -3.02 ns; TT +49.0 ps; FF +98.3 ps;
       shift +4.14 ns or more
     - func SS -76.9 ps, 123 endpoints, TNS -2.22 ns; TT +133.6 ps; FF
       +201.1 ps; shift +4.07 ns or more
   * - slack, hold
     - SS -1.1 ps (1 endpoint, from ``scan_in[6]``); TT +1.9 ps; FF -0.8 ps
       (2, from ``req_addr``); the same in shift
     - SS +9.6 ps; TT -5.4 ps (3, TNS -9.7 ps); FF -16.7 ps (13, TNS
       -86.2 ps), scan paths between channels; the same in shift
   * - electrical
     - slew over 320 ps: 241 pins at SS, 31 at TT, 20 at FF, worst 441 ps
     - slew over 320 ps: 106 pins at SS, 4 at TT, worst 379 ps
   * - clocks
     - clock slew 138 ps at TT (94 pins over 60 ps); port-register skew
       69.1 ps at SS and 56.7 ps at TT against 53.6 ps
     - clock slew 168 ps at TT (52 pins over 60 ps); port-register skew
       52.2 ps at SS, within 53.6 ps
   * - grid, macros, lvs
     - VDD of two SRAMs cut off; LVS: 1 of 59,476 nets open (VDD)
     - the same; LVS: 1 of 57,926 nets open (VDD)
   * - ir
     - VDD not in one piece; VSS 16.6% (116 mV) against 3%
     - VDD not in one piece; VSS 16.7% (117 mV) against 3%
   * - rtl
     - 390 registers and 584 SRAM inputs unmatched, 146 RTL registers
       without a partner
     - 374 registers and 584 SRAM inputs unmatched, the same 146
   * - drc
     - pass, 0 violations (29,991 markers in 16 rules that stock blocks
       break, not judged; 52 of 260 windows)
     - pass, 0 violations (28,196 such markers)
   * - antenna
     - not applicable: the kit has no antenna rules (the flow's
       ``check_antennas`` found 0)
     - the same
   * - power, TT, run ``workload``
     - 71.26 mW, of which the SRAMs 61.74 mW (an estimate from their
       stated 2.5 mW each and Liberty), leakage 1.71 mW, clock 3.94 mW
     - 70.88 mW, SRAMs 61.72 mW, leakage 1.70 mW, clock 3.74 mW
   * - cells, area
     - 50,444 synthesized (45,699 logic), 59,128 placed, 8,970.5 um2 of
       cells, die 25,472 um2
     - 50,444 synthesized, 57,578 placed, 8,819.4 um2, die 24,196 um2
   * - routing
     - pass; 640,113 um of wire, 0 router violations, global route
       overflow 0
     - pass; 556,673 um, 0 router violations, overflow 0
   * - passed in both
     - placement, size, structure, design, equiv, crossings, parasitics,
       corners, coverage (100% lines, 99.6% branches), exceptions,
       constrained, sdc, power, bench, gatesim, mutants (29 of 30, 16 of
       20), goals (7 and 24 cycles), routing, drc
     -

Own checks
----------

.. list-table:: Own checks on the final databases and netlists of F3
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - revision A
     - revision B
   * - scan shift (``scripts/scan_shift.sh``, ``6_final.v``)
     - pass, 8 chains, 8,835 flops, 3 lock-up latches, 0 mismatches (195 s)
     - pass, 2 lock-up latches (204 s)
   * - four-state reset (``scripts/reset_sim.sh``)
     - pass on ``6_final.v``, and on the RTL
     - pass on ``6_final.v``
   * - layout (``scripts/check_floorplan.py`` on both ``6_final.odb``)
     - 25 passed, 0 failed: SLVT 16.2%; M7 reservation clear of 1,464,027
       routed shapes; utilization after the tree 0.555, reported only
     - SLVT 16.1%; M7 clear of 1,361,050 shapes; all 519 pins at revision
       A's places inside the outline; utilization 0.592, reported only
   * - clock report (``scripts/clock_report.tcl``, SS, SPEF)
     - insertion 392.7 to 530.5 ps; port-register skew 91.3 ps (largest
       offset from the mean 65.1 ps); SRAM skew 61.0 ps; worst sink slew
       141.4 ps
     - insertion 375.7 to 545.5 ps; port-register skew 86.3 ps (offset
       54.9 ps); SRAM skew 54.5 ps; worst sink slew 170.6 ps

Views
-----

Both levels' views were written from F3's final databases, the timing model
at each corner in a session of its own (``make views``): ``6_final.gds``,
``6_final.v``, ``6_final.spef``, ``6_final.def``, ``pombal_btb.lef``,
``pombal_btb_slow.lib`` and ``pombal_btb_fast.lib`` in each level's results
folder. The two models differ as their corners do: ``inst0_valid`` leaves the
clock pin 663 ps after the clock at SS and 363 ps at FF in revision B's. The
views were not checked beyond that, and the GDS of both levels carries the
VDD fault of the two SRAMs.

Diagnosis
---------

Power grid
  The two SRAMs west of channel 2 (``channels[2].ways[0]`` and ``[1]``) had
  no VDD M7 strap over their grid: the pairs stood every 24.576 um, and the
  macro grid's M6 VDD stripes, 13.6 um long, fell between two of them. Their
  VDD is therefore cut off, which fails ``grid``, ``macros``, ``lvs`` and
  ``ir`` and stopped the flow's own drop analysis. The flow now puts a pair
  every 12.288 um; floorplans of both revisions with that pitch show every
  SRAM on both grids (``check_power_grid``).

Static drop
  VSS drops 16.7% at revision B's SRAM ``channels[0].ways[0]``, against 3%.
  The SRAMs are counted at 2.5 mW each and reach the M8 and M9 straps only
  through the few M7 straps over them. The denser M7 straps are expected to
  lower it; how far has not been measured. A probe on revision B's final
  layout (``--only power,ir``, with a copy of the configuration in which each
  of the 16 bump sites stood as five points along 14 um of its M9 strap)
  read 13.1% (92 mV) at the same SRAM, so the one-point model of a bump
  accounts for only 3.6 points of the drop. The configuration keeps one point
  a bump.

Setup
  The worst paths start at scan flip-flops of the tag compare and the
  scheduler that drive 20 to 26 fF from an ``SDFHx1`` output with a slew of
  330 ps. Repair could not size them, because the scan flops stood in the
  don't-use list. They may now be sized, and repair works to 80% of the slew
  and capacitance limits, which also answers the slew failures of
  ``electrical``.

Hold
  The misses are scan paths between flops of different channels and two
  input paths, all under 17 ps. The flow repaired hold to 10 ps of margin
  against its estimate, while sign-off reads the extracted layout.

Clock slew
  52 clock pins of revision B, behind the SRAM read clock gates, see up to
  168 ps of slew at TT, against 60 ps. The leaf buffer of the worst, the read
  clock of ``channels[1].ways[2]``, stands at x = 105.9 um, about 37 um east
  of its 13 flip-flops in channel 1 (x 65.9 to 68.8 um): the channel was full,
  and legalization moved the buffer out of it. The channels need room for the
  read clocks' leaf buffers; this is not yet mended.

RTL check
  Synthesis had merged the three channels' falling-edge registers into one
  set, so 146 RTL registers had no partner in the netlist, and the SRAM
  inputs and the registers behind the read data could not be matched. The
  RTL now keeps the channel registers apart. ``equiv`` (final against
  synthesized netlist) and ``gatesim`` (the bench on both netlists) pass.
