D1: where two builds of one flow part
====================================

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
project's scripts, so it is named as the step where a rebuild parts. The one
unordered walk that the project's own flow scripts held, a Python set in
``flow/eco_route.py``, now goes in name order. Two builds therefore give the
same layout through global route, apart from cell numbers, and a routed
layout that differs in detail, by a few picoseconds and a few cells in the
sign-off figures.
