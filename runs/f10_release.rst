F10: release 1.1, the views tried at a chip-level trial top
==========================================================

Run F10 built both levels in a fresh clone of commit 22d7c7c with an empty
``build/``, beside a read-only copy of the locked limits (``make signoff``,
``NUM_CORES=14``, each level's route and ECO on 7 threads side by side). It
was stopped once both ECOs had passed, 2 h 18 min in, because the scripts of
the timing models had changed since 22d7c7c:

.. code-block:: text

   PASS synth (106 s)
   PASS route_b (6181 s)
   PASS route_a (6941 s)
   PASS eco_b (685 s)
   PASS eco_a (1020 s)
   make: *** [Makefile:280: signoff] Terminated

The gate-level checks that had started beside the views passed too and are
not counted. Commit 15ec8d1 differs from 22d7c7c in no file of the RTL, the
constraints, the flow or the limits. It was checked out clean in the same
clone, and its ``make signoff`` found every flow stage up to date (synthesis 1
s, each route 67 s, each ECO 44 s) and ran the rest, in 1 h 1 min 15 s:

.. code-block:: text

   PASS synth (1 s)
   PASS route_a (67 s)
   PASS route_b (68 s)
   PASS eco_a (44 s)
   PASS eco_b (44 s)
   PASS scan_shift_a (171 s)
   PASS reset_sim_a (21 s)
   PASS scan_shift_b (183 s)
   PASS reset_sim_b (26 s)
   PASS clock_report_a (61 s)
   PASS clock_report_b (55 s)
   PASS views_b (655 s)
   PASS views_a (695 s)
   PASS views_tests_b (46 s)
   PASS views_tests_a (47 s)
   PASS signoff_b (1411 s)
   PASS signoff_a (1468 s)
   PASS trial_b (1944 s)
   PASS trial_timing_b (115 s)
   PASS trial_a (2065 s)
   PASS trial_timing_a (99 s)
   PASS trial_tests_b (667 s)
   PASS trial_tests_a (716 s)
   PASS reset_sim_rtl (2 s)
   PASS layout_checks (74 s)
   signoff: 25 passed, 0 failed

The whole sign-off run of each level ended as in run F9:

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pombal_btb_revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of both reports equals run F9's, except the RTL simulation's
run time, and ``--record`` left runs/signoff.csv as committed. Release 1.1 is
this run: ``signoff run signoff/pombal_btb_revX.toml --release -j 4`` on each
level of the same build, with its own output folder, ended
(``release_1.1_reva.txt``, ``release_1.1_revb.txt``):

.. code-block:: text

   SIGNOFF PASS pombal_btb_reva: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pombal_btb_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of both whole runs is in ``f10_signoff_reva.txt`` and
``f10_signoff_revb.txt``, written by ``scripts/run_excerpt.py``.

Layouts
-------

``make compare-builds`` found the final netlist, DEF, parasitics and GDS of
both levels equal to run F9's, leaving out the dates of writing. Revision B's
databases have run F9's digests at every stage; revision A's global-routed
database has another digest, with the same routed DEF. The comparison and the
stage digests are in ``d1_rebuild.rst``. Release 1.1 therefore has release
1.0's layouts, and the sign-off figures of ``f9_release.rst`` (timing by mode
and corner, clocks, drop, power, utilization) hold for it unchanged.

Views
-----

The abstract of each level is cut back from its pins (commit af632fb), and
``abstract_lef.py`` passes it on the stripe and pin-access rules:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Abstract
     - Release 1.0
     - Release 1.1
   * - Pin-access rule of ``abstract_lef.py``
     - FAIL on all 521 pins (584 obstructions)
     - PASS, 98 pins on M4 and 421 on M5 at 0.072 um, 65 (A) and 61 (B) straps on M9 at 1 um
   * - M5 obstruction
     - 1 rectangle, the whole block
     - 424 rectangles in A, the pin cuts of 0.168 by 0.168 um between them
   * - M9 obstruction
     - the whole block
     - a 1.08 um strip at the west edge (and 189.4 to 190.404 um in B)
   * - Size of ``pombal_btb.lef``, A and B (bytes)
     - 86,618 and 86,397
     - 111,793 and 111,608

