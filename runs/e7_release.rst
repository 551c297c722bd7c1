E7: release 1.2, the ECO refresh in one make signoff
====================================================

Run E7 is the release run of release 1.2: one ``make signoff`` (``scripts/signoff.sh``,
``NUM_CORES=14``) of commit b6f8b0a, in a fresh clone with no ``build/`` folder, beside a
read-only copy of the locked limits and with an empty HOME, started on 2026-12-24 at 01:11:44 UTC. It rebuilt
both levels to GDS, ran the hold ECO (variant ``eco``), carried the ECO ``refresh`` into each level
(variant ``refresh``), and ran the whole sign-off of both ECO configurations, the views, the
chip-level trial and the own checks on the ECO'd design. No stage was reused. The whole sign-off of
the frozen configurations was not part of it (``SIGNOFF_FROZEN`` unset).

Tool lines:

.. code-block:: text

   git clone <repository> main && cd main      # commit b6f8b0a, no build/ folder
   HOME=<empty folder> make signoff NUM_CORES=14
   signoff run signoff/pombal_btb_reva_refresh.toml --release -j 4 --out build/signoff/release_reva_refresh
   signoff run signoff/pombal_btb_revb_refresh.toml --release -j 4 --out build/signoff/release_revb_refresh

The steps of ``make signoff``:

.. code-block:: text

   PASS synth (112 s)
   PASS refresh_synth (129 s)
   PASS route_b (6203 s)
   PASS route_a (6862 s)
   PASS eco_b (681 s)
   PASS eco_a (1048 s)
   PASS refresh_a (4840 s)
   PASS scan_shift_a (181 s)
   PASS reset_sim_a (22 s)
   PASS clock_report_a (59 s)
   PASS eco_removed_a (94 s)
   PASS views_a (744 s)
   PASS views_tests_a (166 s)
   PASS signoff_refresh_a (1731 s)
   PASS trial_a (2360 s)
   PASS trial_timing_a (160 s)
   PASS trial_tests_a (959 s)
   PASS refresh_b (11467 s)
   PASS scan_shift_b (195 s)
   PASS reset_sim_b (23 s)
   PASS clock_report_b (59 s)
   PASS eco_removed_b (87 s)
   PASS views_b (748 s)
   PASS views_tests_b (162 s)
   FAIL signoff_refresh_b (1635 s)
   PASS trial_b (2208 s)
   PASS trial_timing_b (112 s)
   PASS trial_tests_b (703 s)
   PASS reset_sim_rtl (2 s)
   PASS reset_sim_refresh_rtl (3 s)
   PASS layout_checks (73 s)
   signoff: 30 passed, 1 failed

The run ended at 07:32:53 UTC, 6 h 21 min 8 s after it began (``/usr/bin/time``: largest
resident set 35.2 GB).

Commit b6f8b0a changed the ECO's route against run E6: every attempt that ends with the router's
markers routes every touched net again, with the held nets of its markers, and the window route
runs to the router's 30th iteration in place of the 10th. In a trial of that form before the run,
on run E6's revision B database as its fifth attempt left it (936 nets), the router reached 0
violations at its 21st iteration (2,942 at the 0th, 81 at the 6th, 1 from the 13th to the 20th).

The base flow
-------------

Synthesis 112 s, the patched copy's synthesis 129 s, then each level on 7 threads: route 6,862 s
(A) and 6,203 s (B), from the floorplan to detailed route; the hold ECO 1,048 s (A) and 681 s (B).
The detailed route of revision A took 15,332 violations after its first pass, as runs D1 and E6,
against run F9's 15,330; revision B took 15,313, against 15,410 in runs F9 and F10 and 15,563 in
run E6. Both layouts therefore differ from release 1.1's; run D1 traced such a parting to the
clock-tree stage's cell numbering (README, Rebuilds), and this run's databases were not compared
with release 1.1's. The ECO starts from this build's eco variant, whose figures the
table below gives as "before": ``signoff run signoff/pombal_btb_revX.toml --only
parasitics,slack,electrical,corners,clocks,ir -j 2`` on the same build, beside the run's later steps (SIGNOFF
PARTIAL, 6 checks passed on each level, the rest not run). Revision A's ECO stage began as run E6's did,
figure for figure (setup WNS 18.6 ps and hold WNS 10.5 ps at the start of the session, 400 edits,
90 buffers, 4 delay cells), as its detailed route's first pass had (15,332 violations); the two
layouts were not compared.

