E3 to E5: the ECO refresh with the registered wait
===================================================

Runs E3, E4 and E5 carry the ECO ``refresh`` into the eco variant's final databases of run F10
(release 1.1, commit 15ec8d1), as runs E1 and E2 did (``e1_refresh_eco.rst``), each level's ECO
stage on 7 threads beside the other's, and run ``signoff run
signoff/pombal_btb_revX_refresh.toml -j 4``. They are development runs on an existing build, not
the release run of release 1.2, which has not been run.

The change since run E2
-----------------------

Run E2 missed setup at SS by 195.4 ps (A) and 216.1 ps (B): the scheduler's grant waited for the
38-bit compare of each staging bank's ``pc[47:10]`` with the head's, launched from the banks'
gated clock, and the grant path of release 1.1 had only 17 ps to spare. The patch now registers
the wait (``rtl/staging_buffer.sv`` and ``rtl/writeback_queue.sv`` in ``eco/refresh.patch``):

- ``match_registered[bank]`` holds the compare of the last edge, cleared by a reset;
- ``bank_clocked[bank]`` holds the bank clock gate's enable of the last edge (a staging write, a
  discard or a reset), ``head_loaded`` the head clock gate's (``head_load || !reset_n``);
- a bank that holds entries counts as holding the head's quarter while
  ``match_registered || bank_clocked || head_loaded``, so the compare of the edge before covers
  every cycle in which neither the bank nor the head changed, and a resolved branch waits one
  cycle more after either changed. The discard still takes the compare of its own cycle.

The specification (Staging and picking) and the interface (Victims and resolved branches) say
so, and that the discard clears the bank at the end of the cycle after the compare (the discard
cycle), as the registered discard of run E2 already did.

The bench passes all ten runs on the patched RTL (1.7 s, Verilator build aside; ``refresh`` 0.25 s,
23,259 cycles). Each of the two new terms was removed in turn from the patched RTL:

- without ``bank_clocked``, runs ``writeback`` and ``refresh`` fail
  (``R13: the next request reads the set again: installs differ from the expected 1, 1 missing``);
- without ``head_loaded`` all ten runs passed, since in ``refresh_stale_copy_held`` the resolved
  port last carried a branch of the same quarter; the new directed case
  ``refresh_stale_copy_new_head`` (15 steps: the resolved branch alone or behind a victim taken at
  its edge or the edge before, ``l1_busy`` released from two edges before to two edges after its
  first cycle at the head) now fails that copy with
  ``stale copy held, resolved branch alone, l1_busy released 0 edges from its first cycle at the
  head: register 038 reads 00000002, expected 00000003``.

On the frozen RTL the ``refresh`` run fails::

    BENCH FAIL: 212 failed checks and 0 port checker violations, first: APB read of 038 completed with pslverr

with its first miss of behaviour the stale-copy case as before
(``stale copy, resolved branch -1 edges after the request, next request: installs differ from the
expected 1, 1 missing and 0 unexpected``).

The bench's own prediction drops discarded entries one cycle before the RTL does, at the edge after
the compare; ``refresh_stale_copy_new_head`` sets its prediction for a pick in the discard cycle
itself, and no other case releases ``l1_busy`` in that cycle.

Equivalence: ``files.synth`` of both ECO configurations is now ``1_2_yosys_equiv.v`` of the
level's refresh results (``make refresh-equiv-netlist``, ``scripts/refresh_synth_equiv.py``): the
patched synthesis with the 126 modules of unchanged RTL files taken as the frozen synthesis maps
them. Of those, ``install_picker``, ``region_steering`` and ``tag_compare`` are mapped otherwise
by the patched run; the others differ in source attributes only. The ECO leaves those modules'
cells as they stand. ``tests/eco/synth_equiv.sh`` (``make check-synth-equiv``, in CI) runs the
generator on a good case and three bad ones, each of which stops it.

Run E3
------

Scripts as in E2, plus: the registered wait; the pin-conflict reroute takes every shape of a new
cell above M1, pins and obstructions, grown by 0.06 um (``eco/refresh_pin_conflicts.py``: 111 nets
in A, 123 in B, against 32 and 42 in E2, which took pins only and missed the scan flip-flop's M2
obstructions); the new registers' scan enables take buffers of their own; an old register's output
with new loads takes a buffer for each module's loads; hold is checked on the new registers' own
inputs as well (A's ``bank_clocked`` and ``head_loaded`` read -20.3 ps before the two delay cells
that this added).

Revision A: 470 cells added, 2 removed, none moved or resized, 838 nets routed again, within every
goal. ``signoff run``: SIGNOFF FAIL, 22 checks passed (``e3_signoff_reva.txt``). ``equiv`` found
nothing to fail (the pending row had to go), nor did ``lvs`` (no short) or ``drc``. Left:

