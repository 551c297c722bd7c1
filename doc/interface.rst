====================
Pombal-BTB interface
====================

Pombal-BTB faces the fetch unit on its north edge, the back end on its west
edge, and the APB, clocks and test on its south edge. The east edge has no
pins. Every input from the fetch unit and the back end is registered on entry,
except ``l1_busy``, which feeds the install pick loop directly. Formats, the
way hash ``H`` and the internal rules referred to below are given in the
Pombal-BTB specification.

Ports
=====

A budget is an external delay counted from the mean clock arrival at the port
registers. For an input it is the time after the clock edge at which the pin
is stable. For an output it is the time that the receiver needs after the pin
before the next edge. The budgets apply in ``func``. In ``shift`` every port
has 5 ns. The resets ``rst_n`` and ``presetn`` are asynchronous and have no
budget. The constraints bound each from its pin by one period of its own
clock, as the Pombal-BTB specification states in section Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 17 8 7 8 10 50

   * - Name
     - Dir.
     - Width
     - Edge
     - Budget
     - Description
   * - ``req_valid``
     - in
     - 1
     - north
     - 430 ps
     - Request offered
   * - ``req_ready``
     - out
     - 1
     - north
     - 430 ps
     - Request accepted when high with ``req_valid``
   * - ``req_addr``
     - in
     - 48
     - north
     - 430 ps
     - Byte address of the miss, bits 47 to 10 used
   * - ``l1_busy``
     - in
     - 8
     - north
     - 430 ps
     - Per first-level bank, forbids an install beat to the bank in the next
       cycle, unregistered
   * - ``inst0_valid``
     - out
     - 1
     - north
     - 430 ps
     - Install lane 0 carries a beat
   * - ``inst0_entry``
     - out
     - 80
     - north
     - 430 ps
     - Install entry of lane 0
   * - ``inst1_valid``
     - out
     - 1
     - north
     - 430 ps
     - Install lane 1 carries a beat, only with ``inst0_valid``
   * - ``inst1_entry``
     - out
     - 80
     - north
     - 430 ps
     - Install entry of lane 1
   * - ``vic_valid``
     - in
     - 1
     - north
     - 430 ps
     - Victim offered
   * - ``vic_ready``
     - out
     - 1
     - north
     - 430 ps
     - Victim accepted when high with ``vic_valid``
   * - ``vic_entry``
     - in
     - 96
     - north
     - 430 ps
     - Victim, write-back format
   * - ``res_valid``
     - in
     - 1
     - west
     - 590 ps
     - Resolved branch offered
   * - ``res_ready``
     - out
     - 1
     - west
     - 590 ps
     - Resolved branch accepted when high with ``res_valid``
   * - ``res_entry``
     - in
     - 96
     - west
     - 590 ps
     - Resolved branch, write-back format
   * - ``apb_psel``
     - in
     - 1
     - south
     - 5 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - south
     - 5 ns
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - south
     - 5 ns
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - south
     - 5 ns
     - APB byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - 5 ns
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - 5 ns
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - south
     - 5 ns
     - APB transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - south
     - 5 ns
     - APB error, valid with ``apb_pready``
   * - ``clk``
     - in
     - 1
     - south
     -
     - ``core_clk``, 933 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - async.
     - Core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     - south
     -
     - ``apb_clk``, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - south
     - async.
     - APB reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - south
     - held at 0
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - south
     - held at 0
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - south
     - 430 ps
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - south
     - 430 ps
     - Scan chain outputs, one per chain

Request
=======

A transfer takes place at a rising edge of ``clk`` with ``req_valid`` and
``req_ready`` both high. ``req_valid`` may fall again before a transfer, and a
request that is withdrawn has no effect. ``req_ready`` is high except from the
fall of ``rst_n`` until the table clear that follows has ended, and in the
cycle before the grant of an escalated APB array access. Every accepted
request is counted in ``REQUESTS``. In the next cycle it is either dropped by
the request filter, and counted in ``REQUESTS_DROPPED``, or it becomes a demand
read. The entries that a demand read installs follow from the request filter,
steering, staging and picking rules of the Pombal-BTB specification.

First-level busy
================

