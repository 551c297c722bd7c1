F4: second full pass and sign-off of both levels
=================================================

Run F4 took commit 55b8452 through ``make finish`` for both revisions, side by
side on 7 threads each, from a clean worktree. The Vt-swap ECO of commit
2c12826 (``make eco``) then ran on both routed databases, and the whole
``signoff run`` of each level read the ECO's result, with the sign-off
configuration of the commit that adds this record and ``--record``. The RTL
is unchanged since commit dba6c2d, which keeps the channel registers apart.

Changes since F3, each made for a finding of F3:

* M8 and M9 straps of 2 um, the widest that the rules allow, on a 6 um and
  6.144 um pitch, and M6 pairs every 5.4 um over the SRAMs. The M7 strap pair
  every 12.288 um had already been committed after F3.
* Assumed bump sites in two rows of alternating rails, so that both rails have
  bumps over the SRAM rows along the south edge.
* After the clock tree, every leaf buffer is moved to the centre of its
  registers, and every SRAM clock pin gets a buffer of its own beside the pin.
* Sizeable scan flip-flops, 20% slew and capacitance margins, supply
  connections after the tree, and the channel registers kept apart in the RTL,
  all committed after F3.
* The timing models are written from the final SDC without driving cells.

Static drop probes on the F3 layout
-----------------------------------

The grid was chosen with probes on run F3's revision A database: its supply
wires were removed, the grid was built again with ``pdngen``, and
``signoff run --only ir`` (which also runs ``power``) read the result. Cells
and their power were those of F3.

.. list-table:: Static drop, F3 revision A database, grid built again
   :header-rows: 1

   * - grid and feed points
     - VDD
     - VSS
   * - F3 grid with the M7 pair every 12.288 um, F3 bump sites
     - 14.7%
     - 15.7%
   * - M8 and M9 2 um straps (M8 only 0.7 um apart, under the rule), F3 bump sites
     - 2.9%
     - 4.3%
   * - M8 and M9 2 um straps, bump rows of alternating rails
     - 2.0%
     - 2.9%
   * - the same with SRAM M6 pairs every 5.4 um (the grid of F4)
     - 1.5%
     - 2.3%
   * - the same with M7 pairs every 6.144 um instead
     - 1.5%
     - 2.3%

The SRAM M6 pairs were taken rather than twice the M7 straps, since they cost
M6 tracks over the SRAMs only, where M7 straps would cost tracks everywhere.

A repair on the routed database that was withdrawn
--------------------------------------------------

A first ECO stage repaired run F3's revision A database with
``repair_design`` and ``repair_timing`` at extracted parasitics (setup -84.2 ps
to -9.4 ps estimated, 327 hold buffers, the 241 slew misses mended, 769 cells
new or resized) and then routed the 1,649 touched nets again. The detailed
router rerouted every net, reached 1.2 million violations at 30% of its first
pass and 27 GB, and was stopped. The stage was withdrawn, and the Vt-swap ECO,
which changes no wire, took its place.

Flow
----

Revision B's detailed route was held stopped for 46 minutes of its first
optimization pass, while the two routers together used 47 of the machine's
48 GB, and was resumed when revision A's memory fell.

.. list-table:: Flow logs
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS after placement, ideal clocks (ps)
     - +9.0
     - +30.6
   * - utilization after placement, SLVT share of logic cells
     - 0.504, 17.6%
     - 0.546, 17.6%
   * - leaf buffers moved to their registers after the tree
     - 49
     - 42
   * - nearest register leaf to an SRAM clock pin
     - 2.0 to 34.5 um
     - 3.7 to 15.2 um
   * - hold buffers after the tree, at global route
     - 4,909, 801
     - 4,645, 985
   * - global route overflow
     - 0
     - 0
   * - setup WNS after repair at global route, 5 ps margin (ps)
     - -4.5
     - +5.4
   * - detailed route, elapsed, violations
     - 2 h 53 min, 0
     - 2 h 7 min with 46 min stopped, 0
   * - routed database, flow's STA with the final SPEF at each corner: setup SS, hold FF (ps)
     - -64.7, -39.1
     - -83.4, -13.0
   * - Vt-swap ECO: cells to a slower flavour, to a faster one
     - 105, 145
     - 210, 171
   * - after the ECO, the same STA: setup SS, hold FF (ps)
     - -30.6, -29.7
     - -46.6, -1.3
   * - SLVT cells after the ECO
     - 9,396 of 58,722
     - 9,426 of 58,345

Setup fell by 70 to 90 ps between the estimate at global route and the
extracted layout on both levels. On revision B's worst path, from
``tag_compare/hit_fields[198]`` to ``staging_buffer/bank_empty[0]``, the launch
clock behind the tag compare's clock gate arrives at 502 ps and the capture
clock at 393 ps. 118 ps of the launch clock is the wire from
``clkbuf_2_2_0_tag_compare/compare_clock`` to the leaf buffer that was moved to
its registers, and the 175 ps slew of the ``hit_fields`` flop's output, which
drives 20 loads through an ``INVx4``, adds to it.

.. image:: images/f4_reva_route.png
   :alt: Revision A after routing, run F4, M8 and M9 hidden

Sign-off
--------

