Own checks and their seen failures
==================================

The project writes only checks that ``signoff`` does not make. Each one was
run once on a bad input and failed, as recorded here.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.py`` (``make check-floorplan``)
     - a copy of revision B's database with ``req_valid`` moved 0.48 um east
     - ``FAIL revb pins equal reva: req_valid differ``, exit 1
   * - ``scripts/check_floorplan.py`` (``make check-layout``)
     - a copy of revision A placed in run F2 with an M7 wire of ``req_valid``
       on a reserved track; a second copy with only a VIA67 there; a third
       with a wire on a free track whose router patch reaches into a stripe
     - ``FAIL reva M7 routed wires: req_valid M7 wire at 9.344 to 9.376 um``,
       ``... M7 via at 9.216 to 9.248 um`` and ``... M7 patch at 9.152 to
       9.248 um``, each exit 1; the same wire on the free track just outside
       a stripe passes
   * - ``scripts/check_floorplan.py``
     - the F2 copy with 5,026 cells swapped to SLVT
     - ``FAIL reva SLVT share: 13854 SLVT of 50277 cells (27.56%, at most
       25%)``, exit 1
   * - ``scripts/check_floorplan.py``
     - the F2 copy with 2,000 extra ``BUFx16f`` cells
     - ``FAIL reva utilization: 0.540 ...``, exit 1
   * - ``scripts/check_floorplan.py``
     - ``req_valid`` moved to x = 193 um in both revisions
     - ``FAIL revb pins equal reva: req_valid outside revision B``, exit 1
   * - ``scripts/check_floorplan.py``
     - revision A placed in run F1, from the floorplan before the lower SRAM
       row moved onto the M4 track grid
     - ``FAIL reva macros: ... at 1.080 1.080 um MY, on no planned slot``,
       exit 1
   * - ``scripts/clock_report.tcl`` (``make clock-report``)
     - copies of revision A's clock-tree database of run F2 with the SRAM
       clock pins opened, with one flop clocked through an inverter, and with
       ``clknet_0_clk`` left out of the SPEF
     - ``FAIL clock report: 12 register or macro clock pins reached by no
       clock``, ``... inverters in the clock network: 1`` and ``... the clock
       net of clkbuf_0_clk/Y has no parasitics``, each exit 1; with
       ``CLOCK_CORNER=XX`` on run F5's routed revision A, ``FAIL clock
       report: CLOCK_CORNER XX is none of WC, TC and BC``, exit 1
   * - ``scripts/check_floorplan.py``
     - a missing database
     - ``FAIL inputs``, exit 1
   * - ``scripts/check_floorplan.py``
     - revision A placed in run P3, whose placement repair buffers had no
       supply connections (a real fault, since fixed in the flow)
     - ``FAIL reva supplies: place10345/VDD; place10345/VSS; ...``, exit 1
   * - ``scripts/check_boundary.py`` (``make check-layout``,
       ``make check-boundary``)
     - copies of revision B's floorplan database (flow scripts of commit
       1027411) against revision A's routed database of run F5, one fault each, written by
       ``tests/boundary/negative.py`` (``make check-boundary-negative``):
       ``req_valid`` moved 1 DBU east
     - ``FAIL revb boundary pins: req_valid north M5 68833 126264 68857
       126360, revision A north M5 68832 126264 68856 126360``, exit 1
   * - ``scripts/check_boundary.py``
     - ``res_valid`` on M6; ``apb_psel`` without its pin;
       ``inst1_entry[79]`` moved to revision B's east edge
     - ``FAIL revb boundary pins: res_valid west M6 0 86448 96 86472,
       revision A west M4 0 86448 96 86472``; ``... apb_psel on no edge, no
       pin shape, revision A south ...``; ``... inst1_entry[79] east M4
       191388 63216 191484 63240, revision A north ...``, each exit 1
   * - ``scripts/check_boundary.py``
     - 0.5 um into the strip, each alone: a signal wire, a via, a router
       patch at the end of a wire that stays inside, a VDD special wire, a
       VSS special via, a VDD pin on M9, a tap cell, an M6 routing
       obstruction and an M3 metal fill shape
     - ``FAIL revb boundary strip: wire boundary_probe at 189.924 63.216
       191.948 63.240 um``, ``... patch boundary_probe at 190.886 ...``,
       ``... cell PHY_EDGE_ROW_1_2_Left_0 at 191.936 ...`` and so on, each
       exit 1
   * - ``scripts/check_boundary.py``
     - a tap cell moved past the north edge; the die widened by 1 DBU; the
       die 1 DBU lower; its origin moved 1 DBU west
     - ``FAIL revb boundary outline: cell PHY_EDGE_ROW_1_2_Left_0 at 18.846
       126.251 18.954 126.539 um``; ``FAIL revb boundary die: width 191.485
       um, planned 191.484 um``; ``... die: height 126.359 um, revision A
       126.360 um`` with the north pins off their edge in the pins and
       outline results; ``... die: origin -1 0, revision A 0 0; width
       191.485 um ...`` with the west pins off their edge, each exit 1
   * - ``scripts/check_boundary.py``
     - a database without its block, a missing database, and one cut to
       half its length
     - ``FAIL revb boundary: RuntimeError: ... holds no block``; ``FAIL revb
       boundary inputs: revision B database ... not found``; OpenDB aborts
       on the cut file (signal 6) and no result line is printed, each a
       non-zero exit
   * - case check of ``scripts/ci.sh`` (``cases_current``)
     - a copy of ``tests/cases`` with the last digit of one word of
       ``basic.stim.hex`` changed
     - ``diff`` lists the changed line and exits 1
   * - netlist check of ``scripts/ci.sh`` (``placed_netlist_a``)
     - revision A's database from global placement, without the repair's
       buffers, in place of the repaired one
     - ``cmp`` reports ``3_3_place_gp.v 3_place.v differ: byte 594927, line
       19486`` and exits 1
   * - ``model/test_model.py`` (``make model``)
     - a copy of the model whose way hash folds ``pc[37:34]`` instead of
       ``pc[38:34]``
     - four tests fail: the hash test with 8 instead of 4, and the replays of
       the basic, filters and random cases

   * - ``scripts/scan_shift.sh`` (``make scan-shift``)
     - a netlist of revision A's placed database in which one flop's ``SI``
       is moved to another chain (``scripts/gate_faults.py scan-in-moved``)
     - ``FAIL trace: chain 3 branches after ...``, then ``FAIL scan shift:
       the chains could not be traced``, exit 1
   * - ``scripts/scan_shift.sh``
     - the same netlist with ``SE`` of flop 600 of chain 3 tied low
       (``gate_faults.py scan-enable-low``)
     - ``ERROR chain 3 cycle 1236: scan_out is x after the chain has
       flushed``, then ``SCAN SHIFT FAIL: 1 of 8 chains``, exit 1
   * - ``scripts/scan_shift.sh``
     - a chain header with chain 7's shift length one short
     - ``ERROR chain 7 cycle 87: scan_out 0, expected 1``, exit 1
   * - ``scripts/scan_shift.sh``
     - revision A placed in run F1, whose chain 2 interleaved falling-edge
       and rising-edge flops (a real fault, since fixed in the flow by a
       lock-up latch)
     - ``FAIL chain 2: 57 falling-edge flops follow a rising-edge flop``,
       then ``FAIL scan shift``, exit 1
   * - ``scripts/reset_sim.sh`` (``make reset-sim``)
     - a netlist in which the flop behind ``inst0_valid`` holds its own
       value (``gate_faults.py output-hold``)
     - ``ERROR 63.248 ns: inst0_valid is x after reset release``, then
       ``RESET SIM FAIL: 1 checks``, exit 1
   * - ``scripts/reset_sim.sh --rtl``
     - an RTL copy whose ``apb_bridge`` reset branch leaves out
       ``apb_pslverr <= 1'b0`` (``gate_faults.py rtl-reset``)
     - ``ERROR 73.300 ns: apb_pslverr is x after reset release``, exit 1
   * - ``flow/views.tcl`` (``make views``), its guard on the corners
     - both corners in one session (``CORNERS="slow fast"``) on revision B's
       final database of run F4
     - ``[ERROR FLW-0061] views are written one corner at a time, not for
       slow fast``, exit 1; the guard of ``flow/views_sdc.tcl`` against an
       SDC without driving cells (FLW-0062) has not been seen to fail
   * - ``scripts/abstract_lef.py`` (``make views``, ``make views-tests``)
     - revision A's abstract of run F5 before the M7 cut; the cut abstract
       against revision B's stripes
     - ``FAIL: 33 M7 obstructions overlap the 33 reserved stripes``, exit 1;
       ``abstract_lef: the database has 33 M7 blockages, the plan 31
       stripes, not at the same places``, exit 1
   * - ``scripts/check_models.py`` (``make check-models``,
       ``make views-tests``)
     - on run F5, revision A: the FF model of each mode against the block at
       SS, the SS model against the block at FF, and the ``func`` SS model
       against the ``shift`` block
     - ``FAIL: 19 group figures, 44 over 3 ps or unmatched`` for ``func``,
       42 for ``shift`` and 18 for the mode swap, each exit 1; the delivered
       models fail too, on the clock-to-output of
       ``vic_ready`` and ``res_ready`` (integration notes, model check)
   * - ``scripts/check_gds.py`` (``make views``, ``make views-tests``)
     - a GDS written by the test with an empty ``fakeram_256x64``; the
       same with one shape in it, against the 12 SRAMs of the database
     - ``fakeram_256x64 is an empty cell, a stub without the macro's
       layout``, exit 1; ``fakeram_256x64 placed 1 times in pombal_btb, 12
       in the database``, exit 1; the GDS of run F5, revision A fails as
       the first, since the kit has no SRAM layout, and passes with that
       layout waived (``--no-layout fakeram_256x64``, as ``make views``
       calls it), while the wrong count still fails with the waiver

   * - ``scripts/mutant_proofs.sh`` (``make mutant-proofs``), survivors 4
       and 96
     - the negative variant: region steering takes a result that no read of
       the scheduler stands behind
     - ``FAIL`` on ``no_context_no_quarter`` at step 1, counted as the
       expected failure
   * - ``scripts/mutant_proofs.sh``, survivor 97
     - the negative variant: ``array_way`` required equal in every state
     - ``FAIL`` on ``way_differs_only_waiting`` at step 4
   * - ``scripts/mutant_proofs.sh``, survivor 102 (103 on the frozen RTL)
     - the negative variant: the tag compare looks up and reads the array at
       free times, not at the scheduler's
     - ``FAIL`` on ``same_fields``, ``same_hit`` and ``same_parity_count``
       at step 9; an earlier run of the same task failed on
       ``same_array_data``, since the solver picks the trace
   * - ``scripts/mutant_proofs.sh``, survivor 108
     - the negative variant: bank 1's contents required equal from reset
     - ``FAIL`` on ``same_bank_once_loaded`` at step 1; the staging proof
       has since been removed, as described below
   * - ``scripts/mutant_proofs.sh``, survivors 90 and 93
     - the negative variant: every entry's address required equal from
       reset, the unloaded entries too
     - ``FAIL`` on ``same_address_once_valid`` at step 1; with two copies of
       the original in place of the mutants an earlier form of the same
       variant passed its base case in steps 0 and 1 and was stopped in
       step 2
   * - ``filter.sby``, task ``outputs``
     - a copy of the check in which entry 22 of mutant 90 may differ from
       the original even while valid
     - the induction step failed on ``same_lookup_hit`` in 8 s, and the task
       ended ``UNKNOWN``, which the script counts as a failure
   * - ``scripts/mutant_proofs.sh``
     - in copies of the checkout: the ``read_done`` line of ``sram_way``
       with its operands swapped; survivor 96 written as ``1'b1 ||``, which
       does change ``target_request``; the steering negative variant made
       equal to its proof; ``sby`` off the path
     - ``FAIL mutant proofs: the mutants could not be written``; ``FAIL
       mutant 4, 96 proof: steering ended FAIL``, with the negative variant
       also counted as failed, since it failed on another property; ``FAIL
       mutant 4, 96 negative: steering ended PASS``; ``FAIL mutant proofs:
       sby is not installed``; each exit 1