``l1_busy[b]`` high in cycle t forbids an install beat to first-level bank b
(``pc[4:2]`` of the entry) in cycle t+1. The block samples ``l1_busy`` in
every cycle and keeps no other state from it. A bank that stays busy holds
back only its own entries.

Install
=======

Each lane carries at most one beat per cycle and has no ready. The first level
takes every beat at the end of the cycle in which it is on the port.
``inst1_valid`` is high only with ``inst0_valid``. The two lanes never carry
one first-level bank in one cycle. An install entry is formed from the read's
``pc[47:10]`` and the stored offset, target, type and counter, and the first
level takes target bits 47 to 32 from ``pc[47:32]``. The order of the beats
that one request causes is free. The first level must accept an install of a
branch that it already holds and overwrite its copy. Every beat is counted in
``INSTALLS``.

Victims and resolved branches
=============================

The two write-back ports behave alike. A transfer takes place at a rising
edge with valid and ready both high, and valid may fall again before a
transfer. ``vic_ready`` and ``res_ready`` are high when at least two of the
queue's 16 entries are free, an entry held in a port register counting as
queued, and low while ``rst_n`` is low and until the
table clear ends. Accepted entries are written to the array in the order
accepted, a victim before a resolved branch accepted at the same edge.

An entry is storable when its type is not 0 and ``tgt[47:32]`` equals
``pc[47:32]``. A storable entry writes the table entry built from its counter,
type, ``pc[9:2]``, ``pc[38:18]`` and ``tgt[31:2]``, with even parity, into way
``H(pc)`` of set ``pc[17:10]``. An entry that is not storable writes
``64'h0`` there and is counted in ``NOT_STORED``. Every write, storable or
not, is counted in ``VICTIMS`` or ``RESOLVED`` by its port.

At its write, a write-back of either kind removes its ``pc[47:2]`` from the
installed-tag filter and clears its quarter's bit in the request filter, so the
next request for the quarter reads the set again and installs the word just
written if it was stored. For a resolved branch this is a refresh: the first
level, which may hold an older word of the branch, receives the new target and
counter at its next request for the quarter. An entry that is not storable
follows the same rules as a stored one.

A resolved branch at the head of the queue waits for its write while a demand
or target-quarter read of its set ``pc[17:10]`` is in flight, and while a
staging bank holds entries of its quarter. APB array accesses do not hold it. The wait reads the quarter compare registered at the previous
edge: while a staging bank holds entries of any quarter, a resolved branch is
written no earlier than its second cycle at the head, and not in the cycle
after that bank was written. In each cycle in which it waits, a staging bank
that holds entries of its quarter and has no read in flight into it is
discarded: its entries are dropped at the end of the next cycle, the discard
cycle, and an entry picked in the discard cycle is still installed. The
discarded entries are not counted in ``DISCARDS``, and their quarter's bit is
cleared by the resolved branch's write. So no word of the branch read before
its write is installed after it, except one on the install port in the write's
grant cycle or picked in the discard cycle, which the write
removes from the installed-tag filter. ``l1_busy`` and reads of other sets do
not hold a resolved branch beyond those cycles. Reads of its own set granted less than five cycles
apart hold it for as long as they continue, as demand reads in every cycle hold
every write-back. Victims never wait. Write-backs accepted after a waiting
resolved branch wait with it, and a core reset loses it with the rest of the
queue.

A resolved branch's write whose branch the installed-tag filter holds in the
write's grant cycle, the install port registers included, is counted in
``REFRESHES``. With ``install_filter_enable`` or ``request_filter_enable`` at 0
these rules stand, since both filters are still kept and only their drops stop.
Nothing else is seen at the ports.

Release 1.1 differed: a resolved branch cleared its quarter's bit only when the
installed-tag filter did not hold its ``pc[47:2]``, never waited and touched
neither the filter nor the staging buffer, and 0x038 was unmapped.

APB
===

The block is an APB3 slave on ``pclk``. A transfer has a setup phase with
``apb_psel`` high and ``apb_penable`` low, then an access phase with both high
that lasts until ``apb_pready`` is high. Every transfer crosses to ``clk``
through one four-phase handshake, so ``apb_pready`` stays low for a few cycles
of both clocks, and no fixed count of wait states is promised. A transfer to an
unmapped address completes with ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and
no effect.

