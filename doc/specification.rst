========================
Pombal-BTB specification
========================

Pombal-BTB is the second-level branch target buffer (BTB) of one core of a
16-core server processor. When the core's first-level BTB misses, or fetch
enters a new 4 KB code region, the fetch unit sends the address. The block
reads the region's branches out of a table of 3,072 entries and installs them
into the first level, two per cycle. Victims that the first level evicts and
branches that the back end resolves are written back into the table. The block
runs at 933 MHz in ASAP7 and keeps the table in twelve 256x64 SRAMs. One flat
netlist is implemented in two outlines, revision A and the narrower revision B.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Top module
     - ``pombal_btb``
   * - Sign-off levels
     - ``pombal_btb_reva`` (revision A outline) and ``pombal_btb_revb``
       (revision B outline), both the same netlist
   * - Clocks
     - ``core_clk`` on port ``clk``, 1.072 ns, and ``apb_clk`` on port
       ``pclk``, 10 ns, asynchronous to each other
   * - Resets
     - ``rst_n`` (core domain) and ``presetn`` (APB domain), both active low
   * - Modes
     - ``func`` (functional) and ``shift`` (scan shift)
   * - Size parameter
     - ``INSTALL_FILTER_DEPTH``, 52 (64 planned, even, 32 to 80 accepted)

The design is implemented flat. At about 50,000 cells one placement is well
within the flow's reach, and the install pick loop and the twelve read buses
meet in one place, so a partition boundary would cut the most critical paths.

The ports, handshakes, register map and the outcome of requests that meet on
one address or resource are given in the Pombal-BTB interface document.


Function
========

A request names a 4 KB region and the 1 KB quarter in which the first level
missed. The request filter drops a request for a quarter that was read
recently. Otherwise the array scheduler reads the quarter's set, all twelve
ways at once, and the tag compare writes the hits into a staging buffer.
Steering then reads the quarters of the same region that the hits' targets
point into. The installed-tag filter drops hits that were installed recently,
and the install picker sends the remaining entries to the first level on two
install lanes, obeying the first level's per-bank busy signal.

Victims and resolved branches enter the write-back queue, which writes one
entry per cycle into the table in the cycles that reads leave free. A resolved
branch also refreshes the first level: its write removes the branch from the
installed-tag filter and clears its quarter's request-filter bit, so the next
request for the quarter installs the new word. An APB slave holds
configuration, event counters and test access to the array.


Formats
=======

Instructions are 4 bytes, so a branch is named by ``pc[47:2]``. A region is
``pc[47:12]``, its quarter ``pc[11:10]`` and the branch offset inside the
quarter ``pc[9:2]``. The set index is ``pc[17:10]``, so the four quarters of a
region fall in four consecutive sets. The first-level BTB has eight banks,
selected by ``pc[4:2]``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Format
     - Bits
     - Field
   * - Table entry, 64 bits
     - [63]
     - parity, even over the whole entry (bit 63 is the XOR of bits 62 to 0)
   * -
     - [62:61]
     - counter
   * -
     - [60:59]
     - type, 0 for an empty way
   * -
     - [58:51]
     - offset, ``pc[9:2]``
   * -
     - [50:30]
     - tag, ``pc[38:18]``
   * -
     - [29:0]
     - target, ``tgt[31:2]``
   * - Install entry, 80 bits
     - [79:34]
     - branch address ``pc[47:2]``
   * -
     - [33:4]
     - target ``tgt[31:2]``
   * -
     - [3:2]
     - type
   * -
     - [1:0]
     - counter
   * - Write-back entry, 96 bits
     - [95:50]
     - branch address ``pc[47:2]``
   * -
     - [49:4]
     - target ``tgt[47:2]``
   * -
     - [3:2]
     - type
   * -
     - [1:0]
     - counter
   * - Request, 48 bits
     - [47:0]
     - byte address, of which only ``addr[47:10]`` is used

Types 1 to 3 are carried through unchanged. The table keeps target bits 31 to
2, and the target's upper bits are those of the branch's own ``pc[47:32]``.
A write-back whose target differs from its branch in bits 47 to 32 therefore
cannot be stored. The tag is partial, so two branches that differ only in
``pc[47:39]`` alias, which is accepted for a predictor.

The counter is the two-bit saturating up-down counter of the Two-Level
Adaptive Training Branch Prediction paper (automaton A2, section 2). The block
never updates a counter itself. It stores the value that each write-back
brings: the first level's own copy with a victim, and the value already
updated by the outcome with a resolved branch.