The testbench itself is judged by the sign-off mutant check, which
``make function`` runs and CI repeats on every landing.

Revision B boundary check
-------------------------

``scripts/check_boundary.py`` holds revision B's database to revision A's.
Every signal port on the north, west or south edge of either revision must be
on the same edge of the other, with the same layers and rectangles to the
database unit, and no port of B may lie on its east edge. B's die must have
A's origin and height and the width that ``flow/floorplan.py`` derives from
A's width (95%, the core rounded down to the site grid). No placed cell,
signal wire, via, router patch, special wire or via, pin (supply pins too),
routing obstruction, placement blockage, row or metal fill shape of B may
reach into the strip between B's and A's east edges, or past any other edge
of B's die. The last line of a passing run can be quoted as it stands::

    REVB BOUNDARY PASS: 4 passed, 0 failed, 191.484 um wide, 94.99% of revision A, 519 north, west and south pins at revision A's rectangles, nothing in the 10.098 um strip or outside the die

That line is from revision B's floorplan database, built from the flow
scripts of commit 1027411, against revision A's routed database of run F5
(13 s). ``make
check-boundary-negative`` writes each bad input above from the given revision
B database, runs the check on it, and requires exactly the named results to
fail, while an unchanged copy must pass. On those two databases it ended
``BOUNDARY NEGATIVE PASS: 21 of 21 inputs gave exactly the expected results``
in 3 min 21 s. ``make check-layout`` on the same pair runs both checks and
ends with exit 2 when either fails. ``scripts/check_floorplan.py`` passed on
the copy with a signal wire in the strip, since it looks for signal wires
only on M7, and its ``revb outline`` result allows two sites of
width where this check allows none.