An ``ARRAY_COMMAND`` transfer completes only when its array operation is done,
and the array scheduler grants the operation within the bound given in the
Pombal-BTB specification, section Array scheduler. Array access is raw. Parity
is neither computed nor checked, and neither filter is touched.

``apb_pready`` is low from the first ``pclk`` rising edge after ``presetn``
falls. The first transfer after an APB reset waits until the core side is
idle.

The APB side takes no transfer while it is in its own reset, up to the second
``pclk`` rising edge after ``presetn`` rises. A transfer whose setup phase ends
by then is taken at the next ``pclk`` rising edge, which counts as the end of
its setup phase for the rules below.

The APB side sees the core in reset from the fall of ``rst_n`` until the
second ``pclk`` rising edge after ``rst_n`` rises. A transfer whose setup
phase ends after the fall of ``rst_n`` and no later than that second edge
completes with ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and no effect. A
transfer whose setup phase ends later completes normally. Register accesses
work during the table clear, and an ``ARRAY_COMMAND`` transfer waits for the
clear to end.

A core reset that begins while a transfer is in progress makes it complete
the same way, with ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and no effect,
if the reset begins before the ``pclk`` edge one period ahead of the edge
that completes the transfer. A reset that begins after that edge, in the
transfer's last ``pclk`` cycle, after its response has been captured, does not
affect it. A reset that begins at that edge may have either outcome. The effect of
each reset on the rest of the block is given in the Pombal-BTB specification,
section Resets.

Registers
=========

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes. Counters
wrap, and any write to a counter (RW0) clears it to 0 whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 9 20 12 8 51

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x7
     - [0] ``steer_enable``, [1] ``request_filter_enable``,
       [2] ``install_filter_enable``
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] table clear in progress. Writes are ignored.
   * - 0x010
     - ``REQUESTS``
     - RW0
     - 0
     - Requests accepted
   * - 0x014
     - ``REQUESTS_DROPPED``
     - RW0
     - 0
     - Requests dropped by the request filter
   * - 0x018
     - ``SET_READS``
     - RW0
     - 0
     - Set reads granted, demand and target-quarter
   * - 0x01C
     - ``INSTALLS``
     - RW0
     - 0
     - Install beats, two in one cycle counting two
   * - 0x020
     - ``DUPLICATES``
     - RW0
     - 0
     - Hits dropped at staging
   * - 0x024
     - ``DISCARDS``
     - RW0
     - 0
     - Staged entries discarded by a demand read
   * - 0x028
     - ``VICTIMS``
     - RW0
     - 0
     - Victims written to the array
   * - 0x02C
     - ``RESOLVED``
     - RW0
     - 0
     - Resolved branches written to the array
   * - 0x030
     - ``NOT_STORED``
     - RW0
     - 0
     - Write-backs not storable, written as ``64'h0``
   * - 0x034
     - ``PARITY_ERRORS``
     - RW0
     - 0
     - Ways read with bad parity, one per way per set read granted, a
       cancelled read included
   * - 0x038
     - ``REFRESHES``
     - RW0
     - 0
     - Resolved-branch writes whose branch the installed-tag filter held
   * - 0x040
     - ``ARRAY_INDEX``
     - RW
     - 0
     - [7:0] set, [11:8] way
   * - 0x044
     - ``ARRAY_DATA_LOW``
     - RW
     - 0
     - Word bits [31:0]
   * - 0x048
     - ``ARRAY_DATA_HIGH``
     - RW
     - 0
     - Word bits [63:32]
   * - 0x04C
     - ``ARRAY_COMMAND``
     - WO, reads 0
     -
     - Write 1 reads the word at ``ARRAY_INDEX`` into ``ARRAY_DATA``. Write 2
       writes ``ARRAY_DATA`` to that word. Any other value, or a way above 11,
       completes with ``apb_pslverr`` at 1 and no access.

Every register but ``STATUS`` returns to its reset value at a core reset. An
APB reset alone leaves all of them unchanged.

Conflicts
=========

Read and write of one set
-------------------------

The array takes one operation per cycle, and a read of a set and a write into
it take effect in the order granted, whatever the distance between the grants.
There is no forwarding. A read granted before a write returns the old word, and
the install carries it. A read granted after it returns the new word, so a
request whose read is granted after the write installs the written entry unless
a filter drops it. When a request and a write-back of a branch in its quarter
overlap, the order is free, and the install carries either word.

