F6 gate balance: gated subtrees at the tree stage
==================================================

The clock tree stage was run again on run F6's placed databases of both
revisions, with the flow of this branch, on four threads, and each level was
taken through global route with its repair. No detailed route, extraction or
sign-off run was made.

Cause
-----

The tree builder puts the 102 clock gates on a tree of its own and balances
them against the register tree with delay buffers (``delaybuf_*``), on its own
estimate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "net12528" for macros has 102 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

That estimate is made before the flow moves the leaf buffers to their
registers and hangs the SRAM clock pins on the register tree. In F6's tree of
revision A, measured with placement parasitics at SS, the registers behind
each gate arrived from 65.1 ps before to 69.4 ps after the mean of all 8,664
rising-edge registers of ``clk``, 47 gates more than 30 ps off. A request
filter gate was clocked through five delay buffers at 447 ps, a staging-buffer
gate at 209 ps. At FF the spread was 34.5 ps before to 39.7 ps after.

Fix
---

Two changes at the tree stage:

* ``flow/cts_pre.tcl`` holds the tree builder's clusters of clock gates to
  20 um across (``set_cts_config -macro_clustering_max_diameter 20``), so
  that gates far apart no longer share a leaf.
* ``flow/cts_gates.tcl``, sourced from ``flow/cts_post.tcl`` once the leaf
  buffers and the SRAM clock buffers are placed, balances the gated subtrees
  on the measured arrivals. The ungated registers are lifted by a delay chain
  at the root of their tree (``clkbuf_regs_0_core_clk``) to within 10 ps of
  the latest gated subtree, and each other gate gets delay cells
  (``HB1xp67``, ``HB2xp67``, ``HB4xp67``) ahead of its clock pin. One trim then
  tries each gate still more than 5 ps off at ``ICGx1`` to ``ICGx5``, measures
  its registers, and keeps the drive and chain that leave it nearest the mean.
  A weaker drive is taken only while the gate's output slew at SS stays within
  80 ps or its present value. The script only adds cells ahead of pins and
  swaps gates, which leaves the other gates' arrivals nearly as measured, and
  it makes two passes, the chains and then one trim.

Revision A's tree stage reports:

.. code-block:: text

   [INFO FLW-0100] 102 gated subtrees from -47.7 to +35.5 ps of the ungated mean arrival (442.3 ps)
   [INFO FLW-0105] ungated registers lifted 25.5 ps at clkbuf_regs_0_core_clk, delay cells: HB1xp67
   [INFO FLW-0102] 48 gates given delay cells
   [INFO FLW-0106] delay cells as placed: HB4xp67 69.0 ps, HB2xp67 39.9 ps, HB1xp67 33.9 ps
   [INFO FLW-0104] 85 gates trimmed, 59 delay cells, gated subtrees from -14.0 to +24.5 ps of the ungated mean (474.1 ps), 2 beyond 20 ps

Candidates
----------

Each candidate was built on F6's placed database of revision A, with the tree
stage's hooks but without its timing repair. The spread is that of the
gated subtrees' mean arrivals against the mean of all rising-edge registers
of ``clk``, at SS with placement parasitics and the calibrated layer values.
Setup and hold are the worst slack (violating endpoints) after the hook reads
the constraints again.