Way hash
========

A branch lives only in way ``H(pc)`` of set ``pc[17:10]``, where

.. code-block:: text

   fold[7:0] = pc[9:2] ^ pc[25:18] ^ pc[33:26] ^ {3'b000, pc[38:34]}
   H(pc)     = fold mod 12

``H`` folds the offset and the whole tag, so it is fixed for each branch.
Because the way follows from the address, a write-back overwrites the earlier
copy of its branch without a lookup, which lets the queue retire one entry per
cycle, and the table never holds one branch twice. A new branch replaces
whatever its way held, so replacement is pseudo-random over the branch
addresses. The cost is associativity, because two live branches of one set
with equal ``H`` evict each other.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Request filter
     - ``request_filter``
     - Request register and 16 recently read regions, each with a mask of the
       quarters read
   * - Steering
     - ``region_steering``
     - Demand quarter first, then the target quarters, each read at most once
   * - Array scheduler
     - ``array_scheduler``
     - One array operation per cycle, a set read of all 12 ways or a one-way
       write, and the table clear after reset
   * - Way array
     - ``way_array``, 12 x ``sram_way``
     - SRAM wrapper around ``fakeram_256x64``, inputs from a falling-edge
       register, read output registered only in the cycle after a read
   * - Tag compare
     - ``tag_compare``
     - 12 tag compares, parity check, target quarters for steering
   * - Staging buffer
     - ``staging_buffer``
     - 24 entries in two banks of 12 slots, slot w taking way w of one set read,
       and the picker's candidate for each first-level bank
   * - Installed-tag filter
     - ``install_filter``
     - The last ``INSTALL_FILTER_DEPTH`` installed branch addresses
   * - Install picker
     - ``install_picker``
     - The one-cycle pick loop, up to two candidates for distinct free
       first-level banks, and the install port registers
   * - Write-back queue
     - ``writeback_queue``
     - 16 entries in acceptance order, one array write per cycle, entry
       formatting and hash
   * - APB
     - ``apb_bridge``, ``control_registers``
     - APB slave in ``apb_clk``, registers in ``core_clk``, one four-phase
       handshake between them
   * - Wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``
     - Kit ICG cell, two-flop synchronizer, reset synchronizer with test bypass

The kit's behavioural model of the SRAM ORs each write into the old word and
drives X when the macro is not enabled. The project's simulations use the
project's own model of ``fakeram_256x64``, which overwrites the word, and
sign-off names it as the macro's model.


Pipeline
========

A demand read runs in these cycles, counted from the clock edge that accepts
the request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - Region filter compare, steering, scheduler grant, address register
   * - 2
     - Address crosses to each channel's falling-edge register and reaches the
       SRAMs, which sample it at the end of the cycle
   * - 3
     - SRAM read (218 ps clock to output, typical view) into the register
       beside each macro
   * - 4
     - Read buses cross to the tag compare, hit vector, entries and target
       quarters registered
   * - 5
     - Installed-tag filter lookup and staging write, steering takes the
       target quarters, and the first target-quarter read may be granted
   * - 6
     - Pick under ``l1_busy``, install output registers loaded, entries
       discarded by the staging write counted
   * - 7
     - Install beat on the port, taken by the first level at the end of the
       cycle, and written into the installed-tag filter

The first install beat is taken 7 cycles after the request is accepted,
against the specification's limit of 8. The spare cycle is kept for a
repeater stage that placement may prove necessary.

A target-quarter read is issued only into a free staging bank. On a quiet
block the first one is granted in cycle 5, while the demand read is written
to staging. Its own staging write follows 4 cycles after its grant, in cycle
9, and its entries can be picked from cycle 10. A bank of 12 entries drains
in 6 cycles at two installs per cycle, and every read takes 5 cycles from its
grant to its first pick, so the next quarter is ready when the current one
ends. A region of 48 entries, four full quarters, therefore installs in 24
consecutive cycles when no first-level bank is busy and the two lanes always
find distinct banks.

The testbench reports both as figures. ``FIGURE first_install_cycles N``
counts rising edges from the edge that accepts the request (not counted) to
the edge that takes the first install beat (counted), with a limit of 8.
``FIGURE region_install_cycles N`` counts cycles from the first install beat
of a conflict-free 48-entry region to its last, both included, with a limit of
24. The workload run of the bench measures 7 and 24.


Request filter and steering
===========================

The request filter holds 16 entries, each a valid bit, a region ``pc[47:12]``
and a read mask of four quarter bits. A request whose region is not held takes
the entry at a round-robin pointer, which points at the oldest allocation, and
clears its mask. A hit does not reorder the entries. A request whose region is
held with its quarter's bit set is accepted and dropped when
``CONTROL.request_filter_enable`` is 1. Every other request becomes a demand
read in the cycle after it is accepted. With ``request_filter_enable`` at 0
the masks are still kept, because they steer target-quarter reads, but no
request is dropped.

A quarter's bit is set when a read of it is granted, demand or target-quarter.
It is cleared when any of these happens:

* A demand read cancels the quarter's read in flight, or discards at least
  one of its staged entries. The bit cleared is the quarter's bit in the entry
  that holds the region at the time of the clear.
* A write-back of the quarter, victim or resolved branch, is granted its write
  to the array.

A bit that is set and cleared in the same cycle stays set.

A write-back that cannot be stored follows the same rule, although it writes an
empty way. In release 1.1 a resolved branch cleared the bit only while the
installed-tag filter did not hold its ``pc[47:2]``.

Clearing at the write's grant keeps reads and requests consistent with the
array. A read granted before the write returns the old word, and the first
request after the write reads the set again.

Every demand read starts a new steering context of region, demand quarter and
pending target quarters, even when it is in the same region as the previous
one. The previous context's quarters that are still pending are abandoned, and
their bits stay clear. The compare result of a read of the current context is
registered at the end of cycle 4 of that read. From cycle 5 each hit whose
target lies in the same region (``tgt[31:12]`` equal to ``pc[31:12]``) and
whose target quarter's bit is clear makes that quarter pending, provided
``CONTROL.steer_enable`` is 1. While it is 0, pending quarters are kept and not
read. Every hit counts, including a hit that staging
drops as a duplicate. Hits of target-quarter reads add pending quarters in the
same way. Pending quarters are read lowest quarter first, one read at a time,
and only into a free staging bank, one with no valid entry and no read in
flight into it. A read counts as in flight up to and including the cycle of
its staging write, so the next pending quarter is granted no earlier than the
cycle after it. A pending quarter whose bit has been set meanwhile is not
read.


Staging and picking
===================

Way w of a set read hits when its parity is good, its type is not 0 and its
tag equals ``pc[38:18]`` of the read. A way with bad parity is not a hit and
counts one parity error. Hit w forms the install entry from the read's
``pc[47:10]`` and the stored offset, target, type and counter, and is written
to slot w of the chosen staging bank. A hit is dropped and counted as a
duplicate instead when either of these holds:

* The installed-tag filter holds its ``pc[47:2]`` and
  ``CONTROL.install_filter_enable`` is 1.
* The other staging bank holds a valid entry with the same ``pc[47:2]``. That
  entry is necessarily in the same slot, and it may be the entry picked in
  the same cycle.

A demand read takes the first staging bank that applies from this list:

#. An empty bank with no read in flight into it, bank 0 if both qualify.
#. A bank that holds or awaits a target-quarter read, the older if both do.
#. The older bank.

The older bank is the one whose read was granted earlier. A bank's read, in
these rules and in the picker's order, is the last read granted into it, so the
bank to which the newest context's demand read was granted is picked first from
that grant on. A read in flight into
the chosen bank, demand or target-quarter, is cancelled if it was granted one
to three cycles before the demand read. Its quarter's bit is cleared at the end
of the demand read's grant cycle. A read granted four cycles before has its
staging write in the demand read's grant cycle and is not cancelled. Its
entries are staged and can be picked until the demand read's own staging
write, four cycles later. Entries still valid in the bank at that write, and
not picked in its cycle, are discarded. They are counted, and their quarter's
bit is cleared, one cycle after the staging write. A demand read therefore
never waits for a bank, and a first-level bank that stays busy holds back only
its own entries.

The installed-tag filter keeps ``INSTALL_FILTER_DEPTH`` branch addresses
``pc[47:2]``, each stored as region, quarter and offset, filled round robin by
every installed entry, up to two per cycle. The entries are written from the
install port registers one cycle after the pick, which keeps the filter's
fan-out off the pick loop. Lookups and the write-back probe also compare the
two port registers, so the filter behaves as if filled at the end of the pick
cycle, and a staging write in the next cycle already sees the picked entries.

The compare runs in two steps. Each stored entry's region and quarter are
compared once with those of the set read, and the 12 hit offsets are then
compared with the stored offsets, 624 compares of 8 bits at depth 52. Full
46-bit compares would cost about 38,000 cells at that depth.

A write-back's write, victim or resolved branch, removes every entry equal to
its ``pc[47:2]`` among those held in its grant cycle. This includes a port
register that holds the branch, which is then not written into the filter.
It still takes its slot in the round robin, which is left empty. An
entry picked in a victim's grant cycle stays.

A resolved branch at the head of the write-back queue refreshes the branch
only once no older word of it can follow: it waits for its write while a
demand or target-quarter read of its set ``pc[17:10]`` is in flight (any of
the scheduler's read stages 0 to 3 with that set, a cancelled read included)
and while a staging bank holds entries of its quarter. APB array accesses do
not hold it. The wait reads the bank's quarter compare as registered
at the previous edge, so that the scheduler's grant starts from flip-flops: a
bank that holds entries counts as holding the quarter while its region and
quarter matched the head's at that edge, and also in the cycle after its clock
ran (a staging write, a discard or a reset) or after the head was loaded. While
a bank holds entries of any quarter, a resolved branch is so written no earlier
than its second cycle at the head. In each cycle in which it waits, each
staging bank that holds entries of its quarter and has no read in flight into
it is discarded through a register: the bank is cleared at the end of the next
cycle, the discard cycle, as a core reset clears it, and an entry picked in the
discard cycle is still installed. The discarded entries are not
counted in ``DISCARDS``, which counts the entries that a demand read discards,
and the resolved branch's write clears their quarter's bit. An entry picked in
the discard cycle, or on the install port in the write's grant cycle, is
removed from the filter by the write. Release 1.1 had neither the wait nor the
discard.

The picker orders the staged entries by bank, the bank holding the newest
context's demand read first, otherwise the bank whose read was granted
earlier, and within a bank by slot, 0 to 11. Lane 0 takes the first entry in
that order whose first-level bank is not busy. Lane 1 takes the first entry
whose first-level bank is not busy and differs from lane 0's. Picked entries
are cleared, enter the installed-tag filter at the end of the pick cycle, and
are on the install port in the next cycle.

Everything in the pick that does not depend on ``l1_busy`` is prepared in the
staging buffer from registered state. Each slot holds its valid bit as the
one-hot code of the entry's first-level bank, zero when the slot is empty. For
each of the eight first-level banks the staging buffer selects a candidate,
the bank's first staged entry in picker order, together with its staging bank
and the first-level banks whose candidates come earlier in that order. Only an
eight-way choice and an 8:1 select of the candidates follow ``l1_busy``. Lane 0
takes the free candidate with no free candidate ahead of it, and lane 1 the
free candidate with exactly one ahead. The picker returns the chosen
first-level banks, and the staging buffer clears their candidates' valid bits
at the end of the cycle.


Array scheduler
===============

The scheduler grants one array operation per cycle, in this priority order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rank
     - Operation
   * - 1
     - Table clear after every core reset, one set per cycle with all 12 ways
       written as ``64'h0``, 256 cycles
   * - 2
     - APB array access that has waited 16 cycles or more
   * - 3
     - Demand read
   * - 4
     - Write-back, when 12 or more entries are queued, not counting the two
       port registers
   * - 5
     - Target-quarter read
   * - 6
     - Other write-back
   * - 7
     - APB array access

An APB array access is granted at most 17 core cycles after the core side
accepts it, or 17 cycles after the table clear ends if it was accepted during
the clear. To keep a demand read from competing with an escalated access,
``req_ready`` is low in the cycle before the access's grant. A read of a set
and a write into it take effect in the order granted, with no forwarding.

Demand reads outrank every write-back. While demand reads are granted in every
cycle, the queue fills, its ready outputs fall, and the ports apply back
pressure. A resolved branch at the head of the queue that waits for the reads
of its set, as given in Staging and picking, takes no rank: it blocks neither
the target-quarter reads below rank 4 nor APB array accesses. Reads of its own
set granted less than five cycles apart hold it for as long as they continue.


Write-back queue
================

The queue holds 16 write-back entries in the order accepted, victims and
resolved branches together. ``vic_ready`` and ``res_ready`` are high when at
least two of the queue's 16 entries are free, an entry held in a port register
counting as queued. When a victim and a resolved branch are accepted
at one edge, the victim is queued first. Entries are written in queue order,
one per array write. The head of the queue is a register, so the grant, the
filter probes and the way hash start from a flip-flop. A write-back accepted
at an edge is held in the port register in the next cycle and loaded into the
head register at its end, so on a quiet block it is granted in the second
cycle after the accepting edge.

A write-back is storable when its type is not 0 and ``tgt[47:32]`` equals
``pc[47:32]``. It then writes the table entry built from its counter, type,
``pc[9:2]``, ``pc[38:18]`` and ``tgt[31:2]``, with even parity, into way
``H(pc)`` of set ``pc[17:10]``. A write-back that is not storable writes
``64'h0`` there instead and is counted as not stored, so that a stale copy of
the branch is not installed again. Stored or not, a write-back clears the
request-filter bit, as given in Request filter and steering, and removes its
branch from the installed-tag filter.


Resets
======

A core reset alone (``rst_n``) returns the filters, steering, staging, picker,
write-back queue, counters, ``CONTROL`` and the ``ARRAY_*`` registers to their
reset values. The table is then cleared in 256 cycles with ``STATUS[0]`` at 1.
``req_ready``, ``vic_ready`` and ``res_ready`` rise at the 258th rising ``clk``
edge after ``rst_n`` rises: two synchronizer edges, then the 256-cycle clear.
``req_ready``, ``vic_ready`` and ``res_ready`` are low from the fall of
``rst_n`` until the clear ends. Each is the AND of its ready register and the
output of ``ready_reset_sync``, a core-domain reset synchronizer of its own,
whose flip-flops ``rst_n`` clears asynchronously. The ready outputs therefore fall
without waiting for a clock edge, within the bounds given in Timing budgets.

``rst_n`` also clears, at once, a reset synchronizer of its own in the APB
domain, which releases at the second ``pclk`` rising edge after ``rst_n``
rises. Until then the APB side treats the core as in reset, so even a core
reset shorter than a ``pclk`` period is seen. The APB side takes no transfer
while it is in its own reset, up to the second ``pclk`` rising edge after
``presetn`` rises. A transfer whose setup phase ends by then is taken at the
next ``pclk`` rising edge, which counts as the end of its setup phase for the
rules below. The following rules apply to APB transfers around a core reset.

* A transfer whose setup phase ends after ``rst_n`` falls and no later than
  the second ``pclk`` rising edge after ``rst_n`` rises completes with
  ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and no effect.
* A transfer whose setup phase ends later completes normally. Register
  accesses work during the table clear, and an array command waits for the
  clear to end.
* A transfer already in progress when ``rst_n`` falls completes with
  ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and no effect if the reset begins
  before the ``pclk`` edge one period ahead of the edge that completes the
  transfer. A reset that begins after that edge, in the transfer's last
  ``pclk`` cycle, after its response has been captured, does not affect the
  transfer. A reset that begins at that edge may have either outcome.

An APB reset alone (``presetn``) leaves the core running with its registers
and table unchanged. A transfer in flight is abandoned, although its core-side
operation may still complete. ``apb_pready`` is low from the first ``pclk``
rising edge after ``presetn`` falls. The first transfer after the APB reset
waits until the core side reports idle through its synchronized status.

The four-phase handshake survives either reset alone. The core side accepts a
new request only after it has seen the request low.

Every register outside the reset synchronizers uses a synchronous reset from
its domain's ``reset_sync``, because the kit has no scan flip-flop with an
asynchronous reset. Every ``clock_gate`` opens while its domain's reset is
asserted, so registers behind a gate are reset too. The synchronizer holds its
output low for two clock edges after the reset input rises, so the clock need
not run while the reset input is low.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Port
     - Definition
   * - ``core_clk``
     - ``clk``
     - 933 MHz (1,072 ps), one third of the DDR5-5600 I/O clock that is the
       chip's common reference. Drives everything but the APB bridge.
   * - ``apb_clk``
     - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``

Timing is closed at SS, 0.63 V, 100 C, with 5% OCV derate on cells and nets,
and hold also at FF. The setup uncertainty is 3% of each period, 32.2 ps for
``core_clk`` and 300 ps for ``apb_clk``. The hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` and ``test_mode`` at 0, both clocks at their functional
       periods
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns, every port
       budget 5 ns, both resets bounded by 10 ns

Only the request and acknowledge bits of the APB handshake cross between the
clocks, each through a ``sync_bit``. The address, write data and read data are
held stable by the handshake from before the request rises until the
acknowledge has been seen, so they need no synchronizer. Their paths are
limited in both directions to one ``core_clk`` period, the shorter of the two,
so that the data settles before the synchronized request or acknowledge can be
seen. The core side's idle status crosses to ``apb_clk`` through a
``sync_bit``.

Cells are RVT by default. The pick loop uses LVT, and SLVT only where a path
still fails, within the specification's limit of 25% of cells.


Scan and clock gating
=====================

Full scan uses eight chains, seven in ``core_clk`` and one in ``apb_clk``, so
no chain crosses a domain. Flip-flops are swapped and stitched by the flow's
own scan insertion. The channels' falling-edge registers become the kit's
falling-edge scan flip-flop. A chain that holds falling-edge flip-flops has
them together, behind a lock-up latch that is open while the clock is low, so
that every flip-flop is one shift stage. Both ends of every chain are
rising-edge flip-flops, which keeps the scan ports within their budgets of
half a shift period. The kit's scan flip-flop has only an inverted output, so
chains invert. The flip-flops of ``reset_sync`` are the
only ones off the chains, and ``test_mode`` bypasses the synchronizers so that
the scan controls every other reset. The scan ports stand in the RTL from the
start so that the pin plan never changes.

Clock gates are the kit's ICG cell behind ``clock_gate``, with the test enable
driven by ``scan_en``, so every gate is open during shift.


Floorplan
=========

Outline
-------

Utilization is the standard-cell area, taps included, over the core area that
the macros leave free. The outline is sized by this rule, with the
specification's aspect ratio of about 1.6:1 and the long edge north:

.. code-block:: text

   core area   = macro area + cell area / 0.50
   width       = sqrt(1.6 x core area)
   height      = core area / width

The macros take 12 x 16.72 um x 42 um = 8,427 um². With the estimated
6,400 um² of cells after scan insertion, the core is about 21,227 um², or
184 um x 115 um. The outline is fixed from the first synthesis at RTL freeze,
with the measured area at the chosen filter depth. At depth 52 the cells take
7,981 um² after the scan swap (run P3), so the core of revision A is
199.422 um x 124.200 um and its die 201.582 um x 126.360 um, with a 1.08 um
margin. Revision B keeps the height and is 191.484 um wide.

The RTL is frozen as of commit 68be697, which takes stage 0 of the
current-read flags from ``stage_lookup[0]``. Its netlist is that of run F5,
which the sign-off's RTL comparison matches to the frozen RTL: 50,749 cells
and 7,286 um² of standard cells from synthesis, and 8,242 um² of cells and
taps after placement. The outlines stand. Revision A's die of
201.582 um x 126.360 um (25,472 um²) gives a utilization of 50.4% after
placement, and revision B's of 191.484 um x 126.360 um (24,196 um²) gives
54.6% (run F5). After the freeze every RTL change needs a reason from a
report, a review or a failing test, written in its commit and run record.
Two have been made: the resolved branch's refresh and the request-filter
bit that a cancel or discard clears, both laid out in run F11.

Revision A
----------

.. code-block:: text

    north  vic_*        req_*              l1_busy  inst0_* inst1_*       |strip|
    +---------------------------------------------------------------------+----+
    | write-back queue   request filter, scheduler   compare   staging,    |    |
    |                                                          installed-  |    |
    | +-----------------+-----------------+-----------------+  tag filter, |    |
    | |G0 MY  ch  R0    |G1 MY  ch  R0    |G2 MY  ch  R0    |  picker      |    |
    | |                 |                 |                 |              |    |
    | |G0 MY  ch  R0    |G1 MY  ch  R0    |G2 MY  ch  R0    |  APB         |    |
    +-+-----------------+-----------------+-----------------+--------------+----+
    south                                                  apb_*, clocks, scan
    west: res_* on the upper west edge, beside the write-back queue

The twelve SRAMs stand in three groups of four along the south edge, abutting
from the west edge. The macro's pins lie on one long edge, so in each group the
two stacked macros west of the channel are mirrored (MY) and the two east of it
are not, and all four face one channel about 10 um wide. The channel holds the
group's falling-edge input register, the read registers and their clock gates.
A group is 16.72 + 10 + 16.72 = 43.4 um wide and 84 um tall, so the three take
about 131 um of the width. Groups abut back to back, where the macros have no
pins.

The north band, about 31 um deep, holds the write-back queue (west), the
request filter and scheduler (center) and the tag compare. The east column,
about 53 um wide in revision A, holds the staging buffer, installed-tag filter
and picker under the ``l1_busy`` and install pins, and the APB logic at its
south end beside the APB, clock and scan pins. Read buses leave each channel
northward on M5 and M7, run east on M6 over the macros, whose obstructions
cover only M1 to M4, and enter the compare from the south and west. The density
of each region is checked in both revisions at the first placement, and the
figures are given in its run record.

Revision B
----------

The direction predictor to the east takes a strip of 5% of the revision A
width off the east edge, 9.2 um for the estimated outline. Revision B keeps the
height and every north, west and south pin coordinate, and its east column
narrows to about 44 um. Its cells are placed again, and the grid and clock
tree are built again. With the same cells, utilization comes to

.. code-block:: text

   6,400 / (174.8 x 115 - 8,427) = 55%

Every north, west and south pin, and every macro, therefore lies west of 95%
of the revision A width from the first placement on.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Interfaces
     - Layer
   * - North
     - Request, first-level busy, install, victims (318 pins)
     - M5
   * - West
     - Resolved branches (98 pins)
     - M4
   * - South
     - APB, clocks, resets and test (103 pins)
     - M5
   * - East
     - None
     -

Signals route on M2 to M7. One third of the M7 tracks is reserved for the
core-to-L2 buses that cross the block. The reservation is a set of vertical
routing blockages, evenly spaced and at the same positions from the west edge
in both revisions, that no block wire or via may enter. At the 64 nm M7 pitch
the estimated revision A width holds 2,875 tracks, of which about 958 are
reserved.

Power grid
----------

The grid has M1 and M2 followpins, M5 and M6 straps, a macro grid on M5 and M6
over each SRAM's M4 supply pins, M7 strap pairs every 12.288 um between the
reserved tracks, and M8 and M9 straps that carry power across the block. M8
and M9 carry no signals, so their straps are 2 um wide, the most that the
rules allow, about 3 um apart centre to centre, and cover about two thirds of
each layer. Vias from M6 to M8 pass M7 only outside the reserved tracks. The
static drop is checked at 3% per rail, with each SRAM counted at 2.5 mW, from
the assumed bump sites on M9 that the Pombal-BTB integration notes state. The
measured drop is given in the run records.


Timing budgets
==============

A port budget is an external delay, counted from the mean clock arrival at
the port registers. Every port register lies within 30 ps of that mean
arrival. A path's budget below is the period less the setup uncertainty, the
capture setup (about 33 ps for the scan flip-flop at SS) and, for a port, the
external delay and the 30 ps port-register offset.

The SRAM has only a typical Liberty view, so its timing is derated by 10%. The
derated clock-to-output is 240 ps, and its setup and hold are 55 ps. Every
figure that rests on that view is an estimate, marked so below.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Path
     - Budget (ps)
     - Estimate, derated (ps)
   * - ``l1_busy`` to eight-way choice and 8:1 candidate select to install
       register
     - 1,072 - 430 - 32 - 33 - 30 = 547
     - 350
   * - SRAM clock to read register beside the macro
     - 1,072 - 32 - 33 - 240 = 767 for the output wire (estimate)
     -
   * - Read register to bus crossing to compare register
     - 1,072 - 32 - 33 = 1,007
     - 470
   * - Compare register to filter lookup to staging
     - 1,007
     - 370
   * - Scheduler register to falling-edge channel register
     - 536 - 32 - 33 = 471
     - 250
   * - Falling-edge input register to SRAM pins
     - 536 - 32 - 55 = 449 (estimate)
     - 150
   * - Request and victim inputs to entry register
     - 1,072 - 430 - 32 - 33 - 30 = 547
     -
   * - Resolved-branch inputs to entry register
     - 1,072 - 590 - 32 - 33 - 30 = 387
     -
   * - Install outputs, ``req_ready`` and ``vic_ready``, clock to pin
     - 1,072 - 430 - 32 - 30 = 580
     -
   * - ``res_ready``, clock to pin
     - 1,072 - 590 - 32 - 30 = 420
     -
   * - ``rst_n`` to the reset synchronizers
     - 1,072
     -
   * - ``rst_n`` to ``req_ready`` and ``vic_ready``, through the
       synchronizer's clear and the ready gate
     - 1,072 - 430 = 642
     -
   * - ``rst_n`` to ``res_ready``, through the synchronizer's clear and the
       ready gate
     - 1,072 - 590 = 482
     -
   * - ``presetn`` to the APB reset synchronizer
     - 10,000
     -
   * - APB inputs to register
     - 10,000 - 5,000 - 300 - 33 - 30 = 4,637
     -
   * - APB outputs, clock to pin
     - 10,000 - 5,000 - 300 - 30 = 4,670
     -

``rst_n`` and ``presetn`` are asynchronous inputs and carry no port budget.
Each is bounded from its pin by one period of its own clock, with the clock
latency ignored, and has no hold check, because the synchronizers retime its
release. The raw ``rst_n`` reaches only the flip-flops of ``core_reset_sync``,
of ``ready_reset_sync`` and of ``core_reset_flag_sync`` in the APB bridge, and
``presetn`` only those of ``apb_reset_sync``. The ready outputs are the only
ports that a reset reaches without a clock edge. Their paths run from the
``rst_n`` pin through the clear of ``ready_reset_sync`` and the ready gates, and take the one-period
bound less the output budget of their port.

The SRAM needs 55 ps of hold at every corner (estimate), and its twelve clock
pins are spread over 130 um. Its inputs are therefore launched on the falling
edge from a register in each channel, which gives the hold check half a
period of margin instead of a buffer chain on each of the 888 SRAM data,
address and control inputs. The SRAM clock pins are taken off the flow's macro
tree before clock tree synthesis. After it, each leaf buffer of the tree is
moved to the centre of its registers, and each SRAM clock pin gets a buffer of
its own beside the pin, fed from the net that drives the nearest register
leaf, so that the SRAM is clocked at the level of the registers around it. The
placed and routed slack of each path is given in the run records.

Each clock port drives one buffer beside its pin, and the tree is built from
that buffer's output. Without it the modelled port driver saw the whole root
net, 180 um long, to the roots of the register and clock-gate trees. Register
clusters of the tree are at most 25 um across, so that no leaf reaches across
an SRAM column.

The tree builder gives the clock gates a tree of their own, in clusters at
most 20 um across, and balances them against the registers with delay buffers
on its own estimate. Once the leaf buffers and the SRAM clock buffers are in
place, the gated subtrees are balanced again on the measured arrivals at SS.
The ungated registers are lifted by a delay chain at the root of their tree to
within 10 ps of the latest gated subtree, and each other gate gets delay cells
ahead of its clock pin. One trim then gives each gate still more than 5 ps off
the drive (``ICGx1`` to ``ICGx5``) and the chain that bring its registers
nearest the ungated registers' mean. A weaker drive is taken only while the
gate's output slew at SS stays within 80 ps or its present value.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Unit
     - Structure
     - Estimated cells
   * - Installed-tag filter, depth 64
     - 64 x 46 flip-flops, 64 region compares of 38 bits, 768 offset compares
       of 8 bits, victim clear
     - 19,000
   * - Request filter, steering, scheduler
     - 16 x 40 flip-flops, 16 region compares
     - 3,000
   * - SRAM registers and tag compare
     - 12 x 64 read and 3 x 80 input flip-flops, 12 tag and parity checks
     - 3,500
   * - Staging buffer and picker
     - 24 x 47 flip-flops, eight 24:1 candidate selects of 39 bits, two 8:1
       selects
     - 4,000
   * - Write-back queue
     - 16 x 96 flip-flops, a 16:1 select of 96 bits, entry formatting, hash
     - 3,500
   * - APB, counters, array access
     - Handshake, 12 counters of 32 bits, test registers
     - 2,500
   * - Total
     -
     - about 35,500 before repair

The installed-tag filter costs about 300 cells per entry, so even a depth of
80 gives about 40,000 cells by this count, short of the specification's
50,000. The first synthesis counts every unit. The depth is then set within
32 to 80 to come nearest 50,000, and if the design is still off that figure,
the planned size in this specification is corrected with the measured count.
No logic is added to reach a size.

The first synthesis of the complete RTL at depth 64 gave 54,141 cells, mainly
because the staging buffer's eight candidate selects (which keep the pick loop
short) and the 16-entry ordered write-back queue are larger than estimated.
The filter costs 340 to 350 cells per entry, so the depth is set to 52, the
even depth nearest 50,000 cells. The synthesis at depth 52 (run P3) gives
50,107 cells and 7,390 um² of cell area:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um²)
   * - Installed-tag filter, depth 52
     - 18,120
     - 2,861
   * - Staging buffer with the picker's candidates
     - 11,564
     - 1,514
   * - Write-back queue
     - 5,633
     - 820
   * - Request filter
     - 3,451
     - 558
   * - Tag compare
     - 3,333
     - 504
   * - Control registers
     - 2,904
     - 379
   * - SRAM wrappers (12)
     - 1,584
     - 264
   * - Array scheduler
     - 1,384
     - 188
   * - Install picker
     - 1,188
     - 149
   * - APB bridge
     - 407
     - 51
   * - Steering, channel registers, wrappers, top
     - 539
     - 93
   * - Total
     - 50,107
     - 7,390

The planned size of about 50,000 cells therefore stands, at a filter depth of
52 instead of the planned 64.
