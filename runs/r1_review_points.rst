R1: trial timing checks on release 1.1's views
==============================================

Run R1 reruns parts of the timing at the trial top on the views, trial tops
and final databases of run F10 (release 1.1), each tool run in a folder of
its own outside the build. Every ``sta`` session runs on one thread, four at
a time.

Driver delay at the transition points
-------------------------------------

The transition points of the model characterization set each port's edge
with ``set_input_transition`` on ports without a driving cell. Each session
checks ``clk`` and ``res_entry[9]`` at every point: the port's four
transitions must equal the one set, and the port's line in a path from
``res_entry[9]`` must carry no delay. A driving cell left on a port fails the
transition check first, which stopped the session, so the delay check had
never been seen to fail. The session now reports every fault of a point
before it stops, and ``tests/trial_timing/run.sh`` (``make views-tests``)
tries a drive resistance whose edge equals the point's transition exactly. A
drive resistance gives an edge of its load times the resistance and adds the
same delay, so a session at 1 kohm gives each edge's load, and the resistance
for each edge and side is the point's transition over that load. The
transition check then passes, and the delay check alone fails.

The bad inputs of ``tests/trial_timing/run.sh a`` on run F10's views of
revision A (``build/views/reva`` and ``work_reva/reference``), from the
session logs:

.. code-block:: text

   driving cell kept on clk:
   FAIL trial timing: point 30ps: slew_max_rise of clk is 28.446741 ps, 30 ps set
   FAIL trial timing: point 30ps: slew_max_fall of clk is 23.967436 ps, 30 ps set
   FAIL trial timing: point 30ps: slew_min_rise of clk is 28.446741 ps, 30 ps set
   FAIL trial timing: point 30ps: slew_min_fall of clk is 23.967436 ps, 30 ps set
   FAIL trial timing: point 30ps: clk has a driver delay of 13.198 ps
   drive on clk at the point's transition:
   FAIL trial timing: point 30ps: clk has a driver delay of 31.500 ps
   drive on res_entry[9] at the point's transition:
   point 30ps: clk transition 30 ps, no driver delay
   FAIL trial timing: point 30ps: res_entry[9] has a driver delay of 19.000 ps
   no path from res_entry[9]:
   FAIL trial timing: point 30ps: no line of clk in the path from res_entry[9]

The delay of 31.5 ps is the drive's 30 ps with the late derate of 1.05. On
the good inputs, the twelve flat, raw and model sessions of the reference run
of ``make views`` each report the eight port edges of their points without a
driver delay (``good inputs: every port edge of the 12 sessions without a
driver delay``). The whole script ends ``PASS: the check failed on each bad
input`` on both revisions, in 69 s (A) and 62 s (B).

Port registers
--------------

The clock report and the arrival step of the trial timing take the port
registers from one procedure, ``scripts/port_registers.tcl``, where each had
its own copy of the same 15 lines. The clock report of each revision's final
database with its SPEF at SS, and the whole trial timing of each routed top
(arrival, flat, model and compare), were run before and after the change.
The clock reports are equal line for line, and every slack and arrival file
of the trial timing is equal byte for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, before and after
     - Revision B, before and after
   * - ``core_clk`` port registers, clock report, SS
     - 626, mean 483.8 ps, largest offset 37.9 ps
     - 624, mean 470.5 ps, largest offset 18.3 ps
   * - ``apb_clk`` port registers, clock report, SS
     - 81, mean 104.8 ps, largest offset 5.0 ps
     - 81, mean 103.1 ps, largest offset 1.6 ps
   * - ``core_clk`` port registers and their mean, arrival step, func SS
     - 626, 452.1 ps
     - 624, 439.3 ps
   * - ``core_clk`` port registers and their mean, arrival step, shift SS
     - 1,600, 445.9 ps
     - 1,601, 440.4 ps
   * - models against flat timing
     - PASS, 72 figures, worst +2.9 ps
     - PASS, 72 figures, worst +2.5 ps

Commands
--------

.. code-block:: text

   TMPDIR=WORK/tmp tests/trial_timing/run.sh a F10/build/views/reva F10/build/views/work_reva/reference
   TMPDIR=WORK/tmp tests/trial_timing/run.sh b F10/build/views/revb F10/build/views/work_revb/reference
   ODB_FILE=F10/build/flow/revX/results/asap7/pombal_btb_revX/eco/6_final.odb \
     SPEF_FILE=F10/build/flow/revX/results/asap7/pombal_btb_revX/eco/6_final.spef \
     openroad -threads 1 -no_splash -exit scripts/clock_report.tcl
   TRIAL_JOBS=4 scripts/trial_timing.sh X F10/build/views/revX F10/build/trial/revX WORK/trial_timing_revX

``F10`` is the build of run F10, ``WORK`` the run's own folder and ``X`` the revision, a or b.
``tests/trial_timing/run.sh`` takes its scratch folder from ``TMPDIR``.