.. list-table:: Candidates on F6's placed database of revision A
   :header-rows: 1

   * - candidate
     - gated subtrees (ps)
     - RMS (ps)
     - beyond 20 / 30 ps
     - setup (ps)
     - hold (ps)
     - delay cells
   * - F6's tree
     - -65.1 to +69.4
     - 34.2
     - 56 / 47
     - -84.7 (194)
     - -86.2 (576)
     - 0
   * - ``-macro_clustering_size 1``
     - the tree builder crashed (signal 11 in ``writeClockNetsToDb``)
     -
     -
     -
     -
     -
   * - ``-no_insertion_delay``
     - -33.3 to +102.0, the ungated registers 115 ps before the gated
     - 35.7
     - 45 / 33
     - -174.4 (415)
     - -178.4 (2,255)
     - 0
   * - clusters of 20 um
     - -47.9 to +35.2
     - 17.2
     - 23 / 9
     - -75.7 (156)
     - -80.1 (568)
     - 0
   * - 20 um, late gates hung on earlier nets of their own path
     - -24.5 to +33.8
     - 11.4
     - 6 / 1
     - -82.5 (185)
     - -78.3 (410)
     - not counted
   * - 20 um, whole leaves moved, two moved pins a net at most
     - -26.3 to +54.3
     - 24.4
     - 31 / 21
     - -87.4 (205)
     - -70.5 (609)
     - not counted
   * - F6's clusters, lift and delay cells, stronger gates only
     - -26.9 to +23.4
     - 10.7
     - 10 / 0
     - -91.1 (217)
     - -92.3 (531)
     - 118
   * - 20 um, lift and delay cells, no gate sizing
     - -21.1 to +20.8
     - 11.5
     - 4 / 0
     - -87.6 (205)
     - -84.2 (525)
     - 88
   * - 20 um, lift and delay cells, stronger gates only
     - -20.5 to +19.9
     - 10.8
     - 2 / 0
     - -87.4 (205)
     - -85.2 (450)
     - 86
   * - 20 um, lift and delay cells, ``ICGx1`` to ``ICGx5`` (taken)
     - -16.5 to +22.0
     - 8.5
     - 1 / 0
     - -82.3 (183)
     - -83.6 (441)
     - 59

Moving gates to earlier nets added their wires to those nets, which then came
later than estimated, and the moved gates ended up to 99 ps late before the
trim. The delay cells alone leave steps of 33 ps, which the drive of the gate
(a few ps to about 15 ps a step) fills. Without the 20 um clusters the lift
came to 59 ps and twice as many delay cells were needed. ``-balance_levels``
is obsolete in this version (F6 record). Building the same candidate twice,
and passing the cluster diameter as a flag or through ``set_cts_config``, gave
the same tree and the same figures; F6's tree built on four threads equalled
the one F6 built on seven.

Before and after
----------------

.. list-table:: Revision A, F6's placed database
   :header-rows: 1

   * - figure
     - F6
     - this run
   * - gated subtrees after the tree stage, SS (ps)
     - -65.1 to +69.4
     - -16.6 to +21.9
   * - the same at FF (ps)
     - -34.5 to +39.7
     - -10.7 to +11.3
   * - mean clock arrival on ``clk`` at SS (``FLW-0074``)
     - 472.1 ps
     - 476.6 ps
   * - clock delay cells, gate drives
     - 0, 102 ``ICGx2``
     - 59, 43 ``ICGx1``, 24 ``ICGx2``, 27 ``ICGx3``, 8 ``ICGx4``
   * - ``HB4xp67`` hold buffers in the tree stage's database
     - 4,496
     - 4,612
   * - worst slew at SS: register clock pins, gate outputs
     - 48.2 ps, 125.9 ps
     - 48.2 ps, 126.1 ps
   * - setup at global route, before and after repair (ps)
     - -316.4 (449) to -58.5 (322)
     - -106.1 (217) to +20.4 (0)
   * - hold at global route: endpoints, buffers, WNS after
     - 738, 344, +10.0 ps
     - 147, 246, +10.0 ps
   * - global route wire, overflow
     - 713,836 um, 0
     - 712,129 um, 0
   * - global-route stage time (timing repair)
     - 55 min on 7 threads (34 min)
     - 26 min 35 s on 4 threads (7 min 52 s)

Repair at global route now ends on the margin:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -106.113 |   -21438.7 |    -1709.4 |    217 | staging_buffer/bank_empty\[1\]$_SDFF_PN1_/D
    final |      11 |     235 |        4 |      0 |     6 |    +0.0% |   20.371 |   -19491.6 |        0.0 |      0 | writeback_queue/resolved_entry\[15\]$_DFF_P_/D