The check has not run on a routed revision B, since run F5 did not route it.
With run F5's routed revision A given as both databases, it read A's
132,603 cells, 1,495,718 wire, via and patch shapes and 57,683 special wire
and via shapes in under a minute and found none outside A's die. Only its die result
failed there, as it must. It does not cover these cases:

* An instance is judged by its placement box, widened in x and in y by the
  largest overhang of its master's pins and obstructions in that direction
  (9 nm in y for the standard cells' rails), not by each transformed shape. Unplaced instances
  have no shape. They are counted, not judged, so at the floorplan stage
  the standard cells are not judged.
* The supply ports are not held to revision A's places, since revision B's
  grid is built anew. They must only stay out of the strip.
* Pins are compared by layer and rectangle, not by direction, placement
  status or net.
* The database is read, not the GDS, the abstract LEF or the DEF.
* A via without a definition or without boxes, or a shape without a layer,
  stops the check with a failure, but OpenDB would not write such a via, so
  that path has not been seen to fail.
* A file cut short aborts OpenDB, which ends the check with a non-zero exit
  and no result line.

Proofs of the mutant survivors
------------------------------

The sign-off mutant check of run F4 catches 29 of 30 mutants drawn over all
modules and 16 of 20 in control logic. A repeat of ``signoff run --only
mutants`` on the same RTL reports the same five survivors.
``make mutant-proofs`` proves of each that it leaves the outputs of its
modules unchanged wherever they are read. ``tests/formal/write_mutants.py`` writes each survivor from the RTL of
the checkout as the sign-off report words it, and stops when one of its
replacements no longer matches exactly once, so that a change to the RTL
cannot leave a proof on a stale mutant. Each proof runs original and mutant
side by side in SymbiYosys from one reset, with every other input free, and
each has a negative variant that must fail on a named property. A proof that
ends undecided, in error or in its time-out, and a missing tool, fail the
script.

The current-read flags' change draws another set of mutants. On its RTL,
``signoff run --only mutants`` catches 29 of 30 mutants over all modules and
14 of 20 in control logic, with one more proved equivalent by the command,
which is exactly the limit of 70%. Its survivors are 4, 96, 97, 103 and 108,
as before, and two new ones in the installed-tag filter, 90 and 93.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - survivor
     - change, as the sign-off reports it
     - what the proof shows
   * - 4
     - ``demand_grant`` inverted in the logic of ``context_valid``
       (``region_steering``)
     - Region steering and both mutants run in the loop with the array
       scheduler. No quarter is eligible while the context is not valid, so
       ``context_valid`` never decides ``target_request``. Every output of
       both mutants equals the original's in every cycle (``steering.sby``,
       k-induction).
   * - 96
     - ``context_valid`` stuck at 1 (``region_steering``)
     - The same proof.
   * - 97
     - the case match of ``ACCESS`` inverted in the logic of ``array_way``
       (``control_registers``)
     - Every register and output other than ``array_way`` is equal.
       ``array_way`` takes a write of ``ARRAY_INDEX`` one cycle late and
       differs only in ``WAIT_REQUEST_LOW``, while ``array_request`` is high
       only in ``WAIT_ARRAY`` (``registers.sby``, k-induction).
   * - 102 (103 on the frozen RTL)
     - ``write_enable`` stuck at 0 in the logic of ``read_done`` of way 4
       (``sram_way``, channel 1, position 0)
     - A write into way 4 also loads its read register. The array
       scheduler, way array and tag compare run with the mutated way in
       place of way 4, and the SRAMs are cut out, so their outputs are free
       values that both sides share. The tag compare reads way 4 only after
       a read has loaded it in both. ``hit``, ``target_quarters`` and the
       parity count are equal in every cycle, the hit fields after every
       lookup and the array word after every array read (``array.sby``,
       property-directed reachability).
   * - 108 (frozen RTL only; the proof has been removed)
     - ``reset_n`` stuck at 1 in the enable of bank 1's clock gate
       (``staging_buffer``)
     - Bank 1 is not loaded in reset. Until its first write it holds nothing
       valid, offers no candidate and no duplicate, and counts no discard,
       and from that write on its contents are equal. Every other output and
       register is equal, ``discard_quarter`` whenever ``discard_clear`` is
       set (``staging.sby``, k-induction).
   * - 90, 93
     - ``!reset_n`` stuck at 0 in the enable of entry 22's clock gate (90),
       and ``reset_n`` stuck at 1 there in entry 0's (93)
       (``install_filter``)
     - Entry 22, or entry 0, is not loaded in reset. An entry is read only
       through ``held``, while its valid bit is set, and that bit is set only
       by a write, which loads the entry on both sides. With the original
       and both mutants side by side at the depth of 52, the fill pointer
       and every valid and victim-pending bit are equal in every cycle, and
       so is every address but the unloaded entry's, which is equal
       whenever that entry is valid (``filter.sby``, 13 tasks of four
       entries, k-induction at depth 2). From that relation both outputs
       are equal (task ``outputs``, k-induction at depth 1).