The patched bench on the frozen RTL
-----------------------------------

The patched copy of this build (``build/refresh/tree``) with its ``rtl/`` replaced by the frozen
``rtl/`` of the commit, ``tb/run_bench.sh +test=refresh``:

.. code-block:: text

   test=refresh     FAIL   0.42 s  cycles 18790
   BENCH FAIL: 212 failed checks and 0 port checker violations, first: APB read of 038 completed with pslverr
   ERROR cycle 725 (777.200 ns): stale copy, resolved branch -1 edges after the request, next request: installs differ from the expected 1, 1 missing and 0 unexpected

The second line is the first miss of behaviour, the stale-copy case. On the patched RTL the same
bench passed every run, in the sign-off runs' ``bench`` check below.

The ECO route
-------------

.. list-table::
   :header-rows: 1

   * - level, attempt
     - nets routed (window margin)
     - router's markers at its last iteration
     - markers on touched nets in the check of the whole block, tile edges set aside
   * - A, 1
     - 832 (5 um)
     - 21 at the 30th (21 from the 7th to the 16th, 28 to 46 between)
     - (not checked)
   * - A, 2
     - 853, with the 21 held nets of the markers (5 um)
     - 0 at the 7th
     - 3 (887 in all, 884 on tile edges)
   * - A, 3
     - 2, the nets of those markers (5 um)
     - 0
     - 0 (884 in all, every one on a tile edge)
   * - B, 1
     - 872 (5 um)
     - 33 at the 30th (23 at the 14th to 16th)
     - (not checked)
   * - B, 2
     - 894, with the 22 held nets of the markers (5 um)
     - 1, from the 12th iteration to the 30th
     - (not checked)
   * - B, 3
     - 894, the same nets in the same windows (5 um)
     - 1: attempt 2 repeated, iteration by iteration
     - (not checked)
   * - B, 4
     - 894 (10 um, since the markers' nets repeated)
     - 0 at the 13th
     - 15 (822 in all, 807 on tile edges)
   * - B, 5
     - 14, the nets of those markers, 7 of them held until then (10 um)
     - 0 at the 11th
     - 3 (811 in all, 808 on tile edges)
   * - B, 6
     - 2 (10 um)
     - 0 at the 16th
     - 0 (808 in all, every one on a tile edge)

Revision A's ECO stage took 4,840 s, from 03:25 to 04:46: attempt 1 51 minutes (21 markers at its
7th iteration and again at its 30th, 28 to 46 between), attempt 2 15 minutes, attempt 3 2 minutes,
each check of the whole block about 3 minutes.

Revision B's ECO stage took 11,467 s, from 03:19 to 06:31: attempt 1 64 minutes, attempts 2, 3
and 4 33, 35 and 31, attempts 5 and 6 8 and 4, each check of the whole block about 3 minutes.
Attempt 3 was lost: its markers' nets were all touched nets already, so it routed the same nets in
the same windows from the same held wires as attempt 2, and the router, which repeats itself on one
input, left the same marker at every iteration. The script widens the windows only when the
markers' nets repeat, which they did after attempt 3, and attempt 4, 5 um wider, was clean. An
attempt whose nets and windows equal the last one's should widen them at once; that is not in the
scripts of this release (README, Open).

Before and after
----------------