Each level's views hold eight timing models, a late and an early model for
``func`` and ``shift`` at SS and FF. Their stand-in check
(``model_standin_check.txt``) passed with every group figure at 0.0 ps, the
write_timing_model models' check (``model_check.txt``) passed with 19 group
figures within 3 ps in each mode and corner, and ``make views-tests`` passed
on both levels.

Chip-level trial
----------------

``make integration-trial`` routed each level's abstract in its trial top with
CUGR and the detailed router on 4 threads:

.. code-block:: text

   PASS integration trial reva (route, connect, outline, drc): route_status ok, threads 4, droute_end_iter default, route_seconds 561, signal_nets 1441, nets_with_wire 1441, violations 0, connected_nets 1441, block_signal_pins 519, supply_straps_joined 65, bus_shapes_inside 922, pin_shapes_inside 519, supply_shapes_inside 65, bus_nets_across_in_stripes 922, drc_layers 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 75/0 80/0 85/0 90/0 95/0 96/0, drc_rules_run 101, drc_rules_unchanged 157, block_drc_seconds 822, merged_drc_seconds 663, drc_block_total 8429, drc_merged_total 8430, drc_new 0, ...
   PASS integration trial revb (route, connect, outline, drc): route_status ok, threads 4, droute_end_iter default, route_seconds 527, signal_nets 1387, nets_with_wire 1387, violations 0, connected_nets 1387, block_signal_pins 519, supply_straps_joined 61, bus_shapes_inside 868, pin_shapes_inside 519, supply_shapes_inside 61, bus_nets_across_in_stripes 868, drc_layers 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 75/0 80/0 85/0 90/0 95/0 96/0, drc_rules_run 101, drc_rules_unchanged 157, block_drc_seconds 768, merged_drc_seconds 633, drc_block_total 8213, drc_merged_total 8214, drc_new 0, ...

The detailed route of each took 18, 10, 12 and 0 violations over its four
passes, to 163,994 um of wire in revision A and 155,001 um in B (global route
163,926 and 154,938 um). The one marker more on each merged GDS is
``V5.M6.AUX.2`` in the via cell ``VIA_VIA56``, at the shape where the block's
own run marks it.

.. image:: images/f10_reva_trial.png

Revision A's trial top: the block with its M9 straps, which run on over the
margins, the bus wires in the stripes north and south of it, and the west
pins' wires to the west edge.

.. image:: images/f10_revb_trial.png

``make trial-timing`` timed each routed top in both modes at SS and FF with
the late and early models and flat, the block's netlist and SPEF stitched to
the top's wires at its pins. Every port group agrees within 3 ps:

.. code-block:: text

   PASS: 36 group rows, 72 figures, 0 over 3 ps, missing or unparsed   (revision A, worst +2.9 ps, resets' setup, shift, SS)
   PASS: 36 group rows, 72 figures, 0 over 3 ps, missing or unparsed   (revision B, worst +2.5 ps, the same)
   hold between the block's registers, flat, func ff: +10.2 ps, block sign-off +10.2 ps, difference -0.0 ps
   hold between the block's registers, flat, func ff: +10.0 ps, block sign-off +10.0 ps, difference -0.0 ps

A positive difference is the model's slack over flat slack. The full tables,
and the deck's markers by rule, are in ``f10_trial_reva.txt`` and
``f10_trial_revb.txt``. At FF the hold margin between the block's own
registers in flat timing at the top equals the block's own sign-off figure in
``func``. In ``shift`` the flat run reads +16.2 ps (A) and +16.8 ps (B),
because OpenSTA there times only the 2,156 of 8,902 registers that no clock
gate holds open, so that figure covers less than sign-off's.

Not run
-------

- The kit's whole DRC deck was not run on the merged GDS; the trial runs the
  101 rules that read the layers the top draws on, and takes the other 157 as
  unchanged.
- The part of run F10 from 22d7c7c was stopped before its own sign-off runs,
  views and trial; those ran in the second part, from 15ec8d1.