Each proof ends at the outputs of its modules, and the last step to the ports
is taken by reading the RTL, not by a proof. For 97, the array scheduler
reads ``array_way`` only with ``array_request`` and, three cycles later, only
for the array read that it granted. For 102, the staging buffer takes the hit
fields only with ``staging_valid``, which the proof ties to a lookup in the
cycle before, or on a discard, which clears the bank's valid bits at the same
edge, so that those fields are not read before the next write replaces them;
the control registers take the array word only at the end of an array read.
For 108, on the frozen RTL, the install picker uses bank 1's region only for a
candidate of bank 1, and the request filter uses ``discard_quarter`` only
with ``discard_clear``. For 90 and 93 the filter's only outputs are
``lookup_hit`` and ``probe_hit``, so nothing further is read. Its entries
are on the scan chains of the netlist, where an entry left unloaded by a
capture cycle in reset would show at ``scan_out``; the RTL ties ``scan_out``
low and the sign-off holds ``scan_en`` at 0, so neither the mutant check nor
the proof reaches that case. Every proof holds ``scan_en`` at 0, as the sign-off
holds the clock gates' test pin, models the kit's clock gate by its function
(``tests/formal/icg_cell.sv``, a latch and an AND gate) and starts the
registers without a reset equal on both sides, as in one chip. The filter
proof also starts the fill pointers equal on every side, since the pointer
selects the lane that each entry loads in the first reset cycle. The proof of
102 takes the two sides' SRAM outputs as equal in every cycle, which follows
from their equal pins and contents but is not itself proved.

