F5: third full pass, the first as one ``make signoff``
======================================================

Run F5 is ``make signoff NUM_CORES=14`` from a clean worktree of commit
a6557fe. It synthesized both levels, took both to global route side by side
and started revision A's detailed route. The ECO scripts of commit 8bfbec8
were taken into the worktree while A was in detailed routing, since only
``make eco`` reads them. The command was then stopped, so that revision B's
detailed route would not start beside A's ECO and sign-off, and A's later
steps ran by hand. A's detailed route ended clean after 3 h 33 min, beside a
CI check of the checkout and the mutant proofs, so its time is not a clean
figure. Its final report and GDS (``make finish``) followed, and the whole
``signoff run`` of that database, before the ECO, ran from the main checkout
with the frozen RTL and ``--record``, beside the ECO. The ECO's own detailed
route had not ended when the run was stopped, so its result has no sign-off,
and revision B was not routed.

The RTL of the run is that of run F4. The RTL comparison and the RTL change
that it led to are described below.

Changes since F4
----------------

Each change answers a finding of run F4.

* Clock slew. In F4 the worst register clock pins of revision A sat on
  leaves whose buffer also drove the tree builder's dummy loads, and the
  relocation after the tree skipped such leaves (726 of 898). Read-clock
  leaves of channel 1 stood in channel 2, up to 54 um from their flops, and
  one leaf held three flops 70 um apart in three channels, routed for 327 um
  up to M7. The relocation now moves a leaf buffer with its dummy loads, and
  the tree's register clusters are at most 25 um across
  (``CTS_CLUSTER_DIAMETER``), so that no leaf reaches across an SRAM column.
* Clock port. The modelled port driver of ``clk`` saw the whole root net, 180
  um and 26.7 fF, which gave 220 ps of slew and 116.8 ps of delay at the root.
  Each clock port now drives one ``BUFx16f`` beside its pin, and the tree
  starts at its output.
* Hold on the routed database. The Vt-swap ECO left run F4's scan-path hold
  miss in A (-29.7 ps at FF). ``make eco`` now adds ``HB4xp67`` delay cells in
  front of the pins that still miss hold after the swaps, and routes their
  nets again.
* ``make signoff`` runs the whole rebuild as one command, with the two
  detailed routes one after the other, since two side by side needed the
  machine's whole memory in F4.

Trials of the two clock changes on run F4's placed database of revision A,
clock-tree stage, placement parasitics:

.. list-table:: Clock tree, F4 placement of revision A
   :header-rows: 1

   * - figure
     - F4 tree
     - port buffer, relocation with dummy loads, 25 um clusters
   * - worst register clock slew, SS
     - 54.0 ps
     - 39.7 ps
   * - worst slew in the clock network
     - 232 ps
     - 102 ps
   * - mean insertion delay
     - 471 ps
     - 436 ps
   * - port-register skew
     - 45.6 ps
     - 33.1 ps
   * - farthest leaf buffer from its registers' centre
     - 54 um
     - under 10 um
   * - hold slack before repair after the tree
     - -72.7 ps
     - -54.5 ps

Setup from global route to the extracted layout
-----------------------------------------------

Run F4 lost 70 to 90 ps of setup between the estimate at global route and the
extracted layout. Its worst path in A (``tag_compare/hit_fields[74]`` to
``staging_buffer/bank_empty[0]``) reads -4.5 ps at global route and -64.7 ps
extracted. The launch and capture clocks differ by the same 110 ps in both, so
the loss is in the data path (894.5 ps estimated, 954.6 ps extracted), and
most of it on long wires (24 ps on one net alone). A fit of the extracted
SPEF against the routed lengths of every net gives 8.5% more capacitance than
the layer values that the estimate uses, with the ratio per layer from 0.94
(M2) to 1.37 (M7). The vias, about 0.0083 fF and 17 ohm each, carry about
45% of the extracted resistance, and the estimate has no vias. Global route's
total wire length (708,000 um) exceeds the routed one (585,000 um), so the
estimate is long on wire but short on resistance. Layer values calibrated to
the extraction are the next step and were not tried in this run.

Flow
----

