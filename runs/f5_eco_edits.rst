F5 ECO: port budgets from the extraction, and edits ahead of the delay cells
============================================================================

Run F5's routed database of revision A went through the ECO twice more. The
first pass kept the ECO of commit 8a3daf1 and changed only the port budgets.
The second added edits for the checks that Vt swaps and delay cells cannot
mend: signal slew, clock slew, port-register skew and the timing models' port
buffers.

Port budgets from the extraction
--------------------------------

Sign-off picks the register nearest the mean clock arrival again from the
extracted layout, and counts the port budgets from it. The ECO of commit
8a3daf1 kept the tree stage's register, and its hold misses at sign-off all
started at input ports. ``flow/vt_swap.tcl`` now reads the flow's constraints
again after the SPEF. The ECO then sees the input ports' hold misses and mends
them:

.. code-block:: text

   [INFO FLW-0080] routed database: setup WNS -56.0 ps, hold WNS -57.6 ps
   [INFO FLW-0080] hold round 1, 366 cells to a slower flavour: setup WNS -56.0 ps, hold WNS -49.4 ps
   [INFO FLW-0080] setup round 16, 1 cells to a faster flavour: setup WNS 18.9 ps, hold WNS -49.4 ps
   [INFO FLW-0082] hold round 1, 171 delay cells: setup WNS 18.9 ps, hold WNS -9.1 ps
   [INFO FLW-0082] hold round 2, 1 delay cells: setup WNS 18.9 ps, hold WNS 10.0 ps
   eco_route: 343 nets routed, every pin joined, no violations

``signoff run --only slack,clocks`` on the result passed every setup and hold
item of both modes at every corner (42 of 43 items). The one failure is the
pending row of ``slack``, which no longer fails and must go.

.. list-table:: Slack of run F5's revision A after the ECO (sign-off, worst of both modes)
   :header-rows: 1

   * - corner
     - setup, ECO of 8a3daf1 (ps)
     - setup, budgets from the extraction (ps)
     - hold, ECO of 8a3daf1 (ps)
     - hold, budgets from the extraction (ps)
   * - SS
     - +1.5
     - +18.9
     - -8.9
     - +22.3
   * - TT
     - +168.6
     - +168.6
     - -4.5
     - +17.0
   * - FF
     - +226.1
     - +226.2
     - -7.4
     - +9.0

The ECO took 72 min on 5 threads. Its route of the 343 changed nets ran on one
thread: the ``-threads`` flag of the session does not reach the router in a
Python session, so ``flow/eco_route.py`` now calls ``set_thread_count``. The
``clocks`` item of that run was not read, and the run did not include
``electrical``, ``drc`` or the other checks.

Edits ahead of the delay cells
------------------------------

``flow/eco_edits.tcl`` runs in the ECO's second session, after the Vt swaps
and ahead of the delay cells, on the extracted parasitics:

* Port buffers more than 3 um from their pins are moved to them (the
  procedure of the placement hook, ``flow/port_buffers.tcl``).
* A signal net with a load over 290 ps of slew at SS gets a buffer
  (``BUFx6f``) halfway from its driver to the centre of its loads, moved off
  an SRAM to its nearer side.
* A register clock pin over 58 ps of slew at SS (TT's 60 ps limit read 162 ps
  where SS read 169 ps, a ratio of 1.04) goes to the nearest leaf of the same
  clock gate within 25 um whose registers arrive within 15 ps of its own
  leaf's median. Where there is none, its leaf is routed again.
* A chain whose last register lies more than 20 ps from its clock's mean
  arrival at SS ends instead on one of its own rising-edge registers within
  8 ps of the mean, nearest the port, which is no synchronizer's first stage.
  That register leaves its place in the chain, and the port path is moved to
  it.

A net that an edit changes keeps no parasitics until the next extraction. The
ECO's route session now also stops after 10 passes, and a violation against a
held net routes that net again with new guides, up to two times.

On run F5's revision A, from the same Vt swaps as above, on 4 threads:

.. code-block:: text

   [INFO FLW-0091] 65 port buffers moved to their pins
   [INFO FLW-0093] array_scheduler/net9849: 6 loads, slew 411 ps at SS, split by eco_split_8
   [WARNING FLW-0094] tag_compare/hit[10]$_SDFF_PN0_/CLK: clock slew 169 ps at SS, no leaf near, clknet_leaf_57_net10801_regs routed again
   [INFO FLW-0095] way_array/channels[2].ways[1].way/read_data[10]$_DFF_P_/CLK: clock slew 111 ps at SS, from clknet_3_4__leaf_... to clknet_3_7__leaf_...
   [INFO FLW-0098] scan_out[1]: ends on tag_compare/hit_fields\[151\]$_DFF_P_ at 417.2 ps instead of way_array/channels\[2\].ways\[3\].way/read_data\[53\]$_DFF_P_ at 549.9 ps (mean 412.4 ps)
   [INFO FLW-0099] 21 long nets split, 5 clock pins on a nearer leaf, 2 chains ending nearer the mean
   [INFO FLW-0082] hold round 2, 1 delay cells: setup WNS 18.9 ps, hold WNS 10.0 ps
   [WARNING FLW-0100] 8 held nets in routing violations are routed again: net8573 net9383 ...
   eco_route: 539 nets routed, every pin joined, no violations
   [INFO FLW-0085] 174 delay cells (HB4xp67_ASAP7_75t_R), 539 nets routed again
   58859 untouched nets compared, 539 routed nets compared, 0 differences

