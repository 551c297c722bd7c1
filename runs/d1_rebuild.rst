D1: where two builds of one flow part, and run F10
==================================================

Run D1 builds both revisions again from a fresh clone of commit 115e34f, at
the thread counts of run F9 (synthesis on 14 threads, each level's floorplan
to global route on 7, side by side), and compares every stage with run F9's
build of commit 956d24d. Between the two commits no file of the RTL, the
constraints, the flow or the limits changed, so both are builds of one flow.
ORFS ends each stage's log with the SHA-1 of the database that it wrote.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - A, F9
     - A, D1
     - B, F9
     - B, D1
   * - 2_1_floorplan
     - ff9f153a
     - ff9f153a
     - 36be3507
     - 36be3507
   * - 3_3_place_gp
     - 846985ee
     - 846985ee
     - 09deee3b
     - 09deee3b
   * - 3_5_place_dp
     - 24af91e2
     - 24af91e2
     - ea957223
     - ea957223
   * - 4_1_cts
     - c647cc2e
     - 7c7abfc2
     - cee26e6b
     - b8376e76
   * - 5_1_grt
     - 590ae8f7
     - 105bf0b7
     - 499d094b
     - e03d2eb6

Synthesis gave the same netlist, apart from the source paths in its
attributes, which name the checkout's folder. Every stage through detailed
placement wrote the same database. The clock-tree stage is the first to
part. Its logs are the same line for line, apart from run times, and for
revision A the DEF written from both databases is the same byte for byte, so
the two trees have the same cells, masters, places and connections. What
differs is the numbering of the cells that the stage's timing repair adds: in
the global-routed databases of revision A, 28 hold and rebuffer cells, their
pins and some of the nets that the repair adds carry other numbers (a listing
of every instance, net and pin with its number differs there and nowhere
else), and the supply nets list their pins in another order. The
global routes are the same (``write_guides`` of both databases is the same
file), and the DEF differs only in that supply pin order.

Run D2 then ran the first pass of detailed route (``detailed_route
-droute_end_iter 1``, 7 threads) on the global-routed databases of revision A,
each also with its supply pins put in name order:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Violations at 30% of pass 0
     - After pass 0
   * - F9, as the flow wrote it (run F9's own route)
     - 3,379
     - 15,330
   * - F9, supply pins in name order
     - 3,379
     - not run to the end
   * - D1, as the flow wrote it
     - 3,269
     - 15,332
   * - D1, supply pins in name order
     - 3,269
     - not run to the end

The router repeats itself on one database, and the supply pin order makes no
difference to it, but it parts on the two databases, whose only difference
is the instance numbering. The numbering comes from OpenROAD's resizer, which
adds and removes cells while it tries its moves, and is not set by the
project's scripts, so it is named as the step where a rebuild can part. The
one unordered walk that the project's own flow scripts held, a Python set in
``flow/eco_route.py``, now goes in name order.

Run F10, the third build of the same flow (a clean clone of commit 22d7c7c,
``make signoff`` with ``NUM_CORES=14``, stopped after the ECO, see
``runs/f10_release.rst``), did not part from run F9. Its clock-tree databases
have run F9's digests in both revisions, revision B's every later stage too,
and revision A's global-routed database another digest, but its detailed
route took the same violations pass by pass (15,330 after pass 0, 0 after
pass 9) to the same 582,834 um of wire, and its routed DEF is run F9's byte
for byte. ``make compare-builds`` (``scripts/compare_builds.py``) found the
final netlist, DEF, parasitics and GDS of both revisions the same as run F9's,
leaving out the dates of writing in the SPEF and GDS:

.. code-block:: text

   same     6_final.v      04f3dc2caa19 04f3dc2caa19
   same     6_final.def    80becc70dced 80becc70dced
   same     6_final.spef   78ace31f3253 78ace31f3253
   same     6_final.gds    34d3ba0d9c96 34d3ba0d9c96
   PASS: the final netlist, DEF, parasitics and GDS are the same (.../full2/main/build/flow/reva against .../full3/main/build/flow/reva, stage databases for information)
   same     6_final.v      041e7f7efb5c 041e7f7efb5c
   same     6_final.def    58eefd17c7dd 58eefd17c7dd
   same     6_final.spef   7ba90fbc97a1 7ba90fbc97a1
   same     6_final.gds    9eace47f37dc 9eace47f37dc
   PASS: the final netlist, DEF, parasitics and GDS are the same (.../full2/main/build/flow/revb against .../full3/main/build/flow/revb, stage databases for information)

A rebuild at the release's thread counts therefore gives the release's
layouts when the timing repair of the clock-tree stage numbers its cells as
in the release, as runs F9 and F10 did, and a routed layout that differs in
detail when it does not, as run D1 did. ``tests/rebuild/negative.sh`` (``make
compare-builds-negative``) fails the comparison on a GDS with one coordinate
moved by a database unit, a GDS cut short, a SPEF with one capacitance doubled
and a missing netlist, and passes it on the build against itself.