Sign-off figures. "Before" is the eco variant's final database of this build (the run above with
``--only``), "after" the ECO'd database in ``make signoff``'s whole sign-off run of the ECO
configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - A before
     - A after
     - B before
     - B after
   * - cells added (sign-off's ``cells_added``), of them edits, buffers, delay cells
     -
     - 494: 400, 90, 4
     -
     - 506: 400, 96, 10
   * - cells removed, resized, moved
     -
     - 4, 0, 0
     -
     - 4, 0, 0
   * - nets routed again (``nets_rerouted``)
     -
     - 856
     -
     - 903
   * - ECO stage on 7 threads
     -
     - 4,840 s
     -
     - 11,467 s
   * - setup, func, SS
     - +17.7 ps
     - +9.4 ps, the reset into ``banks[0].bank_gate/icg/ENA``
     - +19.8 ps
     - +15.6 ps, ``staging_region_quarter[21]`` to ``bank_match[0]``
   * - setup, func, TT / FF
     - +163.7 / +220.9 ps
     - +158.4 / +211.5 ps
     - +177.1 / +233.6 ps
     - +176.1 / +232.9 ps
   * - hold, SS / TT / FF (both modes)
     - +21.7 / +18.6 / +10.5 ps
     - +18.4 / +16.8 / +8.7 ps
     - +15.3 / +18.5 / +10.1 ps
     - +15.7 / +17.5 / +4.2 ps
   * - clock slew at the register pins, TT
     - 36.8 ps
     - 45.1 ps, ``match_registered[0]``
     - 39.2 ps
     - 41.3 ps, ``parity_error[1]``
   * - port-register skew, core_clk, SS / TT / FF
     - 34.8 / 37.3 / 39.2 ps
     - 35.5 / 37.9 / 39.6 ps
     - 20.0 / 16.8 / 15.5 ps
     - 20.8 / 17.4 / 16.1 ps
   * - signal slew, worst at SS
     - 288.3 ps
     - 297.2 ps, ``eco_refresh_bank0_quarter_11/B``
     - 289.9 ps
     - 367.9 ps, ``eco_refresh_bank1_quarter_24/B``, 24 pins over 320 ps
   * - static drop, VDD / VSS
     - 1.53% / 2.30%
     - 1.55% / 2.30%
     - 1.51% / 2.31%
     - 1.51% / 2.31%

Sign-off
--------

The whole runs of ``make signoff`` (``signoff run signoff/pombal_btb_revX_refresh.toml -j 4 --record``):

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva_refresh: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pombal_btb_revb_refresh (not signed off): 24 passed; failed: equiv, lvs, slack; open: routing, electrical; not applicable: antenna, rebuilt, levels, faults, record

Revision A passed every check, ``frozen`` 9 of 9 and ``goals`` 7 of 7 among them (494 cells added,
4 removed, 0 moved, 856 nets rerouted). Revision B ran with run E2's five rows of revision B still
in the commit's signoff/pending: ``equiv``, ``lvs`` and ``slack`` failed only on ``nothing fails
under the pending row``, and two rows matched real misses:

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst staging_buffer/eco_refresh_bank1_quarter_24/B 0.3679 ns (at most 0.32), staging_buffer/eco_refresh_bank1_quarter_5/B 0.3642 ns (at most 0.32)
   fail rules/Corner_Spacing/M2: 1: staging_buffer/_01144_ and staging_buffer/net8223 at 147.577 27.135 um
   fail rules/Lef58EolKeepOut/M4: 3: staging_buffer/net8172 and staging_buffer/net8174 at 146.062 55.872 um, 55.884 um, 55.896 um
   fail rules/Lef58SpacingEndOfLine/M4: 1: staging_buffer/net8172 and staging_buffer/net8174 at 146.062 55.884 um

``frozen`` passed 9 of 9 and ``goals`` 7 of 7 in B too (506 cells added, 4 removed, 0 moved, 903
nets rerouted). The 24 slow pins are the staging banks' ``stored_region_quarter`` QN outputs, their
hold cells' inputs and the new quarter-compare gates' B inputs: the ECO loads each of those nets
with one new gate and buffers a single new load only where the old path's slack is low, and
revision B's denser placement puts the new gates farther from the registers than in A (297.2 ps
there). The five routing markers lie in ``6_0_refresh_check_drc.rpt.edges`` of the ECO's last check
of the whole block: each is within 0.06 um of an edge of its 3.99 um tiles, where the check sets
markers aside as its own false markers.

Commit 73956d4 replaces the five rows with these two, with their figures and causes, and takes
both configurations' figures into runs/signoff.csv. With it:

.. code-block:: text

   SIGNOFF OPEN pombal_btb_revb_refresh (not signed off): 28 passed; open: routing, electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pombal_btb_revb_refresh (not signed off): 28 passed; failed: routing, electrical; not applicable: antenna, rebuilt, levels, faults