The first route of the 531 changed nets left 8 violations against held nets
after 10 passes. With those 8 nets added, the second route ended clean after
6 passes. The windows around the split nets and the moved port buffers took in
most of the die (7,871 of 61,000 cells removed), so each of the first two
passes took about 16 min on 4 threads, and ``hold_eco.tcl`` took 89 min in all.
A first start of this ECO was stopped when the machine ran short of memory
beside revision B's detailed route, and a trial of windows along each net's
guides instead of its whole extent (4,732 boxes, 16,412 cells removed) gave no
faster route passes and was not kept.

The whole ``signoff run`` of the result (without ``--record``) passed
``slack``, ``electrical`` and ``ir``, and in ``clocks`` the port-register skew,
which the two chain ends mended. It failed three checks:

* ``equiv`` and ``rtl``: 271 registers' next states differ (``staging_buffer``
  ``bank_match``, ``request_filter`` ``writeback_pending`` and others). The
  chain ends' edit had moved the input of a repair buffer that fed both the
  ``scan_out[6]`` port and functional loads (``wire10795`` in the
  installed-tag filter). The same database before the edits passed ``equiv``
  (44 s, ``--only equiv``). The edit now moves the port path only at a buffer
  whose output reaches the port alone (commit 6e9cc83).
* ``clocks``: clock slew at TT 187.0 ps on 3 pins (``tag_compare/hit[10]``,
  ``hit[1]``, ``channel_write_data[158]``), up from 162 ps. No leaf of the
  ungated tree within 25 um arrived within 15 ps of their leaf, so the leaf
  was routed again, and the router drew it no shorter.
* ``routing``: one M3 corner-spacing violation between ``net105`` and
  ``net9298`` at (61.479, 119.123) um, beside a moved port buffer at the north
  edge. The ECO's router, which sees the held wires as special wires,
  reported none. Why it missed the rule was not looked into.

The same ECO with the fix of commit 6e9cc83 then ran again from the same Vt
swaps, on 7 threads. Its edits were the same, apart from the port path of
``scan_out[6]``, which now moves at ``wire10794``, the buffer after the shared
``wire10795``; ``scan_out[1]``'s path moves at ``wire10783`` as before, whose
output reaches the port alone. ``hold_eco.tcl`` took
58 min: the first route of 531 nets again left 8 violations against held
nets after 10 passes, and the second, of 539 nets, ended clean after 6
passes. ``check-eco-wires`` found the 58,859 untouched nets unchanged.

The whole ``signoff run --record`` of that database (38 min on 4 jobs) ended:

.. code-block:: text

   SIGNOFF FAIL pombal_btb_reva (not signed off): 24 passed; failed: routing, slack, electrical; open: clocks
   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net105 and net9298 at 61.479 119.123 um
   fail pending/*: nothing fails under the pending row pombal_btb_rev*:slack: remove the row
   fail pending/*: nothing fails under the pending row pombal_btb_rev*:electrical: remove the row
   fail slew/func/TT: 187.04 ps (at most 60), tag_compare/hit[10]$_SDFF_PN0_/CLK; 3 of 8990 pins over
   port_skew/func/SS/core_clk 0.046196 ns (at most 0.0536), install_filter/entries[7].stored[10]$_DFF_P_/CLK at 0.4628, mean 0.4166; 0 of 634 port registers over

``slack`` and ``electrical`` fail only on their pending rows, which no longer
cover a failure and now go. ``equiv`` and ``rtl`` pass. The corner-spacing
violation and the clock slew of the three registers stay open, each with a
pending row of its own.

.. list-table:: Revision A of run F5, sign-off before and after the ECO with the edits
   :header-rows: 1

   * - figure
     - ECO of commit 8a3daf1
     - ECO of commit 6e9cc83
   * - setup WNS, SS, TT, FF (ps)
     - +1.5, +168.6, +226.1
     - +19.4, +167.1, +227.1
   * - hold WNS, SS, TT, FF (ps)
     - -8.9, -4.5, -7.4 (41 endpoints)
     - +23.4, +16.5, +5.9
   * - clock slew at TT (limit 60 ps)
     - 162 ps, 5 pins over
     - 187.0 ps, 3 pins over
   * - port-register skew at SS (limit 53.6 ps)
     - 104 ps
     - 46.2 ps
   * - signal slew at SS (limit 320 ps)
     - 411 ps, 28 pins over
     - passes
   * - routing rules, DRC, LVS
     - pass, 0, clean
     - 1 M3 corner-spacing violation, 0, clean
   * - timing models against the block
     - ``vic_*`` 13.9 ps early at SS
     - every group within 0.9 ps, both modes at SS and FF
   * - cells, cell area, power at TT
     - 58,623, 8,942.1 um2, 70.3 mW
     - 58,805, 8,961.6 um2, 70.3 mW
   * - static drop, VSS and VDD
     - 2.30%, 1.46%
     - 2.30%, 1.46%

On that database ``make views`` wrote every view and its checks passed (GDS
100.6 MB, abstract 84.6 KB, Liberty 382 to 389 KB, netlist 10.8 MB, SPEF
122.7 MB, pin table 34.7 KB), and ``make views-tests``, the scan shift through
all eight chains (202 s), the four-state reset simulation and the clock
report at SS, TT and FF passed. ``make check-layout`` on this database and
revision B's of run F6 passed: 25 floorplan and layout items and the four
boundary items.

.. image:: images/f5_reva_eco_route.png
