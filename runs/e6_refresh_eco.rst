E6: the ECO refresh on a fresh build, keep gate and route attempts
==================================================================

Run E6 carries the ECO ``refresh`` into the eco variant's final databases of a build made in this
run from an empty build folder (commit 22e87af for the frozen flow, whose scripts the ECO's changes
do not touch): ``make synth REV=a NUM_CORES=14``, then for each level ``make grt``, ``make route``
and ``make eco`` on 7 threads, side by side, and ``make refresh-synth`` on 2. It is a development
run, level by level, not one ``make signoff``. Base flow from 19:30 to 21:58 (A) and 21:36 (B).

Changes against run E5 (commit d86cd9b):

- Keep gate. Each staging bank's keep gate, ``(A1 | A2) & reset_n`` (``staging_buffer/_18884_`` and
  ``_19908_``, OA21x2), which clears the bank as a reset does, is taken out and a three-input gate
  ``eco_refresh_keep0`` and ``1`` (OA211x2 of the same flavour) takes its inputs and output, with
  the bank's ``discard_staged`` QN on the third input. Run E5 had an AND2 ahead of the gate's reset
  input, on the reset's path into ``banks[0].bank_gate/icg/ENA`` (-9.0 ps). The two gates join the
  request filter's two under the ``[frozen]`` table's ``except``, with the reason.
- Route attempts. The first attempt routes every touched net in windows, as before; a later one
  routes only the nets of the markers left and the touched nets within 0.3 um of a marker, every
  other net keeping the wires of the attempt that last routed it (``flow/refresh_route.py``, on the
  windows, cut-down and checks of ``flow/eco_route.py``). An attempt whose markers take more nets
  than it routed, or a window attempt whose markers take more than 100 nets, routes every touched
  net again.
- Check of the whole block. Once an attempt is clean, the router's checker (``drt::check_drc``,
  ``flow/route_check.py``) reads the whole block with the wires back; a marker on a touched net is
  routed again, up to four checks. A bare check reports false markers along the edges of its
  tiles: on revision A's block it gave 862 to 880 markers, at multiples of 3.99 um (seven
  global-routing cells of 0.57 um) in x or y, where sign-off found none. Markers within 0.06 um of
  such an edge are set aside in ``REPORT.edges``.
- The ECO-wire check compares each touched net with the attempt that last routed it
  (``--routed-list``).

Tool lines: ``make refresh-stage REV=a NUM_CORES=7``, ``make refresh-stage REV=b NUM_CORES=7``,
``signoff run signoff/pombal_btb_reva_refresh.toml -j 4 --record``.

Revision A
----------

ECO stage from 21:58 to 22:50 on 7 threads (52 minutes), five route attempts and four checks of the
whole block. It ran an earlier form of the scripts of commit d86cd9b: a later attempt took the
markers' nets only, without their touched neighbours and without the 100-net rule, and the
tile-edge filter came in before its fourth check.



.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - router's markers after 10 iterations
     - markers on touched nets in the check of the whole block, tile edges set aside
   * - 1
     - 832
     - 21
     - (not checked)
   * - 2
     - 41 (markers of attempt 1)
     - 0
     - 31 (of 880 in all)
   * - 3
     - 12
     - 0
     - 13 (of 862)
   * - 4
     - 8
     - 0
     - 13 (of 862)
   * - 5
     - 8 (windows 10 um wider)
     - 0
     - 0 (of 862, all 862 on tile edges)

The check of the whole block took about 3 minutes each. The 13 markers of checks 2 and 3 were
taken as markers on touched nets then, since the tile-edge filter came in before check 4; each of
them lies on a tile edge, and the checks after attempts 4 and 5 ran with the filter.

