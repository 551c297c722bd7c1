F11: release 1.3, both levels laid out from the RTL with the refresh and the mended clear
=========================================================================================

Run F11 is the release run of release 1.3: one ``make signoff`` (``scripts/signoff.sh``,
``NUM_CORES=14``) of commit e1b14fd, in a fresh clone with no ``build/`` folder, beside a read-only
copy of the locked limits and with an empty HOME, started on 2026-12-24 at 20:56:45 UTC. Commit
e1b14fd lays both revisions out from the RTL, which now holds the resolved branch's refresh of
release 1.2 and the clear of a cancel or discard in the request-filter entry that holds the region
at the time of the clear, with the flow and settings of release 1.1. No stage came from an earlier
build.

Tool lines:

.. code-block:: text

   git clone <repository> main && cd main      # commit e1b14fd, no build/ folder
   HOME=<empty folder> make signoff NUM_CORES=14
   # after the chain-end fix of commit 80745c4 (below), in the same clone and build:
   make eco REV=b NUM_CORES=7
   # then revision B's steps of scripts/signoff.sh after its ECO, as the script runs them
   signoff run signoff/pombal_btb_reva.toml --release -j 4 --out build/signoff/release_reva
   signoff run signoff/pombal_btb_revb.toml --release -j 4 --out build/signoff/release_revb

The RTL change and its case
---------------------------

Each read stage of the scheduler and each staging bank kept the request-filter entry of its read as
a one-hot index and dropped it when that entry was reallocated. When the region left the filter and
came back in another entry, the index stayed zero, so a discard of the bank's entries (or a cancel
of its read) cleared no bit. A read of the region whose hits were dropped as duplicates of the
discarded entries had set the quarter's bit in the new entry, so every later request for the
quarter was dropped. The RTL now lets each index follow its region: an entry allocated to another
region is dropped and one allocated to the same region is taken (a 36-bit compare of each stage's
and bank's region with the allocating request's, three in each module). A discard's entry is the
bank's entry as it follows the region through the staging write's edge, since the discard clears
its bit one cycle after the staging write. The reference model applies operations to a quiet block
and finds the entry by region, so it needed no change.

The review run of the bench holds both cases. On the RTL before the change (commits 6496b83 and
3a50305) they fail with:

.. code-block:: text

   discard after the region moved to another filter entry: the next request for the quarter was dropped, REQUESTS_DROPPED 1, 0 expected
   discard in the cycle of the region's allocation: the next request for the quarter was dropped, REQUESTS_DROPPED 1, 0 expected

and on the RTL of the run every bench run passes (``review`` 9,639 cycles).

The run
-------

The steps of ``make signoff`` of commit e1b14fd:

.. code-block:: text

   PASS synth (144 s)
   PASS route_b (7073 s)
   PASS route_a (7811 s)
   PASS eco_a (697 s)
   PASS eco_b (835 s)
   PASS scan_shift_a (158 s)
   PASS reset_sim_a (24 s)
   PASS clock_report_a (69 s)
   PASS scan_shift_b (209 s)
   PASS reset_sim_b (27 s)
   PASS clock_report_b (76 s)
   FAIL views_b (533 s)
   FAIL trial_b (not run: views_b failed)
   FAIL views_tests_b (not run: views_b failed)
   FAIL trial_tests_b (not run: trial_b failed)
   FAIL trial_timing_b (not run: trial_b failed)
   PASS views_a (834 s)
   PASS views_tests_a (168 s)
   FAIL signoff_a (1738 s)
   PASS trial_a (2304 s)
   PASS trial_timing_a (106 s)
   PASS trial_tests_a (741 s)
   PASS reset_sim_rtl (2 s)
   PASS layout_checks (109 s)
   signoff: 21 passed, 4 failed

The run ended at 00:27:27 UTC, 3 h 30 min 42 s after it began. Its step ``signoff_b`` was stopped
by hand at about 23:37, on the first ECO's database, and printed no line. The count in its last line
reads the status files of the step folder at the end, which revision B's second run (below) had
already rewritten for ``views_b``, ``views_tests_b`` and ``signoff_b``; as printed, 18 of the 25
steps passed.