.. list-table:: Flow logs, run F5
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS after placement, ideal clocks (ps)
     - +9.0
     - +30.6
   * - utilization after placement, SLVT share of cells
     - 0.504, 17.6%
     - 0.546, 17.6%
   * - leaf buffers moved to their registers after the tree
     - 256
     - 237
   * - nearest register leaf to an SRAM clock pin
     - 2.1 to 30.3 um
     - 2.3 to 14.4 um
   * - hold endpoints and buffers after the tree
     - 3,580, 5,107
     - 2,913, 4,727
   * - repair at global route: buffers for slew and capacitance, hold buffers
     - 381, 91
     - 513, 574
   * - global route overflow, usage of M2 and M3
     - 0, 54.9% and 53.0%
     - 0, 57.4% and 57.2%
   * - setup WNS after repair at global route, 5 ps margin (ps)
     - +5.0
     - +5.1
   * - hold WNS after repair at global route, 10 ps margin (ps)
     - -39.7 (TNS -80 ps), ``RSZ-0064``
     - +10.0
   * - time, synthesis and global route, 7 threads each
     - 1 h 5 min
     - 59 min

Revision A's hold repair at global route stopped at -39.7 ps on a scan path,
from ``read_data[44]`` of ``channels[0].ways[0]`` to the scan input of
``read_data[61]`` of ``channels[1].ways[0]``:

.. code-block:: text

   final |  0 |  91 |  0 | +0.5% | -39.679 | -80.073 | way_array/channels[1].ways[0].way/read_data[61]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Why the global route's estimate leaves this path short was not diagnosed.
``make eco`` now mends such a miss on the routed database.

``make clock-report`` on the global-route databases, with placement
parasitics at SS (the routed layout was not reached):

.. list-table:: Clock trees at global route, run F5
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - core clock insertion delay, late (ps)
     - 379.6 to 487.4, mean 435.8
     - 375.3 to 477.7, mean 415.6
   * - port registers, late arrival, largest offset from the mean (ps)
     - 417.4 to 450.6, 20.1
     - 392.2 to 476.4, 60.6
   * - SRAM clock pins, skew (ps)
     - 17.8
     - 23.8
   * - worst register clock slew (ps)
     - 39.7
     - 53.0
   * - worst slew in the clock network (ps)
     - 102.1
     - 102.0

Revision B's port registers reach 60.6 ps from their mean at this stage,
over the specification's 53.6 ps; run F4's B passed sign-off at 49.9 ps. The
worst slew in the network is at the input of a read clock's root buffer.

.. image:: images/f5_reva_grt_cells.png
   :alt: Revision A at global route, run F5, cells and SRAMs

Detailed route of revision A
----------------------------

The detailed route took longer than run F4's (2 h 53 min on 7 threads,
beside revision B's route). The first pass left 26,207 violations, and the
next two passes took about an hour each, on 25 GB:

.. list-table:: Detailed route of revision A, run F5, 14 threads
   :header-rows: 1

   * - pass
     - violations after it
     - wire length (um)
   * - 0
     - 26,207
     - 576,324
   * - 1
     - 5,255
     - 574,754
   * - 2
     - 4,248
     - 574,607
   * - 3
     - 98
     - 574,808
   * - 4 to 7
     - 19, 13, 11, 11
     - 574,819
   * - 8
     - 0
     - 574,819

The route ended clean after 3 h 33 min (1,101% CPU, 27.6 GB peak), with no
antenna violation. The last violations were M3 spacing to the supply
stripes, for example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:staging_buffer/_00929_
       bbox = (147.4170, 51.0130) - (147.4200, 51.0470) on Layer M3

M2 and M3 carry 55% and 53% of their capacity at global route, against under
30% above M4. The congestion adjustment on M2 and M3, which the flow leaves at
the platform's 0.25, is the next thing to look at for the router's time.

Routed database and ECO of revision A
-------------------------------------

``make finish`` wrote the final report, SPEF and GDS of the routed database.
The ECO (``make eco``) then read that SPEF at each corner in the flow's STA:

.. code-block:: text

   [INFO FLW-0080] routed database: setup WNS -56.0 ps, hold WNS -57.6 ps
   [INFO FLW-0080] hold round 4, 0 cells to a slower flavour: setup WNS -56.0 ps, hold WNS -49.4 ps
   [INFO FLW-0080] setup round 8, 0 cells to a faster flavour: setup WNS -6.9 ps, hold WNS -49.4 ps
   [INFO FLW-0081] 168 cells to a slower and 167 to a faster flavour, SLVT 9377 of 58610 logic cells
   [INFO FLW-0082] hold round 1, 11 delay cells: setup WNS -6.9 ps, hold WNS -9.1 ps
   [INFO FLW-0082] hold round 2, 1 delay cells: setup WNS -6.9 ps, hold WNS 10.0 ps

