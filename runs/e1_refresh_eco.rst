E1 and E2: the ECO refresh on release 1.1's databases
=====================================================

Runs E1 and E2 carry the ECO ``refresh`` (``eco/refresh.patch``, ``eco/refresh_edits.tcl``,
``flow/refresh_eco.tcl``) into the eco variant's final databases of run F10 (release 1.1, commit
15ec8d1), both revisions, each level's ECO stage on 7 threads beside the other's. The patched copy
was synthesized once with the frozen settings (``make refresh-synth``, 2 min 1 s). These are
development runs on an existing build, not the release run of release 1.2, which is one
``make signoff`` of one commit from an empty build folder and has not been run.

The patch and the bench
-----------------------

The patched bench, run with ``tb/run_bench.sh`` in the patched copy, passed all ten runs in 1.9 s
(Verilator build aside) with the registered discard of run E2's RTL; the ``refresh`` run took
0.28 s. On the frozen RTL the ``refresh`` run fails::

    BENCH FAIL: 145 failed checks and 0 port checker violations, first: APB read of 038 completed with pslverr

and its first miss of behaviour is the stale-copy case::

    ERROR cycle 725 (777.200 ns): stale copy, resolved branch -1 edges after the request, next request: installs differ from the expected 1, 1 missing and 0 unexpected

The other nine runs fail on the frozen RTL as well, since they read 0x038 and follow release 1.2's
rules. ``signoff run signoff/pombal_btb_reva_refresh.toml --only lock,design,bench -j 2`` on the
patched copy: design 14 of 14 and bench 14 of 14 items passed (53 s), figures
``bench_first_install_cycles=7 bench_region_install_cycles=24``.

Run E1
------

Run E1 went through four attempts of revision A's ECO; each found a fault of the ECO scripts, which
the next attempt fixes:

#. The scheduler's loads of ``writeback_valid`` were moved with the new gate's own input among
   them, so the held-off valid fed itself: a loop. The four-state reset simulation of the ECO'd
   netlist caught it (``vic_ready is x after reset release``); the load move now skips new cells.
#. The new registers' names kept their brackets unescaped, unlike the database's own names, so the
   SPEF named them as bus bits and ``make clock-report`` found a clock leaf without parasitics; the
   names are escaped now, and the new output nets carry plain names.
#. The whole ``signoff run`` of the third attempt (392 cells added, 2 removed, 618 nets routed
   again, 26 min for the ECO stage on 7 threads, 0 differences in the ECO-wire check) failed:

   - ``lvs``: 64 shorts, each between a net that the ECO routed again and one that it held, at a
     pin on M2 of a new cell: the kit's XNOR2x1 has its pins on M2, and the scan flip-flop SDFHx1
     its D, SE and SI, so a new cell placed under another net's M2 wire shorts to it, which the
     window route, holding that wire fixed, cannot see;
   - ``slack``: setup at SS in func -322 ps, from the head register through the quarter compare
     and the discard into the staging bank's clock-gate enable, 402 endpoints;
   - ``electrical``: slew up to 671 ps at SS on the read select of 0x038, one gate driving 32
     loads, and 46.8 fF at FF on it;
   - ``equiv``: 10 of 9,022 registers' next states undecided (``tag_compare.hit[0]``, ``[1]``,
     ``[5]``, ``parity_error[0]``, ``[1]``, ``[5]``, ``target_quarters[0]`` to ``[3]``); a run
     with ``patience = 4`` left the same 10. The patched synthesis maps the unchanged
     ``tag_compare`` differently from the frozen one (another mix of 2,800 cells), so these
     registers' cones in the ECO'd netlist, which keeps the frozen mapping, and in the patched
     synthesis differ in structure;
   - passed: frozen (9 of 9, with the two excepted cells), structure, crossings, design, bench,
     coverage, macros, grid, parasitics, corners, rtl (29 of 28,145 points on random cycles).
#. The fourth attempt (run E2) has the fixes below.

