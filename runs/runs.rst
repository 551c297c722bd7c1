Runs
====

Each run that decided something has a record in this folder. Timing is the
functional mode at the slow corner (SS, 5% derate) with placement parasitics
and ideal clocks; no run has reached the clock tree yet, so hold, overflow and
DRC are not measured. Area is the synthesized standard-cell area; the die is
given in the record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells (um2)
     - record
   * - P1
     - revision A
     - placement
     - -115.5
     - -18.7
     - not run
     - not run
     - not run
     - 7,456.5
     - p1_first_placement.rst
   * - P2
     - revision A
     - placement
     - -83.9
     - -8.6
     - not run
     - not run
     - not run
     - 8,018.6
     - p2_candidate_select.rst
   * - P2
     - revision B
     - placement
     - -85.1
     - -7.2
     - not run
     - not run
     - not run
     - 8,018.6
     - p2_candidate_select.rst
   * - P3
     - revision A
     - placement
     - -29.6
     - -0.52
     - not run
     - not run
     - not run
     - 7,389.9
     - p3_depth_52.rst
   * - P3
     - revision B
     - placement
     - 17.8
     - 0.0
     - not run
     - not run
     - not run
     - 7,389.9
     - p3_depth_52.rst
   * - P4
     - revision A
     - placement
     - -40.1
     - -1.94
     - not run
     - not run
     - not run
     - 7,357.8
     - p4_occupied_bits.rst (not kept)
   * - P5
     - revision A
     - placement
     - -8.9
     - -0.02
     - not run
     - not run
     - not run
     - 7,418.1
     - p5_registered_clears.rst

Pictures of a run are made with ``make place-images`` and ``make run-images
RUN=NAME`` and kept in ``images/``.