The first line is ``signoff run signoff/pombal_btb_revb_refresh.toml -j 3`` (no ``--record``), the
second the ``--release`` run; both in a checkout of 73956d4 whose ``build/`` is the run's. Revision
A's ``--release`` run, in the run's own checkout of b6f8b0a, whose rows of revision A are those of
73956d4:

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva_refresh: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every item of the whole runs is in ``e7_signoff_reva.txt`` and ``e7_signoff_revb.txt``
(``scripts/run_excerpt.py``); the status lines of the ``--release`` runs are in
``release_1.2_reva.txt`` and ``release_1.2_revb.txt``.

Own checks, views and trial
---------------------------

In ``make signoff``, on each level's ECO'd database and netlist:

- ECO-wire check, in the ECO stage: ``58059 untouched nets compared, 854 routed nets compared, 0
  differences`` (A), ``58320 untouched nets compared, 901 routed nets compared, 0 differences`` (B);
  its bad lists (``make check-eco-wires-removed``) fail as they must on both levels;
- scan shift: SCAN SHIFT PASS through all eight chains on both levels (181 s and 195 s);
- four-state reset simulation: RESET SIM PASS on both ECO'd netlists, the frozen RTL and the patched RTL;
- clock report: core_clk insertion 421.5 to 593.6 ps (A) and 417.9 to 552.2 ps (B), worst
  register clock slew at SS 53.1 ps (A, ``match_registered[0]``) and 54.6 ps (B, ``hit[2]``);
- views and their bad-input tests (``make views``, ``make views-tests``): passed on both levels,
  each timing model within 3 ps of the block's own timing (19 port-group figures a model), every
  macro of the GDS placed as in the database (the SRAM's layout waived by name);
- chip-level trial on the ECO'd views: revision A 1,441 signal nets, all 519 block pins joined,
  route 0 violations in 663 s on 4 threads; the models against flat timing, 36 group rows and 72
  figures, none over 3 ps (worst 2.9 ps, the resets' setup in shift at SS); flat hold between the
  block's registers +8.7 ps at FF in both modes, equal to sign-off; ``make trial-tests`` passed.
  Revision B 1,387 signal nets, all 519 pins joined, route 0 violations in 534 s; 72 figures, none
  over 3 ps (worst 2.5 ps, the same group); flat hold between the block's registers +4.2 ps at FF,
  equal to sign-off's; ``make trial-tests``: passed. The flat-hold line of
  ``scripts/trial_timing.py`` prints release 1.1's block figures (+10.2 and +10.0 ps) as its
  reference, which no longer hold after the ECO; no check reads that line.
- ``make check-layout``: ``scripts/check_floorplan.py`` 25 passed, 0 failed on both ECO'd databases (SLVT share
  16.20% in A and 15.67% in B, 9,021 scan flip-flops on 8 chains in each, revision B's netlist equal
  to A's in its 9,143 registers, clock gates and macros, B's pins at A's places), and
  ``REVB BOUNDARY PASS: 4 passed, 0 failed``.

Pictures
--------

Each revision after the ECO, the cells that it added highlighted (``make refresh-image RUN=e7``,
``flow/refresh_image.tcl``, on this run's databases): ``images/e7_reva_refresh.png`` and
``images/e7_revb_refresh.png``.

What failed or was not run
--------------------------

- Revision B's ECO configuration is not signed off: signal slew at SS on 24 pins (worst 367.9 ps)
  and 5 routing markers, in signoff/pending with their cause (README, Open). A fix of each (a buffer
  for a new single load whose net would pass the slew limit, and a second check of the whole block
  on shifted tiles) changes the ECO's scripts, so it needs a new release run.
- ``make signoff``'s step ``signoff_refresh_b`` failed, since it ran with run E2's rows of revision B
  still in the commit's signoff/pending (above).
- Revision B's attempt 3 repeated attempt 2 (35 minutes).
- Not run: the whole sign-off of the frozen configurations (``SIGNOFF_FROZEN`` unset), and
  ``make compare-builds`` against release 1.1's build, which is no longer on the machine; the
  first passes of detailed route show that both layouts differ from it.
- The ECO session's setup WNS after the edits, -1,640.8 ps (A) and -1,989.6 ps (B), is not
  explained; the endpoints that the edits reach read +19.5 and +19.8 ps there, and sign-off meets
  setup on the final databases.
