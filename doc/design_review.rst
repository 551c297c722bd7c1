========================
Pombal-BTB design review
========================

Before design work began, the specification, with its floorplan and clocking,
was reviewed by engineers who had no part in writing it. They worked concrete
cases through the design, recomputed its budgets, and reported only faults that
they could show with a failing case. A second review of the completed ordering
rules added cases C1 to C3. This table keeps the review's result. Every fix is
part of the Pombal-BTB specification and the Pombal-BTB interface document.
Bench runs are named by their ``+test=`` names. The bench has nine runs,
``workload``, ``cases``, ``resets``, ``apb``, ``writeback``, ``busy``,
``parity``, ``review`` and ``filters``; release 1.2's bench, in the ECO's
patch, adds ``refresh``. The sign-off gate-level runs repeat
every bench run on the synthesized and the final netlist, from random and
all-ones starts.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The request filter held whole regions, but only some quarters are
       read. Region R is requested at quarter 0, whose hits point only into
       quarter 1. Fetch falls through into quarter 2 and misses there, but the
       request is dropped because R is held, so quarters 2 and 3 never reach
       the first level.
     - Each held region carries a mask of the quarters read, and a request is
       dropped only when its quarter's bit is set. Abandoned and discarded
       quarters keep their bits clear.
     - review, cases
   * - R2
     - serious
     - A second region waited for a free staging bank. Region R, accepted at
       edge 0, drains bank A in cycles 6 to 11 while its quarter 1 holds bank B
       from cycle 5. Region S, accepted at edge 5, is granted in cycle 12 and
       its first install is taken 13 cycles after acceptance, against the
       limit of 8.
     - A demand read never waits for a bank. It takes an empty bank, else the
       bank of a target-quarter read, else the older bank, and the picker
       serves the newest demand bank first.
     - busy
   * - R3
     - serious
     - One busy first-level bank stopped every read. Both staging banks hold
       an entry for first-level bank 3 and ``l1_busy[3]`` stays high for 500
       cycles, so neither bank empties and a new region's demand read waits
       500 cycles.
     - The fix of R2. Discarded entries are counted and their quarter bits
       cleared.
     - busy
   * - R4
     - serious
     - The kit's SRAM model ORs a write into the old word and starts as X.
       After the table clear every word is X, the first read gives an X hit
       vector and X on ``inst0_valid``, and a write-back over another branch
       merges the two entries. With ``ce_in`` low the model drives X, which a
       read register loading in every cycle passes into staging.
     - The project's own model of ``fakeram_256x64`` overwrites the word and
       is named as the macro's model in sign-off. The read register loads
       only in the cycle after a read.
     - workload, writeback, sign-off gate-level runs. No run checks the read
       register's load enable, since with the project's model a load in any
       other cycle changes no output.
   * - R5
     - serious
     - APB array access ranked last with strict priority. With ``res_valid``
       high in every cycle a write-back is ready in every cycle, the access is
       never granted, and ``apb_pready`` stays low for as long as the traffic
       lasts.
     - An access that has waited 16 cycles ranks above everything but the
       table clear, so it is granted within 17 core cycles.
     - apb
   * - R6
     - serious
     - A reset of one domain broke the four-phase handshake. A core reset just
       after the core side raised its acknowledge completed an APB read with
       ``apb_pslverr`` low and zero data. A core reset shorter than one
       ``pclk`` period was missed by the APB side, and a write was done again
       after it. An APB reset during an array access let the next transfer
       complete on the old access's acknowledge.
     - A flag in the APB domain, set at once by a core reset and held until
       the second ``pclk`` rising edge after the reset ends, forces
       ``apb_pslverr`` on any transfer that it overlaps. The core side accepts
       a request only after seeing it low. After its own reset the APB side
       waits for the core side's synchronized idle status.
     - resets
   * - R7
     - serious
     - Registers behind a clock gate missed the synchronous reset. Staging
       valid bits gated by their write and clear enables, both 0 in reset,
       stayed valid through a core reset, and the picker installed them after
       the table clear. The filters failed the same way.
     - Every ``clock_gate`` opens while its domain's reset is asserted.
     - resets, sign-off gate-level runs
   * - R8
     - serious
     - The north band could not hold its logic. It offered about 5,700 um²,
       and the logic planned there needed about 5,650 um² at 50%, so it was
       99% full in revision A and 104% in revision B before repair added 8 to
       24%.
     - The macro groups abut from the west edge, which frees an east column
       about 44 um wide in revision B for the staging buffer, installed-tag
       filter, picker and APB logic.
     - first placement (run P3: north band 59% dense in revision A and 64%
       in revision B)
   * - R9
     - serious
     - The size rule could not reach 50,000 cells. The unit estimates added to
       about 34,000 at filter depth 64 and about 38,000 at depth 80, and the
       6,400 um² area figure matched neither count.
     - Every unit is counted at the first synthesis and the depth set within
       32 to 80. If the design is still off 50,000, the planned size is
       corrected with the measured count, and no logic is added. The outline
       is sized from the measured area, and the filter's two-step compare is
       stated.
     - first placement, with the cell count by unit from its synthesis (run
       P3: 50,107 cells at depth 52)
   * - R10
     - serious
     - The SRAM hold budget had no clock skew term. With the address launched
       from the north band and the twelve SRAM clock pins spread over 130 um
       on the stock macro tree, about 165 ps apart, a late SRAM needed about
       223 ps of minimum data delay at FF, or about 12 buffers on each of the
       888 SRAM inputs.
     - SRAM inputs are launched on the falling edge from a register in each
       channel, which gives half a period of hold margin. The SRAM clock pins
       hang on the register tree.
     - placed timing at SS, sign-off hold slack at FF
   * - R11
     - minor
     - The pick loop budget left out the capture setup of about 33 ps, the
       derate on the logic and the port-register window of up to 30 ps. The
       real margin was about 65 ps, not 160 ps, for 14 to 17 gate levels.
     - The budget is restated as 547 ps. Everything that does not depend on
       ``l1_busy`` is prepared from registered state, so only an eight-way
       choice and an 8:1 select of the candidates follow it, and the loop
       uses LVT.
     - placed timing at SS
   * - R12
     - minor
     - The read buses had no east-west layer. M5 and M7 are both vertical,
       and about 650 wires would have crossed the whole north band on M4 and
       M6.
     - The buses run east on M6 over the macros and enter the compare from
       the south and west.
     - sign-off routing
   * - R13
     - minor
     - A demand read granted before a queued write-back of the same branch
       installs the older entry, and the first level mispredicts the branch
       once more.
     - None. Reads and writes take effect in the order granted, as the
       interface document states. Forwarding would compare every queued entry
       with every set read to save one misprediction.
     - writeback
   * - R14
     - minor
     - A write-back whose target could not be stored was dropped and left the
       branch's old copy, with its wrong target, to be installed again.
     - The write-back writes ``64'h0`` into way ``H(pc)`` and is counted as
       not stored.
     - writeback, cases
   * - R15
     - minor
     - A victim arriving after its branch was staged and dropped as a
       duplicate left the first level without the branch, and the request
       filter then dropped the next request for its quarter.
     - A victim removes its address from the installed-tag filter and clears
       its quarter's bit in the request filter.
     - review, filters
   * - R16
     - minor
     - The ready outputs came from synchronously reset registers, so a
       request was accepted at the edge where ``rst_n`` had just fallen, and
       then lost.
     - The ready outputs are forced low by the asynchronously asserted output
       of ``ready_reset_sync``, a core-domain reset synchronizer of their own.
       ``rst_n`` is an asynchronous input, and its paths to the ready outputs
       have the budgets that the specification's section Timing budgets
       states.
     - resets; the paths from ``rst_n`` to the ready outputs were measured
       with the synchronizer's clear-to-output arcs enabled on run F9's
       databases, since sign-off's timing leaves those arcs out
   * - C1
     - serious
     - A quarter's request-filter bit, set when the quarter was read, stayed
       set through later writes. A resolved branch new to the table, written
       into such a quarter, was never installed, because every later request
       for the quarter was dropped. When a victim cleared the bit before its
       write reached the array, a request in between read the set without the
       victim's entry and set the bit again, which hid the branch once more.
     - The bit is cleared at the write's grant, by every victim and by a
       resolved branch that the installed-tag filter does not hold, whether
       or not the write-back could be stored. The first request after the
       write reads the set again.
     - cases, review, writeback, filters
   * - C2
     - minor
     - A branch still waiting in staging is not yet in the installed-tag
       filter. A new demand read or a target-quarter read of its quarter
       staged it again in the other bank, and it was installed twice.
     - A hit is also dropped when the other staging bank holds a valid entry
       with the same ``pc[47:2]``, including an entry picked in the same
       cycle.
     - review
   * - C3
     - minor
     - Victims and resolved branches waited in separate queues. A victim
       accepted before a resolved update of the same branch could be written
       after it and overwrite the newer counter and target.
     - One queue of 16 entries in acceptance order, with a victim ahead of a
       resolved branch accepted at the same edge.
     - cases, writeback