Setup fell by 61 ps from the estimate at global route (+5.0 ps) to the
extracted layout (-56.0 ps), as in run F4. The Vt swaps took it to -6.9 ps.
The twelve delay cells were placed within 0.5 um of their pins, and the
other cells did not move. Their slack after insertion is timed without
parasitics on the new nets. The detailed route of their 24 nets then ran a
whole pass over the die, 20% of it after 15 minutes on 6 threads, and had not
ended when the run was stopped.

The project's clock report on the routed database, with its SPEF at SS:

.. list-table:: Clock tree of revision A, routed, extracted, SS, run F5
   :header-rows: 1

   * - figure
     - at global route, placement parasitics
     - routed, extracted
   * - core clock insertion delay, late (ps)
     - 379.6 to 487.4
     - 375.1 to 571.9
   * - port registers, skew, largest offset from the mean (ps)
     - 33.2, 20.1
     - 150.6, 107.8
   * - SRAM clock pins, skew (ps)
     - 17.8
     - 52.1
   * - worst register clock slew (ps)
     - 39.7
     - 168.8

The extracted tree is far worse than its estimate. The worst clock pin,
``tag_compare/hit[10]``, hangs on ``clknet_leaf_57_net10801_regs``, a
``BUFx12`` at x 112.8 um with 15 loads from x 107.6 to 137.9 um. The
SRAM clock buffers of two ways are hung on that leaf after the tree
(``FLW-0052``: 24.3 and 30.3 um from it), which stretches it past the 25 um
of a register cluster. Of its 136 um of wire, 103 um are on M2 and M3, though
global routing puts clock nets on M4 and above. The router's use of M2 and M3
for clock nets, and the SRAM clock buffers on register leaves, are the causes
to mend next.

The scan shift simulation (``make scan-shift``) of the routed netlist before
the ECO passed all eight chains, and the four-state reset simulation passed
with no control output unknown:

.. code-block:: text

   chain 7  pclk  flops 86  shift cycles 86  inversion even  checked 1313  mismatches 0  unknown 0  PASS
   SCAN SHIFT PASS
   RESET SIM PASS

.. image:: images/f5_reva_route.png
   :alt: Revision A after routing, run F5, M8 and M9 hidden

Sign-off of revision A
----------------------