Revision B
----------

Revision B's tree stage and global route, on F6's placed database of B:

.. code-block:: text

   [INFO FLW-0100] 102 gated subtrees from -33.8 to +43.8 ps of the ungated mean arrival (462.0 ps)
   [INFO FLW-0105] ungated registers lifted 33.8 ps at clkbuf_regs_0_core_clk, delay cells: HB1xp67
   [INFO FLW-0104] 86 gates trimmed, 83 delay cells, gated subtrees from -11.5 to +27.8 ps of the ungated mean (494.0 ps), 1 beyond 20 ps

.. list-table:: Revision B, F6's placed database
   :header-rows: 1

   * - figure
     - F6
     - this run
   * - gated subtrees after the tree stage, SS (ps)
     - -29.8 to +43.3
     - -15.5 to +23.8
   * - the same at FF (ps)
     - -17.0 to +24.1
     - -7.5 to +14.6
   * - mean clock arrival on ``clk`` at SS (``FLW-0074``)
     - 420.4 ps
     - 497.9 ps
   * - clock delay cells, gate drives
     - 0, 102 ``ICGx2``
     - 83, 31 ``ICGx1``, 32 ``ICGx2``, 20 ``ICGx3``, 18 ``ICGx4``, 1 ``ICGx5``
   * - ``HB4xp67`` hold buffers in the tree stage's database
     - 4,712
     - 4,866
   * - worst slew at SS: register clock pins, gate outputs
     - 49.4 ps, 129.6 ps
     - 49.4 ps, 90.1 ps
   * - setup at global route, before and after repair (ps)
     - -78.4 (202) to +20.1 (0)
     - -31.0 (196) to +19.9 (1 under the 20 ps margin)
   * - hold at global route: endpoints, buffers, WNS after
     - 28, 30, +10.1 ps
     - 23, 26, +10.1 ps
   * - global route wire, overflow
     - 643,235 um, 0
     - 635,958 um, 0
   * - global-route stage time (timing repair)
     - 22 min on 7 threads (4 min 53 s)
     - 20 min 16 s on 4 threads (4 min 14 s)

B ends global route as F6 did, 0.2 ps lower. Its clock latency rose by 78 ps:
the 20 um gate clusters alone made its ungated registers arrive at 462.0 ps
against F6's 419.5 ps, and the lift added 34 ps. In A the latency rose by
4.5 ps. A longer tree takes more of the 5% derate on the paths between
subtrees, which only the extracted sign-off timing will show.

Not run or not checked
----------------------

No detailed route, extraction, ECO or sign-off run was made on these
databases, so the clock slew at TT, the port-register skew and the extracted
setup and hold are unknown. Slews were read at SS only. The delay cells and
resized gates have not been through a routed extraction, where a gated leaf
of F5 came out far later than its estimate. The F6 record and README give
1,667 hold buffers for A's tree stage and 4,268 for B's, from the resizer's
``RSZ-0032`` line, while F6's databases hold 4,496 and 4,712 ``HB4xp67``. In
this run B's line read 11 against 4,866 in its database, so the line counts
only part of a repair that takes several passes, and the tables above count
the databases. The trim's drive search reads arrivals only at SS, so the FF
balance follows from it and was measured, not aimed at.

Two of A's gated subtrees and one of B's stay more than 20 ps after the
ungated registers' mean (``FLW-0104``), since the trim can only shorten a
chain or strengthen a gate. The tree builder's ``-delay_buffer_derate``,
``-insertion_delay`` and other register clustering settings were not tried,
and gate sizing was tried only inside the trim, not as a candidate of its own.
The hook's determinism was checked on four threads only, by building the same
tree twice. The candidates were measured with scripts kept in the build
folder, not in the repository.
