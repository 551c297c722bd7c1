P5: registered write-back clears and bank-empty flags
=====================================================

P3 left revision A 29.6 ps short after placement. Its worst paths ran from the
staging valid bits through the target-quarter grant into the victim clear of the
installed-tag filter and the request-filter masks. The RTL of this run registers
those clears. The request filter holds the write-back mask clear for a cycle
(``writeback_pending``) and the installed-tag filter the victim clear
(``victim_pending``), each applied through a held term so that no probe misses
it. The scheduler registers its read and target in-flight flags, and the staging
buffer registers its bank-empty flags from the picks. The three ready outputs
take their forced-low reset from a synchronizer of their own
(``ready_reset_sync``).

Each changed module was compared with the P3 version by ABC's sequential
equivalence check (``iprove``) with the added registers initialised, and all
nine bench runs pass with the cycle counts unchanged (first install 7 cycles,
48-entry region 24 cycles).

The RTL was synthesized and placed with ``make place REV=a`` on 8 threads, with
the flow settings of P3.

.. list-table:: ``make cell-count REV=a`` and the placement report
   :header-rows: 1

   * - figure
     - P3
     - P5
   * - standard cells
     - 50,107
     - 50,496
   * - cell area (um2)
     - 7,389.9
     - 7,418.1
   * - flip-flops
     - 8,717
     - 8,843
   * - utilization after placement
     - 49.9%
     - 50.1%
   * - SLVT share, placed logic cells
     - 18.0%
     - 16.9%
   * - setup WNS (ps)
     - -29.6
     - -8.9
   * - setup TNS (ps)
     - -524.6
     - -17.6
   * - violating endpoints
     - 35
     - 2

The two remaining endpoints are the registered bank-empty flags,
``staging_buffer/bank_empty[0]`` and ``[1]``, at -8.7 and -8.9 ps. Region
densities are within 0.3 points of P3's (north band 59.2%, east column 53.5%,
channels 30 to 33%).