The review also checked these points and found them consistent: the field
widths sum to 64, 80, 96 and 48 bits, 256 sets of 12 ways give 3,072 entries,
an uncontended request installs in 7 cycles, a 48-entry region installs in 24
cycles, the pin counts (318 north, 98 west, 103 south) fit their edges on M4
and M5, revision B comes to about 55% utilization, and the read buses fit M5
and the two thirds of M7 left free.

Review of the change ``refresh`` (release 1.2)
==============================================

Release 1.2 lets a resolved branch refresh the first level's copy of its
branch (the Pombal-BTB interface, section Victims and resolved branches). A
reviewer who had no part in the change worked its cases cycle by cycle through
the specification, the interface and the first proposal, from the frozen RTL's
timing, before any patch was written. The first proposal cleared the filters as
a victim does and held a resolved branch's write while any read was in flight
or a staging bank held entries of its set. The review's findings, and what the
change became:

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The proposal's wait for staged entries of the set followed ``l1_busy``.
       Branch X is staged in bank 0 and ``l1_busy`` holds its first-level bank
       for 500 cycles. The resolved branch of X, and every write-back queued
       behind it, waits as long; after 15 entries both ready outputs fall, and
       a first level that keeps the bank busy until its victim is taken
       deadlocks. "A bank that stays busy holds back only its own entries"
       became false.
     - A waiting resolved branch discards each staging bank that holds
       entries of its quarter and has no read in flight into it, and waits
       only for the reads of its set in flight and for the discard. The
       discard compares the bank's stored ``pc[47:10]`` with the head's, so
       banks of other regions of the set are kept.
     - refresh (busy bank)
   * - E2
     - serious
     - The proposal waited for every read in flight. With demand reads to
       other sets every five cycles, a read is in flight or granted in every
       cycle, no resolved branch is ever written, and the queue fills, where
       release 1.1 writes four entries in every five cycles. In a 48-entry
       region a resolved branch accepted at edge 0 waited until cycle 10 to 30
       instead of cycle 2.
     - A resolved branch waits only for reads of its own set ``pc[17:10]``.
       Reads of its own set granted less than five cycles apart still hold it
       while they continue, as demand reads in every cycle hold every
       write-back; the interface and the specification say so.
     - refresh (other sets)
   * - E3
     - serious
     - Sentences of release 1.1 that the change makes false: the resolved
       branch's rule in Victims and resolved branches, the second paragraph of
       Read and write of one set, 0x038 listed as unmapped, the request
       filter's third clearing event, the victim-only filter clear of
       Staging and picking and of Write-back queue, and fix C1 above.
     - Rewritten for release 1.2, each with one sentence on how release 1.1
       differed. C1's rule for a resolved branch is replaced by the
       refresh.
     - apb, refresh
   * - E4
     - minor
     - A request compared in the write's grant cycle is dropped when its
       quarter's bit is set, and refreshes nothing; the first level keeps its
       copy until its next request for the quarter. Not stated.
     - Stated in Read and write of one set: a request compared in or before
       the grant cycle is handled as before the write, and the order of an
       overlapping request and write-back is free.
     - refresh (overlap)
   * - E5
     - minor
     - A pick of the branch in the write's grant cycle cannot happen under
       the change, but the branch on the install port in that cycle is taken
       with the older word. Not stated.
     - Stated in Install and victim of one branch: the port's word is taken
       and not entered into the filter, and the next request installs the
       written word.
     - refresh (port at the grant)
   * - E6
     - minor
     - A victim and a resolved branch of one branch at one edge:
       ``REFRESHES`` stays 0, since the victim removed the branch first,
       except when the branch is picked again between the two writes. Not
       stated.
     - Stated in Victim and resolved branch of one branch.
     - refresh (victim and resolved)
   * - E7
     - minor
     - A resolved branch that is not storable installs nothing afterwards, so
       the first level keeps its old copy. Not stated.
     - Stated; the write still clears both filters and is counted in
       ``REFRESHES`` when the filter held the branch.
     - refresh (not storable)
   * - E8
     - minor
     - "A write wins over an increment in the same core cycle" did not say
       which cycle: an event of cycle t is added at the end of cycle t+1.
     - Stated in Counter write and increment, for every counter.
     - refresh (counter)
   * - E9
     - note
     - ``install_filter_enable`` and ``request_filter_enable`` at 0: both
       filters are still kept, so the refresh, the wait and the counter
       stand.
     - Stated.
     - refresh (enables)
   * - E10
     - note
     - A core reset loses a waiting resolved branch with the rest of the
       queue; after the table clear it is granted in the second cycle after
       its accepting edge, as before.
     - Stated with the queue's reset rule.
     - refresh (reset)
   * - E11
     - note
     - The bench's prediction of write-back grants, the reference model and
       the cases encode release 1.1's rule.
     - The patch carries the bench, the model and the regenerated cases.
     - every run
   * - E12
     - note
     - The stale-copy case itself: under the change no word of the branch read
       before its write is installed after it, except one on the port in the
       grant cycle or picked in the discard cycle, which the write removes
       from the filter.
     - None needed.
     - refresh (stale copy)
   * - E13
     - note
     - The throughput figures of 7 and 24 cycles hold without write-back
       traffic; the specification does not say whether write-backs count as
       contention.
     - None; the figures are measured by the ``workload`` run as before.
     - workload
