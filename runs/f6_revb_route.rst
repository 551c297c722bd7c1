F6 revision B: detailed route, ECO and sign-off
===============================================

Run F6's detailed route of revision B had reached its third pass when the
session ended. It was started again from F6's globally routed database
(``5_1_grt.odb``, flow of commit 7665066) on 7 threads, with a violation
report after every pass (``DETAILED_ROUTE_ARGS`` with
``-drc_report_iter_step 1``), beside revision A's ECO trials and the tree
stage's gate balance.

Detailed route
--------------

The route ended clean after seven passes in 3 h 16 min, with a peak of
24.1 GB. The first pass repeated F6's count exactly.

.. list-table:: Passes of revision B's detailed route, 7 threads
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - pin access
     - about 9 min
     -
   * - 0
     - 50 min 51 s
     - 15,982
   * - 1
     - 73 min 46 s
     - 2,289
   * - 2
     - 40 min 12 s
     - 1,634
   * - 3
     - 19 min 6 s
     - 13
   * - 4 to 6
     - 3 min 6 s
     - 2, 2, 0

The router writes no report of its first pass, so the reports from the second
pass on were read with ``scripts/drc_summary.py``, which counts a report's
violations by layer, type, supply net and 10 um region and fails on an entry
that it cannot parse (seen on a hand-made bad entry).

.. code-block:: text

   5_route_drc.rpt-1.rpt: 2289 violations, 389 against a supply net
   M2     Lef58EolKeepOut                 672
   M2     (all)                          1086       4
   M3     Metal Spacing                   284
   M3     (all)                           556     316
   M4     (all)                           326      61
   5_route_drc.rpt-2.rpt: 1634 violations, 306 against a supply net
   5_route_drc.rpt-3.rpt: 13 violations, 6 against a supply net

After the second pass, 1,205 violations (53%) lay in the east column
(x from 147 um), which placement had filled to 59.4% of its area, 586 in
the north band (64.5%) and 498 in the south, around the SRAM channels. Of the
east column's violations 542 are on M2, where the end-of-line rules (796 over
the die) dominate, in the area where the staging buffer and the installed-tag
filter pack their registers. Most M3
violations (316 of 556) touch a supply net: each M5 strap of the core grid
takes a via stack from every M2 rail of its net, 5.4 um apart across the die,
and its M3 and M4 landing pads narrow the tracks beside them. All six M3
violations left after the fourth pass were of that kind.

The core grid's M5 pairs now stand 10.8 um apart (commit a95d3e9), which
halves the stacks; the rails' own drop between stacks 10.8 um apart is under
0.1% of the supply by a hand estimate, not yet by the sign-off's drop
analysis. The east column's end-of-line share points at its density, which
no change of this session addresses. Neither change has been through a
detailed route.

ECO
---

The routed database was finished with F6's flow (``make finish``, 5 min 27 s)
and then taken through the ECO with the scripts of commit 5f9a09b (the recipe
of ``make eco``, run by hand so that the make rules of the older worktree
did not rebuild its flow), on 7 threads, in 42 min 47 s:

.. code-block:: text

   [INFO FLW-0080] routed database: setup WNS 4.1 ps, hold WNS -1.6 ps
   [INFO FLW-0081] 37 cells to a slower and 40 to a faster flavour, SLVT 9312 of 57250 logic cells
   [INFO FLW-0082] after the Vt swaps: setup WNS 18.6 ps, hold WNS 9.2 ps
   [INFO FLW-0091] 62 port buffers moved to their pins
   [INFO FLW-0098] scan_out[1]: ends on staging_buffer/banks\[1\].stored_fields\[221\]$_DFF_P_ at 371.1 ps instead of tag_compare/hit\[8\]$_SDFF_PN0_ at 411.6 ps (mean 372.1 ps)
   [INFO FLW-0099] 0 long nets split, 0 clock pins on a nearer leaf, 5 chains ending nearer the mean
   [INFO FLW-0082] hold round 1, 3 delay cells: setup WNS 18.6 ps, hold WNS 10.1 ps
   [WARNING FLW-0108] 3 held nets in routing violations are routed again: install_picker/net8008 net441 install_filter/_00851_
   eco_route: 146 nets routed, every pin joined, no violations
   57725 untouched nets compared, 146 routed nets compared, 0 differences

The routed database already read +4.1 ps of setup and -1.6 ps of hold with the
extracted parasitics, against -46.6 ps and -1.3 ps in run F4. No signal pin
was over 290 ps and no clock pin over 58 ps at SS. Five chains ended on
registers 23 to 40 ps after the mean: the scan order of the tree stage had
ended each within 12 ps of the mean with placement parasitics. The ECO ran
before the fix of commit 6e9cc83, but none of its five port paths shared a
buffer with functional loads, as the sign-off's ``equiv`` check below shows.

Sign-off
--------

The whole ``signoff run --record`` of the ECO's database (27 min on 4 jobs)
ended:

.. code-block:: text

   SIGNOFF FAIL pombal_btb_revb (not signed off): 24 passed; failed: structure, slack, clocks; open: electrical
   fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_1
   fail pending/*: nothing fails under the pending row pombal_btb_rev*:slack: remove the row
   fail pending/*: nothing fails under the pending row pombal_btb_rev*:clocks: remove the row
   fail slew/func/SS: 2 pins over; worst scan_out_buffer_5/A 0.5251 ns (at most 0.32), hold13338/Y 0.5099 ns (at most 0.32)

``slack`` and ``clocks`` fail only because their pending rows no longer
cover a failure. ``structure`` failed on the list of lock-up latches, which
names those of the final database: F6's revision B has ``scan_lockup_2``
alone. With the list corrected, ``--only structure`` passed (7 of 7 items).
The two slew misses are the ECO's own: two of its five chain-end moves left
the new last register far from its ``scan_out`` buffer at the pin, behind the
register's ``SDFHx1`` output and a tree-stage delay cell (``hold13338``).
None of the five moves was needed, since the old ends lay 23 to 40 ps from
the mean against the 53.6 ps limit. The ECO now moves a chain end only past
35 ps and buffers a port path longer than 20 um (commit 19707cf); that change
has not run.

.. list-table:: Revision B, sign-off of runs F4 and F6 (F6 with the ECO)
   :header-rows: 1

   * - figure
     - run F4
     - run F6 with the ECO
   * - setup WNS, SS, TT, FF (ps)
     - -46.6 (12 endpoints), not given, not given
     - +19.5, +153.7, +204.9
   * - hold WNS, SS, TT, FF (ps)
     - -1.3 at FF (2 endpoints)
     - +20.8, +16.7, +10.1
   * - clock slew at TT (limit 60 ps)
     - 151 ps, 106 pins over
     - 36.2 ps
   * - port-register skew at SS (limit 53.6 ps)
     - passes
     - 26.4 ps
   * - signal slew at SS (limit 320 ps)
     - 778 ps, 57 pins over
     - 525 ps, 2 pins over (the ECO's chain ends)
   * - static drop, VSS and VDD (limit 3%)
     - 2.31%, 1.47%
     - 2.30%, 1.46%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - power at TT, workload
     - 71.4 mW
     - 70.2 mW (SRAMs 61.7 mW, estimate)
   * - cells placed, cell area
     - 58,345, 8,951.0 um2
     - 57,253, 8,906.6 um2
   * - die
     - 191.484 x 126.360 um
     - 24,195.9 um2 (goal at most 24,198)

Coverage (100% of lines, 99.6% of branches), mutants (29 of 30, 75% of the
control mutants), ``equiv``, ``rtl``, ``lvs``, ``drc``, ``ir``, ``crossings``
and ``gatesim`` passed. The figures are now in ``signoff.csv``.

.. image:: images/f6_revb_route.png

On the ECO's database ``make views REV=b`` wrote every view and its checks
passed (GDS 90.5 MB, abstract 84.4 KB, four Liberty models of 387 to 389 KB,
netlist 10.7 MB, SPEF 105.0 MB, pin table 34.7 KB); each timing model agrees
with the block within 1.2 ps in both modes at SS and FF. ``make
views-tests``, the scan shift through all eight chains (232 s), the
four-state reset simulation and the clock report at SS, TT and FF passed. The
boundary check passed on this database and revision A's routed one: 519
pins at revision A's rectangles, and none of 535,499 wires, 678,103 vias or
the other shapes in the 10.098 um strip.

ECO of commit 796ed7e
---------------------

The routed and finished database of this run went through the ECO again
with the scripts of commit 796ed7e, which move a chain end only past 35 ps
from the mean and buffer a port path longer than 20 um, on 5 threads, in
54 min 39 s (peak 10.6 GB). The tool's lines, as read from its log while the
run went on:

.. code-block:: text

   37 cells to a slower and 40 to a faster flavour, SLVT 9312 of 57250 logic cells
   after the Vt swaps: setup WNS 18.6 ps
   62 port buffers moved to their pins
   2 port paths over 20 um buffered (FLW-0109)
   scan_out[1]: 411.6 ps to 371.1 ps, scan_out[5]: 408.6 to 379.8 ps, scan_out[6]: 407.2 to 377.3 ps (mean 372.1 ps)
   2 delay cells (HB4xp67): hold WNS 10.1 ps
   141 nets routed again (3 held nets in routing violations among them), no violations

The whole sign-off of its database (39 min 25 s on 4 jobs) ended ``SIGNOFF
FAIL`` with 27 checks passed. Its one failure was the pending row of
``electrical``, under which nothing failed any more: slew at SS and the
port-register skew passed. Commit c72aba8 removed that row.

.. list-table:: Revision B, run F6 with the ECO of commit 796ed7e
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, SS
     - +19.2 ps
   * - hold WNS, FF
     - +10.1 ps
   * - power at TT, workload
     - 70.2 mW
   * - cell area, die
     - 8,906.8 um2, 24,196 um2
   * - routed wire
     - 522,520 um
   * - cells from synthesis
     - 50,737

The machine that held this run's databases, logs and reports was replaced
before they were committed: the figures above are those read from its logs
while it ran, no excerpt beyond the lines above or picture of it exists, and
a second sign-off run of the same database with ``--record`` did not end
before the machine went. Its rows are not in ``signoff.csv``.