The flow scripts were copied into the build's checkout while the stage ran, after the script had
written ``6_1_fill.odb`` and ``.sdc``: the OpenROAD session then read the longer new script from its old
offset and stopped (``invalid command name "e_again"``) with the databases written. The recipe's
remaining steps were run by hand on them: the ECO-wire check
(``58059 untouched nets compared, 854 routed nets compared, 0 differences``),
``do-6_report do-gds`` and ``make refresh-equiv-netlist REV=a``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, run E6)
     - revision A, before the ECO
     - revision A, after the ECO
   * - cells added (edits, buffers, delay cells)
     -
     - 494 (400, 90, 4)
   * - cells removed, moved
     -
     - 4, 0
   * - nets routed again (sign-off's nets_rerouted)
     -
     - 856
   * - setup, func, SS
     - +17.0 ps (run F9)
     - +10.1 ps, the reset into ``banks[0].bank_gate/icg/ENA``
   * - hold, SS / TT / FF
     - +21.6 / +18.6 / +10.2 ps (run F9)
     - +18.3 / +16.7 / +8.6 ps
   * - clock slew at the register pins, TT
     - 36.1 ps (run F9)
     - 45.1 ps, ``match_registered[0]``
   * - port-register skew, core_clk, SS / TT / FF
     - 34.0 / 36.4 / 38.2 ps (run F9)
     - 35.4 / 37.8 / 39.5 ps
   * - signal slew, worst at SS
     - 288.3 ps (run F9)
     - 297.3 ps, ``eco_refresh_bank0_quarter_11/B``
   * - static drop, VDD / VSS
     - 1.53% / 2.30% (run F9)
     - 1.55% / 2.30%

``signoff run signoff/pombal_btb_reva_refresh.toml -j 4 --record`` with run E5's two rows of
revision A still pending: SIGNOFF FAIL, 26 checks passed; ``slack`` and ``routing`` failed only
because nothing failed under their pending rows. With the rows taken out of signoff/pending the
same command gave ``SIGNOFF PASS pombal_btb_reva_refresh: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record`` (``e6_signoff_reva.txt``; lock was not applicable because the
build's checkout had no locked limits beside it), frozen 9 of 9 and goals 7 of 7 among them. It is a
development run's verdict, not the release run's.

Own checks on revision A's ECO'd database (``make scan-shift``, ``make reset-sim``, ``make
clock-report``, ``make check-eco-wires-removed``, REV=a):

- scan shift: SCAN SHIFT PASS, 9,021 scan flip-flops on the eight chains (40 of them new);
- reset simulation: RESET SIM PASS on the ECO'd netlist, the frozen RTL and the patched RTL;
- clock report: core_clk insertion 421.4 to 593.9 ps (mean 489.3), port registers skew 64.9 ps,
  worst register clock slew at SS 53.1 ps at ``match_registered[0]``;
- ``check-eco-wires-removed``: the first form of its new case, one net left out of the last
  attempt's list only, passed, since attempts 4 and 5 had routed that net the same way; the case
  now leaves the net out of every attempt's list and fails as it must
  (``staging_buffer/_00326_: in the net list but routed by no attempt``), and the three bad lists of
  removed nets fail as before.

``scripts/check_floorplan.py`` and ``scripts/check_boundary.py`` on revision A's ECO'd database,
with revision B's eco variant database before its ECO beside it: every check of revision A passes
(outline, SLVT share 16.20%, macros and keep-out, supplies, pins, the M7 reservation with none of
the routed shapes in a reserved track, 9,021 scan flip-flops with SE on scan_en, 8 chains), and
``REVB BOUNDARY PASS``; ``revb netlist equals reva`` fails (40 registers differ), as it must with
B taken before its ECO. ``make views REV=a`` and ``make views-tests REV=a`` passed on the ECO'd
database (709 s and 147 s). The chip-level trial on those views passed: ``make integration-trial REV=a`` (1,441 signal nets
connected, route 0 violations, 2,028 s), ``make trial-timing REV=a`` (36 port-group rows, 72
figures, none more than 3 ps from flat timing; flat hold between the block's registers +8.6 ps at
FF in both modes) and ``make trial-tests REV=a`` (748 s).

The route's bad-route finding (``flow/refresh_route.py``) was seen to fail on a bad input: three
nets of the kit flow's own ``gcd`` example routed with a window margin of 0.3 um gave
``bad route net124``, a M2 shape outside the windows.

Picture of revision A after run E6, the 494 cells that the ECO added highlighted:
``runs/images/e6_reva_refresh.png``.

Revision B
----------

The first ECO stage of revision B (from 21:56) routed 868 nets in attempt 1 and left 70 markers
after 10 iterations (2,547 at iteration 0). Attempt 2 routed only the 80 nets of those markers,
among fixed wires, and ended with 151 violations on 86 nets; attempt 3 was at 407 violations in its
seventh iteration when the stage was stopped. A second stage with the touched neighbours of each
marker routed 199 nets in attempt 2 and was at 459 violations after iteration 4 when it was
stopped. The rule that routes every touched net again after an attempt whose markers take more than
100 nets came from these two stages.

The third stage (from 23:19, the rule in place) gave:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - router's markers after 10 iterations
     - nets of the markers (held until then)
   * - 1
     - 868
     - 70
     - 199 with their touched neighbours (38), more than 100: every touched net again
   * - 2
     - 906
     - 42
     - 920 in all (14)
   * - 3
     - 920
     - 2
     - 18 with their touched neighbours (2)
   * - 4
     - 18
     - more than its nets
     - 99, more than it routed: every touched net again
   * - 5
     - 936
     - not finished when the run ended (2,573 at iteration 0)
     -

In revision B the attempts that routed only the nets of markers, among fixed wires, made things
worse three times (80, 199 and 18 nets), while each attempt over every touched net left fewer
violations (70, 42, 2). Revision B has no ECO'd database from run E6 and no sign-off after run E2;
its rows in signoff/pending keep run E2's figures.