The first form of the filter proof, one task over all 52 entries that
required the address equal only while valid and compared the outputs a few
solver steps after the state (yices in incremental mode, depth 4), was not
seen to end. Run beside the routing on one thread each, its induction step
was undecided after 26 minutes, and ABC's PDR on the same check had proved 2
of its 10 assertions after 11 minutes. A run of ``scripts/mutant_proofs.sh
filter`` then ended the proof at its 3,600 s time-out and failed. Trials of
the same form were undecided after 10 minutes at 52 entries and 3 minutes at
24, and passed in 29 s at 8 entries.

Three changes made it close. The relation is stronger: every entry that both
sides load in reset must be equal in every cycle, not only while valid, so it
follows from the previous clock phase alone and the induction needs only two
solver steps (depth 2). Yices runs without incremental mode (``smtbmc yices
-- --noincr``), which took the induction step of a trial at 8 entries (mutant
90 moved to entry 6) from 70 s to 8 s. And the relation is proved four
entries at a time, since an entry's next state depends only on its own state,
the fill pointer and the inputs: over all 52 entries in one task the
induction step was still undecided at its 1,800 s time-out, and over entries
0 to 12 at 900 s, while groups of four and of eight entries ended in 4 s and
13 s. The ``outputs`` task then assumes the relation for all 52 entries in
every cycle and proves both outputs equal in the same cycle. The relation
that it assumes is the one that the 13 entries tasks assert, written once in
``filter_check.sv``, and a copy that let entry 22 differ while valid failed
it, as listed above. The split into tasks rests on that argument and is not
itself checked by a tool.

