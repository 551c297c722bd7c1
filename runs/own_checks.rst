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
       net of clkbuf_0_clk/Y has no parasitics``, each exit 1
   * - ``scripts/check_floorplan.py``
     - a missing database
     - ``FAIL inputs``, exit 1
   * - ``scripts/check_floorplan.py``
     - revision A placed in run P3, whose placement repair buffers had no
       supply connections (a real fault, since fixed in the flow)
     - ``FAIL reva supplies: place10345/VDD; place10345/VSS; ...``, exit 1
   * - case check of ``scripts/ci.sh`` (``cases_current``)
     - a copy of ``tests/cases`` with the last digit of one word of
       ``basic.stim.hex`` changed
     - ``diff`` lists the changed line and exits 1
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
       slow fast``, exit 1; its guard against an SDC without driving cells
       (FLW-0060) has not been seen to fail

The testbench itself is judged by the sign-off mutant check, which
``make function`` runs and CI repeats on every landing.