- ``slack``: -65.0 ps at SS in func, 13 of 19,043 endpoints, -0.212 ns in all:
  ``array_scheduler/staging_region_quarter[6]`` to ``staging_buffer/bank_empty[1]``, an old path
  whose start register took one far compare as a new load (its QN 145 ps at 15.2 fF); the reset
  into ``banks[0].bank_gate`` (-19.7 ps), whose enable net took ``bank_clocked[0]``; and the discard
  (-15.0 ps), whose AND tree of AND4x1 spread over the bank's 60 um row (181 and 241 ps on two
  cells at 19 fF);
- ``electrical``: slew over 320 ps on 5 pins at SS (328 ps);
- ``routing``: one corner-spacing marker on M4.

Revision B's ECO stage stopped in the route: after two rounds of held nets, 27 violations among
routed nets in the staging buffer remained, and the third attempt was the last.

Run E4
------

Fixes from E3: every old net that new cells load gave them a buffer beside its driver, every
compare's XNOR stood beside the register whose bit it compares, the compare's AND tree takes its
bits in the order of their registers along the row with AND4x2 above the first level and AND5x2 for
the discard, and a route attempt that leaves violations among routed nets alone is repeated with
windows 5 um wider, up to five attempts.

Revision A: 494 cells added, 2 removed, 859 nets routed again; SIGNOFF FAIL, 22 checks passed
(``e4_signoff_reva.txt``); ``equiv`` and ``lvs`` pass (their pending rows had to go). Left:
``slack`` -61.5 ps, 38 endpoints, -0.817 ns in all, now from the head's set bits
(``writeback_queue/head[46]`` to ``control_registers/increment[8][0]``), which one buffer beside
the head drove to the compares of the far banks; slew 372 ps at SS on two compare inputs of the
same nets; 9 routing markers and 2 M4.S.2 DRC markers.

Revision B's ECO stage stopped in the route after five attempts (56 violations in the staging
buffer, at 150, 20 to 40 um). The XNORs beside the banks' registers crowd the staging buffer's
rows.

Run E5
------

E5 keeps E4's AND tree, retry and per-net buffering, and goes back to E3's placement: each XNOR
at the mean of the cells it connects to, each module's loads of an old net on a buffer among them.
A single new load on an old net takes a buffer beside the driver only where it is a new
register's input, or where the driver's old paths have less than 100 ps of setup slack.

Revision A, from the ECO stage's start at 17:37 to its GDS at 18:25 on 7 threads (48 min, two route
attempts, the second with 23 held nets in violations added):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, run E5
   * - cells added (edits, buffers, delay cells)
     - 492 (400, 88, 4)
   * - cells removed, resized, moved
     - 2, 0, 0
   * - nets routed again (sign-off's nets_rerouted), of them under or beside new cells' shapes
     - 859, 111
   * - setup, func, SS, before and after
     - +17.0 ps, -9.0 ps (1 endpoint)
   * - hold at SS, TT and FF after (before)
     - +17.0, +16.1, +7.5 ps (+21.6, +18.6, +10.2)
   * - clock slew, TT; port-register skew
     - 38.9 ps; 39.2 ps
   * - static drop, worst rail
     - 2.30%

``signoff run signoff/pombal_btb_reva_refresh.toml -j 6 --record`` (``e5_signoff_reva.txt``):
SIGNOFF FAIL, 22 checks passed, frozen (9 of 9) and goals (7 of 7) among them. ``equiv``,
``lvs``, ``drc`` and ``electrical`` found nothing to fail: they failed only on their pending rows
of run E2, which signoff/pending no longer holds. Left open:

- ``slack``: -9.0 ps, one endpoint: the reset from ``core_reset_sync/second_stage`` through the
  bank's keep gate and the discard's AND2 into ``banks[0].bank_gate/icg/ENA``;
- ``routing``: 4 M3 end-of-line markers between ``install_filter/_01992_`` and the new AND
  ``eco_refresh_bank0_match_0_4``, which the window route did not report.

The flow's own timing inside the ECO stage printed a setup WNS of -1,634 ps after the hold round
(it reads the new nets without parasitics); that figure was not looked into, and sign-off's is the
one above.

Revision B's ECO stage of run E5 was in its fourth route attempt, after three rounds of held nets
in violations (36, 17 and 11 nets), when it was stopped; it has no result. Revision B's last
sign-off of the ECO is run E2's.

Picture of revision A after run E5, the cells that the ECO added highlighted:
``runs/images/e5_reva_refresh.png``.
