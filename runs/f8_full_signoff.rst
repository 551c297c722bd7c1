F8: one make signoff of both levels from a clean clone of commit c72aba8
=========================================================================

Run F8 is ``make signoff`` (``NUM_CORES=14``, each level's route and ECO on 7
threads side by side) in a fresh clone of commit c72aba8, started with an
empty ``build/``. It took 2 h 36 min 49 s, with a peak of 24.5 GB in one
process and no swap used.

.. code-block:: text

   PASS synth (108 s)
   PASS route_b (5461 s)
   PASS route_a (6107 s)
   PASS finish_b (1721 s)
   FAIL finish_a (2012 s)
   PASS views_a, views_tests_a, scan_shift_a, reset_sim_a, clock_report_a
   PASS views_b, views_tests_b, scan_shift_b, reset_sim_b, clock_report_b
   PASS reset_sim_rtl, layout_checks
   signoff: 16 passed, 1 failed

Revision B's sign-off ended ``SIGNOFF PASS pombal_btb_revb: 27 passed``.
Revision A's ended ``SIGNOFF FAIL`` on three checks:

.. code-block:: text

   FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_3, scan_lockup_4
   FAIL  routing      fail pending/*: nothing fails under the pending row pombal_btb_reva:routing: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row pombal_btb_reva:clocks: remove the row

Routing and clock slew of revision A pass: the ECO split the one leaf whose
registers lay far from it (``FLW-0110 clknet_leaf_71_net12534_regs: 3
registers on eco_clock_split_1``). The only real miss was the lock-up latch
list, which named revision B's one latch. Commit c065010 lists revision A's
three (``scan_lockup_2``, ``_3``, ``_4``) and empties signoff/pending. The
whole ``signoff run --record`` of revision A's same final database with that
configuration (-j 8, 13 min) ended:

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both levels are therefore signed off on run F8's databases, revision A with
the configuration of commit c065010; no single ``make signoff`` of one commit
has yet given both verdicts. The flow inputs of c065010 equal those of c72aba8,
so such a run would rebuild the same databases at the same thread counts, but
it has not been run.

.. list-table:: Run F8, sign-off figures (revision A from the second sign-off run)
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS (ns)
     - +0.017726
     - +0.021761
   * - hold WNS (ns)
     - +0.010475
     - +0.010017
   * - power (mW)
     - 70.495
     - 70.333
   * - cell area (um2)
     - 8,988.2
     - 8,980.6
   * - die (um2, goal)
     - 25,472 (at most 25,472)
     - 24,196 (at most 24,198)
   * - routed wire (um)
     - 582,624
     - 523,993
   * - cells from synthesis
     - 50,737
     - 50,737
   * - detailed-route violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Revision B's boundary check on both final databases:

.. code-block:: text

   REVB BOUNDARY PASS: 4 passed, 0 failed, 191.484 um wide, 94.99% of revision A, 519 north, west and south pins at revision A's rectangles, nothing in the 10.098 um strip or outside the die

Views, their tests, the scan shift through every chain, the four-state reset
simulations and the clock report passed on both levels. The per-corner
figures, view sizes and model comparison of this run were not copied into
this record, and no layout picture of it was made: the run's folder was on a
machine cache that the project does not keep.