These runs were made on the frozen RTL, on two threads, each filter task
with a time-out of 1,800 s. A run of ``scripts/mutant_proofs.sh filter``
passed every task in 390 s: 7 to 11 s for each entries task, 264 s for
``outputs`` and 7 s for the negative variant, which failed on
``same_address_once_valid`` at step 1. The proof covers the depth of 52 that
``pombal_btb`` sets, with ``scan_en`` low. It does not cover another depth,
fill pointers that power up different on the three sides, or the scan
capture in reset described above. Since no output of the filter changes with
``scan_en`` low, no functional bench test can catch these two mutants.

One run of ``make mutant-proofs`` on two threads, on the RTL of run F4, took
545 s, too long for CI, so it runs outside it. A second run, niced on a
machine busy with detailed routing, ended the staging proof at its time-out
of 900 s, and so failed; the time-out is now 3,600 s. A third run, on the RTL
of the current-read flags' change and beside the same routing, passed the
other proofs in 689 s (staging 408 s). A fourth run, on the frozen RTL with
the filter proof in its present form, passed every task in 922 s, the
filter's 14 tasks in 382 s, and its tasks took the times below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - proof
     - proof (s)
     - negative (s)
     - negative variant's failure
   * - ``steering.sby``
     - 3
     - 1
     - ``no_context_no_quarter``, step 1
   * - ``registers.sby``
     - 56
     - 31
     - ``way_differs_only_waiting``, step 4
   * - ``array.sby``
     - 74
     - 27
     - ``same_fields`` and ``same_hit``, step 9
   * - ``staging.sby``
     - 328
     - 11
     - ``same_bank_once_loaded``, step 1
   * - ``filter.sby``
     - 382 (entries tasks 6 to 10 each, ``outputs`` 285)
     - 8
     - ``same_address_once_valid``, step 1

The merge of the ECO refresh into ``rtl/`` and the corrected request-filter
entry tracking changed the RTL after these runs. On the RTL of commit
e1b14fd, ``signoff run --only lock,design,bench,coverage,mutants`` on
revision A catches 29 of 30 mutants over all modules and 17 of 20 in control
logic (85%), with one more of all modules and three more of control logic
proved equivalent by the command. Its survivors are 4, 96, 97 and 102, where
102 is the mutation that earlier runs numbered 103, in the same words.
Mutants 90 and 93 are drawn again, in the same words but at line 130 of
``install_filter.sv`` (131 before), and the command proves them equivalent.
No clock-gate mutant of the staging buffer is drawn, and number 108 is now a
mutant of ``control_registers`` that the bench catches.

The staging proof has been removed. Since the refresh, the enable of each
bank's clock gate also takes ``discard_staged``, so the replacement of
mutant 108 no longer matches, and since the enable is now also registered as
``bank_clocked``, which ``writeback_staged`` reads, a mutation of its reset
term would need a new relation. The filter proof stays, since 90 and 93
survive in some runs and their replacements match the current
``install_filter`` unchanged. The checks follow the ports that the change
added or removed: ``array_scheduler``'s ``writeback_victim`` and
``writeback_staged`` and ``control_registers``' ``count_refresh`` are free
inputs, and ``install_filter`` no longer has ``probe_victim``, since every
granted write-back probe now clears its match. The registers check compares
every counter, so it now also compares the new refresh counter. No property
changed.

A run of ``make mutant-proofs`` on the RTL of commit e1b14fd, niced on two
threads beside a layout run, passed every task in 349 s, the filter's 14
tasks in 228 s (entries tasks 4 to 6 s each, ``outputs`` 159 s).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - proof
     - proof (s)
     - negative (s)
     - negative variant's failure
   * - ``steering.sby``
     - 1
     - 1
     - ``no_context_no_quarter``, step 1
   * - ``registers.sby``
     - 42
     - 20
     - ``way_differs_only_waiting``, step 4
   * - ``array.sby``
     - 39
     - 15
     - ``same_fields``, ``same_hit`` and ``same_quarters``, step 9
   * - ``filter.sby``
     - 228
     - 3
     - ``same_address_once_valid``, step 1