Synthesis gave 51,865 cells. Each level then ran on 7 threads: floorplan to detailed route
7,811 s (A) and 7,073 s (B), of which detailed route 97 min (A, peak 24.7 GB) and 94 min (B,
22.9 GB); the router's first pass left 15,599 (A) and 15,522 (B) violations and its last 0. The
local CI run of commit 64b57c5 shared the machine, at the lowest priority, for 51 minutes of the
routes. Setup WNS at SS after placement read -2.8 ps (A) and +24.2 ps (B) with placement
parasitics, and on the routed databases before the hold ECO +13.8 ps (A) and -10.3 ps (B).

The hold ECO swapped 6 cells (A) and 9 (B) to slower flavours for hold and 7 (A) and 16 (B) to
faster ones for setup, which left setup +21.4 ps (A) and +20.4 ps (B) and hold +10.0 ps and
+10.2 ps in its own timing, with no delay cell in either level. In revision B it split two long
nets and moved scan chain 1's end, whose register (``install_picker/inst1_entry[14]``) lay 38.3 ps
after the mean clock arrival at SS, onto ``staging_buffer/banks[1].stored_fields[311]``. That
register sits behind a staging bank's clock gate. The shift models are written with every gate's
SE at 1, where OpenSTA passes no rising edge through the kit's ICG, so the shift views lost
``scan_out[1]``'s arc and ``views_b`` failed:

.. code-block:: text

   FAIL model corrections: scan_out[1] output_hold: a path in the flat run, none in the model run
   FAIL model views: corrections of pombal_btb_shift_ss failed

Commit 80745c4 lets the ECO end a chain only on a register of an ungated leaf, as the clock-tree
stage's reorder does. Revision B's ECO ran again from its routed database in the same build:
``scan_out[1]`` now keeps its end, with ``FLW-0097 ... at 444.8 ps against a mean of 406.5 ps,
none near the mean``, two nets split and 4 nets routed again, setup and hold as before. Revision A's
ECO moved no chain end (its four chains that end over 35 ps after the mean found no register near
the mean), and the change only removes candidates, so its result stands as built. Revision B's
whole sign-off, which had started on the first ECO's database, was stopped, and its steps after the
ECO ran again on the new database (``views_b`` to ``trial_tests_b`` below).

Revision B's ECO ran again in 14 min (``make eco REV=b NUM_CORES=7``), and its later steps ran as
``scripts/signoff.sh`` runs them, with the same thread counts, in the same build:

.. code-block:: text

   PASS scan_shift_b (187 s)
   PASS reset_sim_b (21 s)
   PASS clock_report_b (48 s)
   PASS views_b (707 s)
   PASS views_tests_b (147 s)
   PASS signoff_b (1481 s)
   PASS trial_b (2097 s)
   PASS trial_timing_b (104 s)
   PASS trial_tests_b (688 s)

``make signoff``'s ``layout_checks`` (``make check-layout``, 25 passed, and ``REVB BOUNDARY PASS``)
ran after revision B's second ECO and read its database.

Sign-off
--------

The whole run of revision A in ``make signoff`` ended:

.. code-block:: text

   SIGNOFF FAIL pombal_btb_reva (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1

The clock-tree stage's reorder put a lock-up latch into chain 1 of revision A, which the
configuration's list of the final database's latches did not name. The list now names the four
latches of this layout (``scan_lockup_1`` to ``_4``).

Revision B's whole run, after the ECO's second run, ended:

.. code-block:: text

   SIGNOFF PASS pombal_btb_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in those runs, which write runs/signoff.csv (``--record``); commit
4667421 carries that file. Release 1.3 is commit 4667421: ``signoff run
signoff/pombal_btb_revX.toml --release -j 4`` on each level, in a checkout of that commit whose
``build/`` is the run's, ended (``release_1.3_reva.txt``, ``release_1.3_revb.txt``):

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pombal_btb_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of both is in ``f11_signoff_reva.txt`` and ``f11_signoff_revb.txt``, written by
``scripts/run_excerpt.py`` from each run's report.json. An earlier ``--release`` run of each level,
in a checkout of commit 48fc6c5 with the same runs/signoff.csv, gave the same verdicts.

Figures
-------

Sign-off's figures, with the extracted parasitics of the final database after the hold ECO, one
corner a session (revision A from ``make signoff``'s whole run, revision B from its whole run after
the ECO's second run). No endpoint misses in any mode or corner, so every TNS is 0.

.. list-table:: Run F11, setup and hold WNS (ps); TNS 0 everywhere
   :header-rows: 1

   * - mode, corner
     - setup A
     - hold A
     - setup B
     - hold B
   * - func, SS
     - +22.3
     - +25.5
     - +20.7
     - +22.9
   * - func, TT
     - +161.2
     - +18.2
     - +165.0
     - +17.7
   * - func, FF
     - +225.2
     - +10.0
     - +226.8
     - +10.2
   * - shift, SS
     - +4,113.7
     - +25.5
     - +4,110.9
     - +22.9

Revision A's worst setup path at SS runs from ``array_scheduler/staging_region_quarter[8]`` to a
staging bank's empty flag (``bank_empty[1]``), B's from ``l1_busy[2]`` to ``bank_empty[0]``; the
worst hold at FF lies in the write-back queue in both.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells synthesized, placed and routed
     - 51,865, 58,633
     - 51,865, 58,177
   * - cell area after routing
     - 9,107.9 um2
     - 9,023.9 um2
   * - clock slew at the register pins, TT
     - 44.8 ps
     - 32.8 ps
   * - port-register skew, core_clk, SS / TT / FF
     - 25.4 / 26.6 / 27.3 ps
     - 14.9 / 14.5 / 15.0 ps
   * - signal slew, worst at SS
     - 286.9 ps
     - 290.0 ps
   * - static drop, VDD / VSS
     - 1.46% / 2.30%
     - 1.47% / 2.31%
   * - SLVT share (``make check-layout``)
     - 18.11%
     - 18.11%
   * - utilization by the plan's definition, after placement / final
     - 51.4% / 56.4%
     - 55.6% / 60.5%
   * - power, TT, bench run ``workload`` (SRAMs, estimate)
     - 70.77 mW (61.73)
     - 70.43 mW (61.72)
   * - coverage, mutants
     - 100% lines, 99.6% branches; 29 of 30, 17 of 20
     - the same
   * - chip-level trial: route violations, new DRC markers, models against flat timing
     - 0, 0, within 2.8 ps
     - 0, 0, within 2.8 ps

Revision A's hold ECO found four chains (3 to 6) that end 40 to 44 ps after the mean clock arrival
at SS with no register near the mean to end on (``FLW-0097``), so their ends stay; sign-off's
port-register skew passes in shift at every corner. Against run F9 revision A's SRAM clock pins
spread 8.5 ps more at every corner (66.2 ps at SS, against 57.7), which no limit binds (the
integration notes, Clock insertion delay).

Pictures
--------

.. image:: images/f11_reva_route.png

Revision A, final routing view of the flow's report after the hold ECO.

.. image:: images/f11_revb_route.png

Revision B, the same view, after the ECO's second run.

What failed or was not run
--------------------------

- ``make signoff`` of commit e1b14fd did not pass as one command: ``views_b`` failed on the ECO's
  chain end, with the four steps after it not run, and ``signoff_a`` failed on the latch list. The
  release rests on revision B's ECO and later steps run again in the same build after commit
  80745c4, and on the configuration of commit 48fc6c5. A ``make signoff`` of the release commit
  from an empty build folder was not run; by the README's Rebuilds it may part from this layout in
  detail.
- Revision A's ECO was not run again after commit 80745c4. Its log shows no chain end moved and
  the change only removes candidates, so its result would be the same; that is read from the log
  and the script, not run.
- The first ECO of revision B and the views that failed on it are kept only in this record; the
  second run wrote over their results.
- The trial's timing comparisons of this run print release 1.1's block hold as their reference
  (+10.2 ps for A, +10.0 for B); the constant now holds run F11's.
- Not run: the full DRC deck on the trial's merged GDS, as in releases 1.1 and 1.2; a comparison
  with another build of the same commit.