Revision A ends ``SIGNOFF OPEN`` with 23 checks passed. Revision B ran three
times on the same database. The first run still listed the ``ir`` row of the
pending list, which its own result cleared, and ended ``SIGNOFF FAIL``. The
second, without ``--record``, failed ``record`` against run F3's figures in
``signoff.csv``. The third, with ``--record``, ended ``SIGNOFF OPEN`` with 23
checks passed, and its figures equal the first run's apart from a simulation time. The open checks are ``slack``, ``clocks``,
``electrical`` and ``rtl`` on both levels, and each stands in
``signoff/pending`` with its figures. The tool's own lines are in
``f4_signoff_reva.txt`` and ``f4_signoff_revb.txt``, and the figures in
``signoff.csv``. The worktree of the run had no locked limits beside it, so
``lock`` was not applicable there; CI runs it on every landing.

.. list-table:: ``signoff run``, whole, both levels
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - revision A
     - revision B
   * - slack, setup
     - func SS -30.6 ps, 2 endpoints, TNS -0.038 ns, from
       ``tag_compare/hit_fields[74]`` to ``staging_buffer/bank_empty[0]``; TT
       +115 ps; FF +173 ps
     - func SS -46.6 ps, 12 endpoints, TNS -0.164 ns, from
       ``tag_compare/hit_fields[198]`` to ``staging_buffer/bank_empty[0]``;
       TT +164 ps; FF +224 ps
   * - slack, hold
     - TT -19.0 ps and FF -29.7 ps, 1 endpoint, the scan path from
       ``read_data[54]`` of ``channels[2].ways[1]`` to ``read_data[59]`` of
       ``channels[2].ways[3]``; the same in shift
     - FF -1.3 ps, 2 endpoints, from ``read_data[52]`` of
       ``channels[0].ways[1]`` to ``tag_compare/hit_fields[73]``; SS +10.9 ps,
       TT +8.1 ps
   * - clocks
     - slew at TT 312 ps on ``read_done`` of ``channels[2].ways[2]``, 75 of
       8,990 pins over 60 ps; port-register skew passes at every corner
     - slew at TT 151 ps on ``read_data[17]`` of ``channels[1].ways[3]``, 106
       of 8,991 pins over; port-register skew passes, 49.9 ps at SS
   * - electrical
     - slew over 320 ps on 13 pins at SS, worst 412 ps at ``place8571/A``
     - slew over 320 ps on 57 pins at SS, worst 778 ps at the 37 loads of
       ``tag_compare/net10158``
   * - rtl
     - 378 of 8,981 registers' next states differ, 49 undecided; outputs,
       SRAM inputs, clocks and resets proved equal
     - the same
   * - ir
     - VSS 2.31% (16.2 mV), VDD 1.47%, both at SRAMs of channel 0
     - VSS 2.31%, VDD 1.47%
   * - grid, macros, lvs
     - pass, 0 of 59,057 nets open
     - pass
   * - drc, routing
     - 0 violations on the windows that the deck ran on
     - 0
   * - power, TT, bench run ``workload``
     - 71.5 mW, of which SRAMs 61.7 mW (estimate)
     - 71.4 mW
   * - mutants, coverage
     - 29 of 30 and 16 of 20 killed; 100% lines, 99.6% branches
     - the same bench

The clock slew and the setup misses have one cause in common. The tree's sink
clusters cross the SRAMs: the worst register leaf of revision A has three
flops 70 um apart in three channels, and revision B's worst read-clock leaf
has six flops 44 um apart on both sides of an SRAM. No place for the leaf
buffer is near all of them, and moving it to their centre, as the flow now
does, lengthens the wire above it instead. At placement parasitics, with the
clock wires estimated on M5, the worst register clock slew was 54 ps (A) and
69 ps (B) at SS after the tree; extracted, it is 325 ps and 157 ps at SS
(``make clock-report``).

Own checks
----------

.. list-table:: Own checks on the ECO's final databases and netlists
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - scan shift, 8 chains
     - pass, 202 s
     - pass, 189 s
   * - four-state reset, netlist and RTL
     - pass
     - pass
   * - ``make check-layout``
     - 25 passed, 0 failed over both levels; SLVT 16.0% (A) and 16.2% (B);
       utilization after the tree 0.557 (A) and 0.600 (B), not judged at
       that stage
     -
   * - ``make clock-report``, SS, extracted
     - insertion 431 to 609 ps, port registers within 56.3 ps of their mean,
       SRAM skew 33.9 ps
     - insertion 382 to 557 ps, port registers within 59.5 ps of their mean,
       SRAM skew 60.7 ps

The clock report's port-register offset is measured at SS from the late
arrival, and sign-off's from its own mean at each corner, so the two differ;
sign-off's passes on both levels.

Hand-off views
--------------

``make views`` wrote ``pombal_btb.lef``, ``pombal_btb_slow.lib`` and
``pombal_btb_fast.lib`` for both levels from the ECO's final databases, each
corner in a session of its own, from the final SDC without driving cells.

Not checked
-----------

``make signoff`` did not run as one command; its steps ran by hand from the
worktree. The DRC deck ran on a fifth of the die's windows, as sign-off draws
them. The views were not read back into a top-level timing run.