The whole ``signoff run`` of A's routed database before the ECO ends
``SIGNOFF OPEN``: 25 checks pass, ``slack``, ``clocks`` and ``electrical``
are open and stand in ``signoff/pending``, and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` do not apply. Its figures
are in ``signoff.csv`` and its lines in ``f5_signoff_reva.txt``.

.. list-table:: ``signoff run``, whole, revision A, run F5 before the ECO, against run F4 after its ECO
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - run F5
     - run F4
   * - slack, setup
     - func SS -56.0 ps, 20 endpoints, TNS -0.205 ns, from
       ``tag_compare/hit_fields[114]`` to ``staging_buffer/bank_empty[1]``
     - -30.6 ps, 2 endpoints
   * - slack, hold
     - FF -57.6 ps (45 endpoints), TT -48.1 ps (5), SS -24.7 ps (3), from
       ``read_data[44]`` of ``channels[0].ways[0]`` to the scan input of
       ``read_data[61]`` of ``channels[1].ways[0]``; the same in shift
     - FF -29.7 ps, TT -19.0 ps, 1 endpoint
   * - clocks
     - slew at TT 162 ps at ``tag_compare/hit[10]``, 5 of 8,990 pins over;
       port-register skew 104 ps at SS, 82.6 ps at TT, 69.4 ps at FF, on
       ``read_data[53]`` of ``channels[2].ways[3]``, 1 of 634
     - slew 312 ps, 75 pins over; skew passes
   * - electrical
     - slew over 320 ps on 28 pins at SS, worst 411 ps at
       ``array_scheduler/_1400_/A``
     - 13 pins, worst 412 ps
   * - rtl
     - pass, 29 of 28,046 compare points on random cycles
     - 378 registers differ, 49 undecided
   * - ir
     - VSS 2.30%, VDD 1.46%
     - VSS 2.31%, VDD 1.47%
   * - routing, drc, lvs
     - 0 of 59,201 nets open, 0 violations; DRC deck on 55 of 273 windows,
       0 judged markers; LVS clean
     - the same
   * - power, TT, bench run ``workload``
     - 70.3 mW (estimate)
     - 71.5 mW
   * - mutants, coverage
     - 29 of 30 and 15 of 20 killed (1 and 2 proved equivalent); 100% lines,
       99.6% branches
     - 29 of 30, 16 of 20
   * - cells, wire
     - 8,940.7 um² of cells, 574,821 um of wire
     - 9,003.8 um², 585,134 um

The figures of the flow's STA on the routed database (setup -56.0 ps, hold
-57.6 ps) equal sign-off's. Own checks on the same database: scan shift and
four-state reset pass (above), and ``scripts/check_floorplan.py`` passes
every check of revision A, with an SLVT share of 15.9% and no routed wire in
the M7 reservation. Beside it, revision B's global-route database fails the
supply check on cells that repair added at global route, which the flow connects
to the supplies only in the final report (``global_connect`` there).

The RTL comparison
------------------

Run F4's ``rtl`` check found 378 registers whose next states differ from the
RTL and 49 undecided. Run on the synthesized netlist of F5 with the flops'
names removed, the same check passes, so the logic was equal and the pairing
of registers by name failed. Synthesis merged ``stage_current[0]`` into
``stage_lookup[0]`` of the array scheduler, since both load ``read_grant``.
The check then paired the netlist's ``stage_current[1..3]`` with RTL
registers whose stage-0 partner no longer existed, and every register behind
``steering_result`` and the grants read as different. Its ``points.txt`` for a
netlist whose names were kept only in the array scheduler shows it:

.. code-block:: text

   unmatched registers array_scheduler.stage_lookup[0]
   only in the final netlist: array_scheduler.stage_current[1]
   differs registers array_scheduler.stage_current

The help of the check states that merged registers are handled, which did not
hold here. The RTL now takes stage 0 of the current-read flags from
``stage_lookup[0]`` (commit 68be697), so it holds no register that synthesis
has to merge, with the same behaviour and flop count. With that RTL,
``signoff run --only rtl`` passes on F5's placed netlist of revision A, which
was synthesized from the RTL before the change:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 374 s
           note: not a full proof: 29 of 28046 compare points rest on 20000
           random cycles (array_scheduler.write_data[63], tag_compare.hit[0],
           tag_compare.hit[10] and 26 more)

F5 reached no whole sign-off run, so the check has run on its placed
database only. The final netlist adds the tree and repair cells to it, which
``equiv`` compares with the synthesized netlist on every run.

Mutant draw on the changed RTL
------------------------------

The mutant check draws its mutants from the RTL, so the change drew a new
set. ``signoff run --only bench,coverage,mutants`` on revision A with the
changed RTL passes, with 29 of 30 mutants and 14 of 20 control mutants
caught (96.7% and 70%, the latter exactly at its limit) and one proved
equivalent in each set. The survivors are 4, 96, 97, 103 and 108, which
``make mutant-proofs`` proves, and two new control survivors, 90 and 93:

.. code-block:: text

   survivor 90 (control): rtl/install_filter.sv:131: '!reset_n' stuck at 0, in
     the logic of install_filter.entries[22].entry_gate.enable
   survivor 93 (control): rtl/install_filter.sv:131: ... reset_n stuck at 1 in
     '!reset_n', in the logic of install_filter.entries[0].entry_gate.enable

Each leaves one entry of the installed-tag filter unloaded in reset. An entry
is read only while its valid bit is set, and that bit is cleared in reset and
set only by a write that loads the entry, so neither can change a port, by
reading of the RTL. Their proof (``filter.sby``) is written and its negative
variant fails as it must, but its induction step was still undecided at
the script's time-out of 3,600 s, so ``make mutant-proofs`` fails on it and the two are not proved.
On the same RTL the other proofs passed in 689 s on two threads.

Not checked
-----------

The ECO's result of revision A has no final report, GDS or sign-off, since
its detailed route had not ended. The views were not written. Revision B's
detailed route did not start, so run F4's figures stand for B. The
sign-off ran from the main checkout, whose ECO scripts and RTL differ from
the run's worktree; the RTL comparison shows the netlist equal to the
frozen RTL. The supply check of B at global route is not a finding on a
routed layout.
