F7: both levels to global route with the changes of run F6's records
=====================================================================

Run F7 took the flow of commit a95d3e9 from synthesis to global route, one
level after the other, on 4 threads (``make place``, ``make cts`` and
``make grt``), beside the ECO trials and sign-off runs of runs F5 and F6. It
carries three changes that no routed run has used yet: port buffers moved to
their pins at placement, the tree stage's balance of the gated subtrees
(``runs/f6_gate_balance.rst``) and the core grid's M5 pairs every 10.8 um
instead of 5.4 um (``runs/f6_revb_route.rst``). Its globally routed databases
are the starting point of the next detailed routes. No detailed route,
extraction or sign-off of F7 was made.

.. code-block:: text

   [INFO FLW-0090] 246 port buffers moved to their pins
   [INFO FLW-0100] 102 gated subtrees from -66.0 to +27.5 ps of the ungated mean arrival (463.8 ps)
   [INFO FLW-0105] ungated registers lifted 17.5 ps at clkbuf_regs_0_core_clk, delay cells: HB1xp67
   [INFO FLW-0104] 72 gates trimmed, 103 delay cells, gated subtrees from -11.7 to +36.2 ps of the ungated mean (495.6 ps), 2 beyond 20 ps
   [INFO GRT-0018] Total wirelength: 712138 um
   final |       1 |     461 |       21 |      0 |    17 |    +0.0% |   19.941 |   -19583.3 |        0.0 |      1 | staging_buffer/bank_empty\[1\]$_SDFF_PN1_/D
   final |       0 |     193 |            0 |    +0.1% |  10.015 |   0.000 | tag_compare/array_read_data[45]$_DFF_P_/D

.. list-table:: Revision A at global route, runs F6 and F7
   :header-rows: 1

   * - figure
     - F6
     - F7
   * - setup after repair (estimate, ps)
     - -58.5, 322 endpoints
     - +19.9, 1 endpoint under the 20 ps margin
   * - hold after repair (estimate, ps)
     - +10.0
     - +10.0
   * - gated subtrees against the ungated mean, SS, tree stage
     - -65.1 to +69.4 ps
     - -11.7 to +36.2 ps
   * - M3 capacity, M4 capacity (global-route resources)
     - 387,512, 403,876
     - 394,409, 406,856
   * - M2, M3 and M4 usage
     - 65.7%, 62.6%, 58.8%
     - 66.6%, 63.0%, 59.6%
   * - overflow
     - 0
     - 0
   * - tree stage, global route
     - 16 to 18 min (7 threads), 55 min
     - 18 min 42 s, 29 min 50 s (4 threads)

The wider M5 pitch gave global route 1.8% more M3 capacity. Its effect on
the detailed route's M3 violations beside the via stacks, and the static drop
that it costs, can only be measured after a detailed route and sign-off.

Revision B took revision A's netlist and reached global route with setup at
+20.6 ps and hold at +10.0 ps after repair (estimates) and no overflow. Its
placement moved 121 port buffers to their pins, and its tree stage left the
gated subtrees from -10.1 to +29.4 ps of the ungated mean, 14 of them beyond
20 ps:

.. code-block:: text

   [INFO FLW-0100] 102 gated subtrees from -19.2 to +64.9 ps of the ungated mean arrival (440.3 ps)
   [INFO FLW-0104] 92 gates trimmed, 89 delay cells, gated subtrees from -10.1 to +29.4 ps of the ungated mean (493.9 ps), 14 beyond 20 ps
   final |       0 |      69 |        0 |      0 |     1 |    +0.0% |   20.594 |   -19740.4 |        0.0 |      0 | staging_buffer/bank_match\[25\]$_SDFF_PN0_/D
   final |       0 |       4 |            0 |    +0.2% |  10.049 |   0.000 | staging_buffer/banks[1].stored_fields[444]$_DFF_P_/D

Global route of B took 27 min 15 s on 4 threads, with 644,931 um of wire.