If the write is granted after the read, the write clears the quarter's bit and
removes the branch from the installed-tag filter as stated under Victims and
resolved branches, and the next request for the quarter reads the set again and
installs the written entry. A request compared in or before the write's grant
cycle is dropped if its quarter's bit is set, and the first level then keeps
its copy until its next request for the quarter. A request whose read is
granted before a resolved branch's write holds the write until the read has
been staged, and its entries of the quarter are then installed or discarded
before the write. When a request and a write-back of its quarter overlap, the
order is free.

Victim and resolved branch of one branch
----------------------------------------

Write-backs of one branch are written in the order accepted, so the array ends
with the entry accepted last. A victim and a resolved branch accepted at the
same edge are written victim first, so the resolved branch's entry remains.
Each write is counted by its own port. The victim's write removes the branch
from the installed-tag filter, so ``REFRESHES`` counts the resolved branch's
write only if the branch is picked again between the two writes.

A resolved branch that is not storable writes ``64'h0`` into way ``H(pc)``,
removes the branch from the installed-tag filter, clears its quarter's bit and
is counted in ``REFRESHES`` if the filter held the branch. Nothing of the
branch is installed after it, so the first level keeps its copy until it evicts
it.

Install and victim of one branch
--------------------------------

A victim never cancels an install. A branch that is staged or being picked when
its victim is written is still installed, with the word that its read returned.
The victim's write removes the branch from the installed-tag filter only among
the entries held in its grant cycle, so an entry filled at the end of that
cycle, by a pick of the branch in the same cycle, stays. The victim clears its
quarter's bit in every case. The first level can therefore receive a branch
once more than needed, which it must accept.

A resolved branch is never picked in its write's grant cycle, since its
quarter's staged entries have been discarded or picked by then. A branch on the
install port in that cycle is still taken by the first level, with the older
word, and is not entered into the installed-tag filter.

A request and a victim of its quarter meet at the victim's write. A request
compared before the write is dropped if the quarter's bit is set, and a request
compared after it reads the set. When the two overlap, the order is free.

Two lanes and one first-level bank
----------------------------------

The two lanes never carry one first-level bank in one cycle. When the two
first entries in picker order share a bank, lane 1 takes the next entry of
another free bank, or stays idle, and the other entry waits for a later cycle.

Two requests for one quarter
----------------------------

A demand read is granted in the cycle after its request is accepted and sets
its quarter's bit at the grant. A second request for the same quarter, accepted
at any later edge, is therefore dropped while ``request_filter_enable`` is 1,
the region is still held and the bit has not been cleared. With
``request_filter_enable`` at 0 both requests read the set, and the staging
rules of the Pombal-BTB specification decide which hits of the second are
dropped. While ``install_filter_enable`` is 1, no branch is installed twice by
the two reads.

APB array access and write-back of one word
-------------------------------------------

An APB array access and a write-back of the same word take effect in the order
granted. An APB read returns the word as of its grant, and the later of two
writes remains. Which is granted first is free while both wait, within the APB
bound. An APB write touches neither filter, so an entry written by APB into a
quarter whose bit is set is installed only after the bit has been cleared by a
later event. A word written by APB with bad parity is never a hit and counts a
parity error at each set read.

Counter write and increment
---------------------------

A write to a counter wins over an increment in the same core cycle. The counter
is cleared, and the events of that increment are lost. An event of core cycle t
is added at the end of cycle t+1, so a write that the core side performs in
cycle t+1 loses it, and a write in cycle t does not.

Configuration change and traffic
--------------------------------

A ``CONTROL`` write takes effect from the core cycle in which the core side
performs it. A request accepted around that cycle may be handled under either
value, so the order is free.

Reset and open ports
--------------------

The ready outputs fall without a clock edge when ``rst_n`` falls, within the
bounds given in the Pombal-BTB specification, section Timing budgets, and
stay low until the table clear ends, so nothing meets the clear. A transfer at
an edge less than one ``clk`` period after the fall of ``rst_n`` may be seen
as taken by its sender, and it is lost with the rest of the block's state. A
core reset empties the queue and the staging buffer, and write-backs that were
queued are lost.
