R1: trial timing checks on release 1.1's views
==============================================

Run R1 reruns parts of the timing at the trial top on the views, trial tops
and final databases of run F10 (release 1.1), each tool run in a folder of
its own outside the build. Each part was run before and after its change.
Every ``sta`` and ``openroad`` session runs on one thread, four at a time.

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

Hold behind held-open clock gates
---------------------------------

In shift, ``scan_en`` holds the SE pin of every clock gate at 1. The kit's
ICG has three clock arcs to ``GCLK``: one without a condition, which carries
both edges, and two falling arcs with the conditions ``ENA+(!ENA*SE)`` (open)
and ``!ENA*!SE`` (closed). OpenSTA disables the arc without a condition
whenever the condition of another arc holds, so a gate held open passes the
falling edge alone, and the registers behind it take part in no check. The
flat shift run of release 1.1 therefore timed hold between 2,156 of revision
A's 8,902 registers (2,154 of 8,900 in B), as the arrival step counts them.
The arcs of one gate in the flat shift run of revision A at FF
(``install_filter/entries[0].entry_gate/icg``):

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 17.83:19.30
     v -> v 17.59:19.22
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 17.72:19.30
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 17.59:19.22

The flat run now finds every gate pin that reads 1 and the port whose
buffers hold it there. For timing only, it moves that port's case analysis
to the port's other loads (``scan_en``: the SE pins of the 8,981 scan
flip-flops), which leaves the gates' SE pins unknown and every arc of the
gate enabled. The rising edge then takes the gate's only rising arc, and the
late falling edge the largest delay of the three arcs. In revision B that is
up to 0.19 ps over the open arc's at FF and 0.52 ps at SS (``ICGx1``, 39.40
against 38.88 ps), which only a falling-edge register behind a gate sees.
The run fails if a gate pin is still held at 1, or if any register or SRAM
clock pin of the block lacks a clock or the arrival of its active edge.
``make views-tests`` holds the first gate's ENA at 1 in the constraints, and
disables its clock arc in a second case, and the session fails on each:

.. code-block:: text

   a gate's enable held at 1: the session fails on '1 clock gate pins held at 1 by no port's buffers', as it must
   a gate's clock arc disabled: the session fails on 'register and SRAM clock pins in u_block without their active clock', as it must

With the case analysis left on the gates, as in release 1.1, the same check
fails in a copy of the script: ``6746 of 9001 register and SRAM clock pins in
u_block without their active clock edge``.

The trial timing of both routed tops, before and after, at FF and SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, before
     - Revision A, after
     - Revision B, before
     - Revision B, after
   * - clock pins on their active edge, flat shift
     - 2,255 of 9,001
     - 9,001 of 9,001
     - 2,255 of 9,001
     - 9,001 of 9,001
   * - hold between the block's registers, flat shift, FF
     - +16.2 ps
     - +10.2 ps
     - +16.8 ps
     - +10.0 ps
   * - the same, flat shift, SS
     - +40.2 ps
     - +21.6 ps
     - +46.2 ps
     - +15.0 ps
   * - the same, flat func, FF and SS
     - +10.2 and +21.6 ps
     - the same
     - +10.0 and +15.0 ps
     - the same
   * - models against flat timing, 72 figures
     - PASS, worst +2.9 ps
     - the same
     - PASS, worst +2.5 ps
     - the same

The clock pins are the 8,899 registers and 12 SRAMs of ``core_clk`` and the
90 registers of ``apb_clk``. The new shift figures equal the func ones and
sign-off's hold at both corners (+10.2 and +21.6 ps in A, +10.0 and +15.0 ps
in B), each on the func run's worst path. Every other slack file of the trial timing is equal byte for byte, every port group
in both modes included. The flat reference of the models on the stand-in top
(``scripts/trial_timing.sh`` with the transition points, as ``make views``
runs it) gives every one of its 24,708 pin figures in each revision as in run
F10, to the last digit, so the corrections that ``make views`` makes from it
are unchanged. The views were not written again.

The arrival step was left as it was. It measures the insertion delay that the
top's clocks allow for with the block's own constraints, as sign-off's
``mean_clock_arrival`` does, and in shift it averages over the registers
that OpenSTA clocks with the gates held open. Moving its case analysis too
would move every shift figure of both the model and the flat runs, and the
shift models, which write_timing_model writes under the same case analysis,
would then need to be written again. Neither was tried.

Commands
--------

.. code-block:: text

   TMPDIR=WORK/tmp tests/trial_timing/run.sh a F10/build/views/reva F10/build/views/work_reva/reference
   TMPDIR=WORK/tmp tests/trial_timing/run.sh b F10/build/views/revb F10/build/views/work_revb/reference
   ODB_FILE=F10/build/flow/revX/results/asap7/pombal_btb_revX/eco/6_final.odb \
     SPEF_FILE=F10/build/flow/revX/results/asap7/pombal_btb_revX/eco/6_final.spef \
     openroad -threads 1 -no_splash -exit scripts/clock_report.tcl
   TRIAL_JOBS=4 scripts/trial_timing.sh X F10/build/views/revX F10/build/trial/revX WORK/trial_timing_revX
   PIN_FIGURES=1 CLOCK_TRANSITIONS="30 90" DATA_TRANSITIONS="20 60" TRIAL_JOBS=4 \
     scripts/trial_timing.sh X F10/build/views/revX standin WORK/reference_revX arrival flat

``F10`` is the build of run F10, ``WORK`` the run's own folder and ``X`` the revision, a or b.
``tests/trial_timing/run.sh`` takes its scratch folder from ``TMPDIR``.
