Runs
====

Each run that decided something has a record in this folder. Timing before
F1 is the functional mode at the slow corner (SS, 5% derate) with placement
parasitics and ideal clocks. From F3 on, the figures of a run that reached GDS
are sign-off's, worst over both modes, at SS for setup and at any corner for
hold. Area is the synthesized standard-cell area; the die is given in the
record.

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
   * - F1
     - A and B
     - global route (detailed route stopped, DRT-0255)
     - +5.1 and +5.0 at global route
     - 0
     - met with margin (B -29 ps on one path)
     - 0
     - not reached
     - 7,418.1
     - f1_first_pass.rst
   * - F2
     - A
     - detailed route, stopped by hand
     - -191.4 after placement (scan input to a falling-edge flop)
     - -0.28
     - not measured
     - not measured
     - not reached
     - 7,418.1
     - f3_first_full_pass.rst (introduction)
   * - F3
     - revision A
     - GDS, whole sign-off
     - -84.2
     - -3.02
     - -1.1 ps, 3 endpoints
     - 0
     - 0 (LVS: VDD open)
     - 8,970.5 placed
     - f3_first_full_pass.rst
   * - F3
     - revision B
     - GDS, whole sign-off
     - -76.9
     - -2.22
     - -16.7 ps, 13 endpoints
     - 0
     - 0 (LVS: VDD open)
     - 8,819.4 placed
     - f3_first_full_pass.rst
   * - F4
     - revision A
     - GDS, Vt-swap ECO, whole sign-off
     - -30.6
     - -0.038
     - -29.7 ps at FF, 1 endpoint
     - 0
     - 0, LVS clean
     - 9,003.8 placed
     - f4_second_full_pass.rst
   * - F4
     - revision B
     - GDS, Vt-swap ECO, whole sign-off
     - -46.6
     - -0.164
     - -1.3 ps at FF, 2 endpoints
     - 0
     - 0, LVS clean
     - 8,951.0 placed
     - f4_second_full_pass.rst
   * - F5
     - revision A
     - GDS, whole sign-off before the ECO
     - -56.0
     - -0.205
     - -57.6 ps at FF, 45 endpoints
     - 0
     - 0, LVS clean
     - 8,940.7 routed
     - f5_third_full_pass.rst
   * - F5
     - revision B
     - global route (repair estimate)
     - +5.1
     - 0
     - +10.0 ps, estimate
     - 0
     - not run
     - 8,240 placed
     - f5_third_full_pass.rst
   * - F5 ECO
     - revision A
     - ECO on F5's routed database, whole sign-off
     - +1.5
     - 0
     - -8.9 ps at SS, -7.4 ps at FF (41 endpoints)
     - 0
     - 0, LVS clean
     - 8,942.1 routed
     - f5_eco_route.rst
   * - F6
     - revision A
     - detailed route, stopped at 60% of the first pass (global-route estimate)
     - -58.5
     - -2.19
     - +10.0 ps, estimate
     - 0
     - not run
     - 8,270 placed
     - f6_fourth_full_pass.rst
   * - F6
     - revision B
     - detailed route, stopped in the third pass (2,289 violations after the second; global-route estimate)
     - +20.1
     - 0
     - +10.1 ps, estimate
     - 0
     - not run
     - 8,255 placed
     - f6_fourth_full_pass.rst
   * - F6 gates
     - revision A
     - global route from F6's placed database, tree stage with the gate balance (repair estimate)
     - +20.4
     - 0
     - +10.0 ps, estimate
     - 0
     - not run
     - 8,270 placed
     - f6_gate_balance.rst
   * - F6 gates
     - revision B
     - global route from F6's placed database, tree stage with the gate balance (repair estimate)
     - +19.9
     - 0
     - +10.1 ps, estimate
     - 0
     - not run
     - 8,255 placed
     - f6_gate_balance.rst
   * - F5 ECO edits
     - revision A
     - ECO of commit 6e9cc83 on F5's routed database, whole sign-off
     - +19.4
     - 0
     - +5.9 ps at FF
     - 0
     - 0, LVS clean, 1 routing-rule violation
     - 8,961.6 routed
     - f5_eco_edits.rst
   * - F6 route
     - revision B
     - detailed route from F6's global route, ECO, whole sign-off
     - +19.5
     - 0
     - +10.1 ps at FF
     - 0
     - 0, LVS clean
     - 8,906.6 routed
     - f6_revb_route.rst
   * - F7
     - revision A
     - global route (repair estimate), grid with M5 pairs every 10.8 um
     - +19.9
     - 0
     - +10.0 ps, estimate
     - 0
     - not run
     - not counted
     - f7_global_route.rst
   * - F7
     - revision B
     - global route (repair estimate), grid with M5 pairs every 10.8 um
     - +20.6
     - 0
     - +10.0 ps, estimate
     - 0
     - not run
     - not counted
     - f7_global_route.rst
   * - F8
     - revision A
     - make signoff of c72aba8 from a clean clone, SIGNOFF PASS (A with c065010's latch list)
     - +17.7
     - 0
     - +10.5 ps
     - 0
     - 0, LVS clean
     - 8,988.2 routed
     - f8_full_signoff.rst
   * - F8
     - revision B
     - make signoff of c72aba8 from a clean clone, SIGNOFF PASS (A with c065010's latch list)
     - +21.8
     - 0
     - +10.0 ps
     - 0
     - 0, LVS clean
     - 8,980.6 routed
     - f8_full_signoff.rst
   * - F9
     - revision A
     - make signoff of 956d24d from a clean clone, SIGNOFF PASS; release 1.0
     - +17.0
     - 0
     - +10.2 ps
     - 0
     - 0, LVS clean
     - 8,988.1 routed
     - f9_release.rst
   * - F9
     - revision B
     - make signoff of 956d24d from a clean clone, SIGNOFF PASS; release 1.0
     - +21.8
     - 0
     - +10.0 ps
     - 0
     - 0, LVS clean
     - 8,980.6 routed
     - f9_release.rst
   * - T1
     - both
     - chip-level trial tops of run F9's views, routed; abstract and models
     - not run
     - not run
     - not run
     - CUGR
     - 0 new markers (28 bus nets a stripe)
     - not run
     - t1_integration_trial.rst
   * - D1
     - both
     - make grt of 115e34f from a clean clone, compared with F9 stage by stage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - d1_rebuild.rst
   * - D2
     - revision A
     - first detailed-route pass on D1's and F9's global-routed databases
     - not run
     - not run
     - not run
     - not run
     - 15,332 and 15,330 after pass 0
     - not run
     - d1_rebuild.rst
   * - F10
     - revision A
     - make signoff of 22d7c7c through the ECO, then of 15ec8d1, SIGNOFF PASS; release 1.1, F9's layout
     - +17.0
     - 0
     - +10.2 ps
     - 0
     - 0, LVS clean
     - 8,988.1 routed
     - f10_release.rst
   * - F10
     - revision B
     - make signoff of 22d7c7c through the ECO, then of 15ec8d1, SIGNOFF PASS; release 1.1, F9's layout
     - +21.8
     - 0
     - +10.0 ps
     - 0
     - 0, LVS clean
     - 8,980.6 routed
     - f10_release.rst
   * - R1
     - both
     - trial timing checks on F10's views and trial tops
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r1_model_checks.rst
   * - E2
     - revision A
     - ECO refresh on F10's database, SIGNOFF FAIL (22 passed)
     - -195.4
     - -22.2
     - +9.0 ps
     - not run
     - 1 (M2.S.6), 15 LVS shorts
     - 9,047.1 routed
     - e1_refresh_eco.rst
   * - E2
     - revision B
     - ECO refresh on F10's database, SIGNOFF FAIL (23 passed)
     - -216.1
     - -34.7
     - +5.4 ps
     - not run
     - 0, 25 LVS shorts
     - 9,040.4 routed
     - e1_refresh_eco.rst
   * - E3
     - revision A
     - ECO refresh, registered wait, SIGNOFF FAIL (22 passed)
     - -65.0
     - -0.2
     - +8.4 ps
     - not run
     - 0, 0 LVS shorts
     - 9,051.2 routed
     - e3_refresh_eco.rst
   * - E4
     - revision A
     - ECO refresh, buffers beside drivers, SIGNOFF FAIL (22 passed)
     - -61.5
     - -0.8
     - +8.4 ps
     - not run
     - 2 (M4.S.2), 0 LVS shorts
     - 9,055.6 routed
     - e3_refresh_eco.rst
   * - E5
     - revision A
     - ECO refresh, SIGNOFF FAIL (22 passed; slack and routing open)
     - -9.0
     - -0.009
     - +7.5 ps
     - not run
     - 0, 0 LVS shorts
     - 9,053.7 routed
     - e3_refresh_eco.rst
   * - E3 to E5
     - revision B
     - ECO refresh, route not finished (E3: 27 violations, E4: 56, E5 stopped in its fourth attempt)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - e3_refresh_eco.rst
   * - E6
     - revision A
     - ECO refresh on a fresh build, three-input keep gates, route attempts with the check of the whole block, SIGNOFF PASS (28 passed)
     - +10.1
     - 0
     - +8.6 ps
     - not run
     - 0, 0 LVS shorts
     - 9,053.8 routed
     - e6_refresh_eco.rst
   * - E6
     - revision B
     - ECO refresh, route not finished (attempts over every touched net: 70, 42 and 2 violations; the fifth not finished at the end of the run)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - e6_refresh_eco.rst
   * - E7
     - revision A
     - release 1.2: ECO refresh in one make signoff from an empty build folder, SIGNOFF PASS (29 passed; --release 30)
     - +9.4
     - 0
     - +8.7 ps
     - not run
     - 0, 0 LVS shorts
     - 9,053.8 routed
     - e7_release.rst
   * - E7
     - revision B
     - release 1.2: ECO refresh in the same make signoff, not signed off: signal slew at SS over 320 ps on 24 pins and 5 routing markers open (signoff/pending)
     - +15.6
     - 0
     - +4.2 ps
     - not run
     - 0, 5 routing markers, 0 LVS shorts
     - 9,047.7 routed
     - e7_release.rst
   * - F11
     - revision A
     - release 1.3: laid out from the RTL with the refresh and the mended clear in one make signoff from an empty build folder; --release SIGNOFF PASS (29 passed) after the latch list's correction
     - +22.3
     - 0
     - +10.0 ps
     - 0
     - 0, 0 LVS shorts
     - 9,107.9 routed
     - f11_release.rst
   * - F11
     - revision B
     - release 1.3: the same make signoff, then the hold ECO and the steps after it again with the chain-end fix; --release SIGNOFF PASS (29 passed)
     - +20.7
     - 0
     - +10.2 ps
     - 0
     - 0, 0 LVS shorts
     - 9,023.9 routed
     - f11_release.rst

Pictures of a run are made with ``make place-images`` and ``make run-images
RUN=NAME`` and kept in ``images/``.
