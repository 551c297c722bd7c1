F9: make signoff of commit 956d24d, both levels SIGNOFF PASS, and release 1.0
==============================================================================

Run F9 is ``make signoff`` (``NUM_CORES=14``, each level's route and ECO on 7
threads side by side) in a fresh clone of commit 956d24d, started with an
empty ``build/``, beside a read-only copy of the locked limits so that the
``lock`` check ran. It took 2 h 52 min 40 s, with a peak of 23.6 GB in one
process; the two detailed routes side by side held 46 GB, and the 24 GB swap
file stood ready but no swap was used.

.. code-block:: text

   PASS synth (150 s)
   PASS route_b (5812 s)
   PASS route_a (6541 s)
   PASS finish_b (1946 s)
   PASS finish_a (2295 s)
   PASS views_a (438 s)
   PASS views_tests_a (4 s)
   PASS scan_shift_a (138 s)
   PASS reset_sim_a (16 s)
   PASS clock_report_a (41 s)
   PASS views_b (440 s)
   PASS views_tests_b (4 s)
   PASS scan_shift_b (136 s)
   PASS reset_sim_b (18 s)
   PASS clock_report_b (43 s)
   PASS reset_sim_rtl (2 s)
   PASS layout_checks (95 s)
   signoff: 17 passed, 0 failed

The whole sign-off run of each level (``finish_a`` and ``finish_b``, after
the ECO) ended:

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pombal_btb_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable there because ``make signoff`` runs with
``--record`` and writes runs/signoff.csv, which this commit carries. Release
1.0 is this run: ``signoff run signoff/pombal_btb_revX.toml --release -j 4``
on each level, on run F9's build of the same clone, with its own output
folder, ended (``release_1.0_reva.txt``, ``release_1.0_revb.txt``):

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pombal_btb_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of both whole runs is in ``f9_signoff_reva.txt`` and
``f9_signoff_revb.txt``, written by ``scripts/run_excerpt.py`` from each
run's report.json.

Timing by mode and corner
-------------------------

Sign-off's figures, with the extracted parasitics of the final database after
the ECO, one corner a session. WNS is the worst slack of register and input
paths; no endpoint misses in any mode or corner, so every TNS is 0. Output
paths are listed apart by sign-off and have more slack than those shown.

.. list-table:: Run F9, setup and hold WNS (ps); TNS 0 everywhere
   :header-rows: 1

   * - mode, corner
     - setup A
     - hold A
     - setup B
     - hold B
   * - func, SS
     - +17.0
     - +21.6
     - +21.8
     - +15.0
   * - func, TT
     - +160.7
     - +18.6
     - +168.6
     - +18.6
   * - func, FF
     - +242.2
     - +10.2
     - +242.8
     - +10.0
   * - shift, SS
     - +4,109.4
     - +21.6
     - +4,112.0
     - +15.0
   * - shift, TT
     - +4,250.9
     - +18.6
     - +4,258.8
     - +18.6
   * - shift, FF
     - +4,332.4
     - +10.2
     - +4,335.5
     - +10.0

Revision A's worst setup path runs from ``staging_buffer/bank_match[137]`` to
``staging_buffer/bank_empty[0]``; revision B's from the ``l1_busy[5]`` input.
The worst hold paths of both are SRAM read-data registers into
``tag_compare/hit_fields`` or ``array_read_data``.

Clocks, slew, supply and layout
-------------------------------

.. list-table:: Run F9, the other sign-off figures
   :header-rows: 1

   * - figure (limit)
     - revision A
     - revision B
   * - register clock slew, TT (60 ps)
     - 36.1 ps
     - 39.5 ps
   * - port-register skew from the mean, SS / TT / FF (53.6 ps)
     - 34.0 / 36.4 / 38.2 ps
     - 21.7 / 18.4 / 17.1 ps
   * - signal slew, worst pin, SS / TT / FF (320 ps)
     - 288.3 / 261.3 / 259.1 ps
     - 284.8 / 252.9 / 253.3 ps
   * - static drop, VDD / VSS (3%)
     - 1.53% / 2.30%
     - 1.51% / 2.31%
   * - power, TT, bench run ``workload``
     - 70.50 mW (SRAMs 61.73, estimate)
     - 70.33 mW (SRAMs 61.72, estimate)
   * - DRC, routing rules, shorts, opens
     - 0, 0, 0, 0 of 58,420 nets
     - 0, 0, 0, 0 of 58,716 nets
   * - LVS (traced, no device extraction)
     - clean
     - clean
   * - cells after placement, cell area
     - 57,826, 8,988.1 um2
     - 58,106, 8,980.6 um2
   * - utilization after placement (plan)
     - 50.6% (50%)
     - 54.7% (55%)
   * - utilization of the final database
     - 55.7%
     - 60.2%
   * - SLVT share of the final database (25%)
     - 16.35%
     - 15.81%
   * - die (goal)
     - 25,472 um2 (at most 25,472)
     - 24,196 um2 (at most 24,198)
   * - routed wire
     - 582,658 um
     - 523,993 um
   * - global-route overflow
     - 0
     - 0
   * - detailed route on 7 threads
     - 1 h 19 min, 15,330 violations after pass 0, 0 after pass 9
     - 1 h 10 min, 15,410 after pass 0, 0 after pass 4
   * - antennas (``check_antennas``)
     - 0
     - 0