Fixes carried into run E2: the compare uses XNOR2x2, whose pins are on M1; a net whose wire lies on
a new cell's pin above M1 is routed again (``eco/refresh_pin_conflicts.py``: 32 nets in revision A,
42 in B); the discard is registered (``discard_staged[0]`` and ``[1]`` in the patched RTL and in
the edits), so the clock gate's enable starts from a flip-flop; every net that a new cell drives to
more than eight loads gets a buffer a group of eight, and every old register output with two or
more new loads a buffer for them (49 buffers); a clock leaf takes at most six new registers (run
E1's third attempt had put 23 on one leaf, and the clock slew at the new registers read 53.7 ps at
TT against 36.1 ps before, within the 60 ps limit).

Run E2
------

Run E2 ran the fixed scripts of commit dda15fc on both revisions side by side, 7 threads each.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cells added (edits, buffers, delay cells)
     - 442 (392, 49, 1)
     - 450 (392, 49, 9)
   * - cells removed, resized, moved
     - 2, 0, 0
     - 2, 0, 0
   * - nets routed again (sign-off's nets_rerouted), of them under new pins
     - 724 (722 in the ECO's list), 32
     - 737 (735), 42
   * - ECO stage and final report with GDS
     - 31.8 min and 2.7 min
     - 34.8 min and 2.6 min
   * - ECO-wire check
     - 58,140 untouched nets unchanged, 722 routed nets as routed
     - 58,431, 735
   * - setup, func, SS, before and after
     - +17.0 ps, -195.4 ps (276 endpoints)
     - +21.8 ps, -216.1 ps (319 endpoints)
   * - hold at SS, TT and FF after (before)
     - +19.0, +16.2, +9.0 ps (+21.6, +18.6, +10.2)
     - +15.3, +18.0, +5.4 ps (+15.0, +18.6, +10.0)
   * - clock slew, TT
     - 51.7 ps (36.1)
     - 40.3 ps (39.5)
   * - static drop, worst rail
     - 2.30%
     - 2.31%

``signoff run signoff/pombal_btb_revX_refresh.toml -j 4 --record``: SIGNOFF FAIL on both levels,
22 checks passed in A and 23 in B, frozen (9 of 9) and goals (7 of 7) among them, with bench,
gatesim (20 of 20), coverage, mutants, rtl, structure, crossings, placement, grid, power, ir,
parasitics, corners and clocks. Failed:

- ``slack``: setup at SS in func -195.4 ps (A) and -216.1 ps (B), from the staging banks'
  ``stored_region_quarter`` registers, each of which the quarter compare loads with one far
  XNOR, into the filters' existing paths (A: to ``install_filter/victim_pending[2]``, B: to
  ``request_filter/entry_mask[61]``). The discard path of run E1 is gone from the worst paths.
- ``lvs``: 15 (A) and 25 (B) shorts, ``routing``: 9 and 37 markers, ``drc`` (A): one M2.S.6,
  all at the new scan flip-flops' M2 pins (SDFHx1 D, SE, SI), inside the flip-flops: the
  pin-conflict reroute finds held wires over the pins before the route, not the new wires that
  the window route then brings to them.
- ``electrical``: slew at SS over 320 ps, A one pin (323 ps, a compare input), B 62 pins (445 ps
  on the new flip-flops' SE).
- ``equiv``: the same 10 undecided registers as in run E1.

Own checks on both ECO'd levels passed: the scan shift through all eight chains, the four-state
reset simulation of the netlist (and of the patched RTL, run once in run E1), the clock report,
the ECO-wire check's bad lists, the views and their bad inputs, the chip-level trial (A: 1,441
nets, 0 violations, 502 s), its bad copies and its timing against flat timing.
``make check-layout`` was not run on the ECO'd databases. Pictures, the cells that the ECO added
highlighted: ``runs/images/e2_reva_refresh.png``, ``runs/images/e2_revb_refresh.png``.