Utilization after placement is ``make check-floorplan`` on run F9's
``3_place.odb`` of both levels, run after the release; the final figures,
SLVT share and scan chains are from the run's ``layout_checks`` step. The
ECO's log gives, for revision A: 18 cells to a slower and 27 to a faster
flavour, 1 port buffer moved, 2 long nets split, 1 clock pin moved to a
nearer leaf and 1 leaf split, no delay cell, 12 nets routed again; for
revision B: 30 slower and 5 faster, 1 long net split, 1 delay cell, 4 nets
routed again.

Own checks
----------

Revision B's boundary check on both final databases:

.. code-block:: text

   REVB BOUNDARY PASS: 4 passed, 0 failed, 191.484 um wide, 94.99% of revision A, 519 north, west and south pins at revision A's rectangles, nothing in the 10.098 um strip or outside the die

``make check-layout`` passed 25 of 25 checks: the M7 reservation (33
stripes in A and 31 in B, no routed shape inside), pins, macros and
keep-outs, supplies, and eight scan chains in each level, chains 0 to 6 of
1,270 or 1,271 flip-flops on ``clk`` and chain 7 of 86 on ``pclk``, with
three lock-up latches in A and one in B. The scan shift through every chain
and the four-state reset simulations of both netlists and the RTL passed.

``make clock-report`` of both final databases at each corner (SS in the run,
TT and BC after it), late arrivals from ``clk``:

.. list-table:: Run F9, insertion delay from clk (ps)
   :header-rows: 1

   * - figure
     - A, SS
     - A, TT
     - A, FF
     - B, SS
     - B, TT
     - B, FF
   * - registers and SRAMs, mean
     - 486.2
     - 362.7
     - 292.8
     - 483.9
     - 361.1
     - 291.4
   * - registers and SRAMs, range
     - 417.6 to 588.8
     - 312.4 to 442.5
     - 252.6 to 357.8
     - 413.8 to 550.2
     - 307.9 to 419.5
     - 247.5 to 344.8
   * - port registers, mean
     - 483.8
     - 361.7
     - 292.7
     - 470.5
     - 350.5
     - 282.3
   * - port registers, largest offset from the mean
     - 37.9
     - 39.9
     - 41.1
     - 18.3
     - 16.5
     - 17.7
   * - SRAM clock pins
     - 470.3 to 528.0
     - 351.6 to 405.6
     - 284.8 to 336.2
     - 481.1 to 525.9
     - 357.6 to 401.8
     - 287.3 to 330.2

The clock report counts 626 port registers in A and 624 in B, where
sign-off's port-register skew counts 631 and 628; the figures differ by that
count and by the arrival that each takes, and both stay inside the 53.6 ps
limit.

Views
-----

``make views`` of both levels passed: abstract, models and GDS. Sizes in
bytes:

.. list-table:: Run F9, hand-off views
   :header-rows: 1

   * - view
     - revision A
     - revision B
   * - ``pombal_btb.gds``
     - 96,586,286
     - 93,688,312
   * - ``pombal_btb.lef``
     - 86,618
     - 86,397
   * - ``pombal_btb.v``
     - 11,296,866
     - 11,320,877
   * - ``pombal_btb.spef`` (one RC corner)
     - 114,502,813
     - 109,624,623
   * - ``lib/pombal_btb_func_ss.lib``, ``_func_ff``
     - 398,606, 397,903
     - 398,633, 397,908
   * - ``lib/pombal_btb_shift_ss.lib``, ``_shift_ff``
     - 402,202, 401,488
     - 402,230, 401,493
   * - ``constraints/func.sdc``, ``shift.sdc``
     - 231,983, 237,541
     - 238,139, 235,957
   * - ``pombal_btb_pins.csv``
     - 35,569
     - 35,569

Each timing model agrees with the block's own timing within 1.9 ps in A and
1.3 ps in B, 19 group figures for each mode and corner, none
over 3 ps (``f9_model_check_reva.txt``, ``f9_model_check_revb.txt``). The
views' notes file of run F9 says that every macro cell of the GDS holds its
layout, which is wrong for the SRAMs, whose layout the GDS check waives; the
generator of that file is corrected after this run, and the corrected text
was written once on revision B's views of run F9 by hand, not by a new run.

Pictures
--------

.. image:: images/f9_reva_route.png

Revision A, final routing view of the flow's report after the ECO.

.. image:: images/f9_revb_route.png

Revision B, the same view.
