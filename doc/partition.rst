Partition microarchitecture
===========================

The partition ``rdu_part`` serves one pseudo-channel. It takes one two-beat read
every two cycles from the request link, finds out whether a read of the same
64-byte line is already queued or in flight, and either attaches the new read to
that burst or queues a new burst behind the other bursts of its DRAM row. The
issue arbiter sends the queued bursts to the memory controller a row at a time.
When a burst's data comes back, the fan-out sends both beats to every read that
waits on that burst, one beat per cycle on the return link.

The partition holds three single-port SRAMs and keeps everything that changes
more often than once per two cycles in flops.

.. list-table:: Partition state
   :header-rows: 1

   * - Structure
     - Storage
     - Contents
   * - Open-row table
     - flops, 16 banks x ``ROW_SLOTS`` slots
     - per slot: row, column live flags (32), burst-list head and tail,
       pending-burst count
   * - Column map
     - ``fakeram7_64x256``, one row per slot
     - per column an 8-bit waiter pointer (the empty record at the end of the
       chain of that column's attachable burst)
   * - Burst list
     - ``fakeram_256x64``
     - one entry per queued burst: bank, row, column, waiter chain head, next
       entry
   * - Waiter list
     - ``fakeram7_256x32``
     - one record per read: client, reorder slot, next record
   * - Written flags
     - 256 flops
     - one per waiter record, set when an arrival writes the record
   * - Free lists
     - two 256-bit bitmaps in flops
     - free waiter records and free burst entries
   * - Landing buffer
     - flops, 6 bursts x 2 beats x 256 bits
     - returned data until the fan-out has sent it to every waiter

The slot index is ``bank * ROW_SLOTS + row slot`` (6 bits). With ``ROW_SLOTS``
of 3 the column map uses 48 of its 64 rows (all 64 at the accepted value of 4).

Record formats
--------------

.. list-table:: Burst entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - bank
   * - 18:4
     - row
   * - 23:19
     - column
   * - 31:24
     - waiter chain head
   * - 39:32
     - next entry of the row's list
   * - 63:40
     - zero

.. list-table:: Waiter record (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - next record of the chain
   * - 12:8
     - reorder slot of the client
   * - 14:13
     - client
   * - 31:15
     - zero

The command tag is ``{waiter chain head[18:11], slot index[10:5], column[4:0]}``.
The controller returns it with each beat, so a landing needs no burst-list read.

Two-cycle slot
--------------

A free-running phase flop divides time into two-cycle slots. It is 0 in the
first cycle after reset and toggles every cycle. Every SRAM access is tied to
one phase, so each macro sees at most one access per cycle and at most one
read and one write per slot.

.. list-table:: SRAM accesses by phase
   :header-rows: 1

   * - Macro
     - Phase 0
     - Phase 1
   * - Column map
     - read by the arrival in its probe stage (A1)
     - row write by the arrival in its write stage (A4)
   * - Burst list
     - read of the head entry by the issue pipeline
     - write of the new tail contents by an enqueue (A4)
   * - Waiter list
     - read of the next record by the fan-out walker
     - write of the arrival's record (A4)

Each SRAM wrapper holds an immediate assertion that the macro sees at most one
access in a cycle. It is active in every simulation.

Arrival pipeline
----------------

An arrival moves through the stages below. Cycle numbers count from the top's
ingress register (cycle 0). The request switch (cycle 1) and the top's link
register (cycle 2) come first, so a request is in the partition's input
register in cycle 3. Stage A0 runs only in phase 1 cycles, which puts A1 and
A3 in phase 0 and A4 in phase 1.

.. list-table:: Arrival stages
   :header-rows: 1

   * - Stage
     - Cycle
     - Phase
     - Work
   * - input
     - 3
     - any
     - two-entry input buffer, head at its output; ``req_ready`` is a flop
   * - A0 compare
     - 3 or 4
     - 1
     - read the bank's slots, compare rows, note free slots, check the free
       lists, load the probe register
   * - A1 probe
     - A0 + 1
     - 0
     - choose the hit slot or the first free slot, pin it (held in use up to
       the decision), write the row on an allocation, read the column map
       row, pop the input buffer; on no slot, drop the probe and retry from
       A0 two cycles later
   * - A2 column data
     - A1 + 1
     - 1
     - column map data out; register it, register the bypass flag and the
       slot's column live flags
   * - A3 decision
     - A1 + 2
     - 0
     - attach or enqueue, take free records, register the waiter write, the
       column map row and the burst entry
   * - A4 write
     - A1 + 3
     - 1
     - write the waiter record, the column map row and (unless the fast path
       takes the burst) the burst entry; set the written flag

Consecutive arrivals are at least two cycles apart in every stage, and the
distance is always even from A0 on.

Open-row table probe
--------------------

A0 selects the ``ROW_SLOTS`` slots of the request's bank and compares their
rows with the request's row. A slot is in use while any of its column live
flags is set or an arrival between probe and decision holds it, so no separate
valid bit is kept. A0 registers one hit flag and one free flag per
slot of the bank.

A1 takes the hit slot, or if there is none the lowest free slot. The arrival
holds the chosen slot from the end of A1, and on an allocation its row is
written at the same edge. A1 follows A0 of the same arrival by one cycle, so
the table can change between them in one way only: a landing can clear the
slot's last live flag at the end of A0. A hit on that slot is still correct,
because the row is unchanged and only this pipeline allocates, and the
arrival's hold from A1 on takes the slot back into use. The previous arrival
allocated in its own A1, at least two cycles earlier, which A0 has already
seen, so two slots of one bank never hold the same row.

When the bank has neither a hit nor a free slot, A1 drops the probe and the
request stays at the head of the input buffer. A0 runs again in the next phase
1 cycle, so a stalled arrival resumes only on its own phase.

Live count and pinning
----------------------

The table keeps no live counter. Its in-use condition is the same as a live
count above zero, where the live count of a slot is the number of its bursts
whose beat 0 has not landed, plus the arrivals that have probed it and not yet
been decided. The pipeline model of *Protocol models* keeps this count, which
changes as follows.

.. list-table:: Live count updates
   :header-rows: 1

   * - Event
     - Cycle of the update
     - Change
   * - probe of the slot
     - end of A1
     - +1
   * - decision is an attach
     - end of A4 (one cycle after the decision)
     - -1
   * - beat 0 of one of its bursts lands
     - end of the landing cycle
     - -1

An enqueue leaves the count as it is, because the arrival's +1 now stands for
its burst. An attach holds the slot until one cycle after its decision, which
only pins the slot one cycle longer. All three updates can hit one slot in the
same cycle, so the count moves by +1 to -2. A slot is free exactly when its
count is zero. At that point it has no pending burst, no attachable burst
(all column live flags are clear) and no arrival in flight, so it can be given
to another row at once. Because the count includes the arrivals between probe
and decision, a slot cannot be freed and given to another row while an
arrival still holds it.

The table derives the same condition from flags it already has. Every burst
whose beat 0 has not landed is the attachable burst of its column, so its
column live flag is set from the end of its A3 to the end of its landing
cycle. The count is therefore above zero exactly when one of the slot's 32
flags is set or an arrival in A2 or A3 holds the slot, and the in-use flag of
each slot is the OR of these terms. An attach needs no term of its own in A4,
because the column it attached to is still live in that cycle.

Column map and its bypass
-------------------------

A1 reads the slot's column map row in phase 0. The macro registers its output,
so the row is on ``rd_out`` in A2, and A2 registers it again before any logic.
In A2 the slot's 32 column live flags are also selected and registered, with
the clear of a beat 0 landing in that same cycle already applied.

Every arrival writes its slot's whole row in A4, because the macro has no bit
mask. The next arrival, two cycles behind, reads the column map in the cycle
before that write. So A2 registers a bypass flag that is set when the column
map write in that same cycle (the arrival ahead, in its A4) is to the same slot.
In A3 the registered write data of the arrival ahead then replaces the row read
from the macro. One entry is enough, because an arrival four or more cycles
ahead has written before the read.

Attach or enqueue
-----------------

A3 selects the column's pointer from the (bypassed) row and the column's live
flag. The read attaches when the flag is set and no beat 0 of a burst with the
same slot and column lands in this cycle. Otherwise it enqueues a new burst.

.. list-table:: Decision outcomes
   :header-rows: 1

   * - Outcome
     - Waiter records taken
     - Waiter write (A4)
     - Column pointer after
     - Other updates
   * - attach
     - F0
     - at the old pointer E: ``{client, slot, next = F0}``
     - F0
     - ``evt_attach``
   * - enqueue
     - F0, F1
     - at F0: ``{client, slot, next = F1}``
     - F1
     - column live flag set (end of A3); burst entry at the row's tail (A4)

F0 and F1 are the first two entries of the waiter free-record queue. In both
cases the new column map row is the A3 row with the column's pointer replaced,
registered in A3 and written in A4.

The landing check closes the one race between attach and return. The walker
must never reach the end of a chain while an attach to that chain is still
to be written. An attach decided in cycle L - 1 writes its record and sets its
written flag by the end of cycle L, and the walker tests the first written flag
of the burst no earlier than cycle L + 3. An arrival decided in cycle L or
later sees the column as not live and enqueues.

The decision is not checked against the issue. An attach writes only the empty
record at the end of the chain and the column map, while the issue reads only
the burst entry, whose chain head was fixed at enqueue, so a burst can leave
the queue head in the same cycle as an attach to it. A burst that is decided
in A3 and leaves by the fast path in A4 never enters the list (see the issue
arbiter). An enqueue into a list whose head leaves in the same cycle writes the
tail entry while the issue read the head entry, and these are different
entries because the list was not empty. The pending count takes the +1 and the
-1 in the same cycle.

Burst list
----------

Each slot owns a linked list of its queued bursts with a pre-allocated empty
tail entry. After reset, slot s has head = tail = entry s, and entries 0 to
``BANKS * ROW_SLOTS - 1`` are held as tails and are not in the free list. An
enqueue writes the burst into the tail entry with next = B0, the first entry of
the burst free-entry queue, and makes B0 the new tail, so an append is one
write. A slot keeps its tail entry when it falls out of use, so the next row to
use the slot starts with an empty list.

The issue reads the head entry, frees it and makes its next field the new head.
The pending count of the slot (0 to 32, because every pending burst is the
attachable burst of its column) is incremented by the enqueue in A4 and
decremented when the arbiter picks the slot. The pending flag of a slot is set
while its count is not zero.

Each slot holds its head and tail XORed with its own index, so the reset
value (entry s) is zero in every slot and comes from the shared write data.
The reads undo the XOR after the slot select.

Waiter list and written flags
-----------------------------

Every read owns one waiter record. The chain of a burst starts at the record of
the read that enqueued it and ends in an empty record, which is the column map
pointer while the burst is attachable. A record is written once, by its
arrival in A4, and read once, by the walker.

A written flag per record, in flops, is set at the end of the arrival's write
(A4) and cleared when the walker frees the record. The walker stops at a next
pointer whose flag is clear, frees that empty record without reading it, and
moves to the next burst. This keeps one read per record and no read of the
empty record.

Free lists
----------

Each free list is a 256-bit bitmap with a two-stage find-first and a small
queue of found indices in front of its users.

.. list-table:: Free lists
   :header-rows: 1

   * - List
     - Free at reset
     - Queue depth
     - Taken per arrival
     - Returned
   * - waiter records
     - 0 to 255
     - 8
     - 1 (attach) or 2 (enqueue) in A3
     - up to 2 per cycle by the walker
   * - burst entries
     - ``BANKS * ROW_SLOTS`` to 255
     - 4
     - 1 in A4, unless the fast path takes the burst
     - 1 per issue

The first search stage registers, for each of 16 groups of 16 bits, whether the
group has a free bit and the lowest free bit in it. The second stage picks the
lowest group, forms the index, pushes it into the queue and clears its bit.
The first stage ran on the bitmap of the previous cycle, so the second stage
skips the group it allocated from in the previous cycle. A group is skipped for
one cycle at most, so the list still supplies one index per cycle while
another group has a free bit. A new index is searched for while the queue holds
fewer than its depth.

A0 lets an arrival on only when the waiter queue holds at least 4 indices and
the burst queue at least 3. The arrivals ahead of it in A2 and A4 can take at
most 2 waiter records and 2 burst entries before it does, so these limits
cover it without counting refills.

Issue arbiter
-------------

The arbiter works in the two phases of the slot. In phase 0 it registers the
round-robin candidate (the lowest pending slot above the current slot, or else
the lowest pending slot) and whether it will stay on the current slot. Pending
flags change only at the end of phase 1 cycles, so these registered values are
exact in the following phase 1 cycle, and the pick itself is only a select.

In phase 1 the arbiter picks when it holds a command credit and the link is
up. It keeps the current slot while that slot has a pending burst and fewer
than ``DRAIN_CAP`` bursts have been taken from it in a row, and otherwise
takes the candidate and restarts the run count at 1. ``DRAIN_CAP`` comes from
``cfg_drain_cap``, and a value of 0 behaves as 1. A pick decrements the slot's
pending count and takes a command credit. After reset there is no current
slot, so the first pick takes the lowest pending slot.

.. list-table:: Issue pipeline
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - P
     - 1
     - pick slot, take credit, pending count - 1
   * - P + 1
     - 0
     - read the burst entry at the slot's head
   * - P + 2
     - 1
     - entry on ``rd_out``, registered
   * - P + 3
     - 0
     - new head = next, free the old head entry, load the command register
   * - P + 4
     - 1
     - command on ``mc_cmd_*``

A pick of the same slot in P + 2 reads in P + 3, before the head update of the
first pick, so its read address is taken from the registered entry's next
field. A later pick of the slot finds the head already updated.

The fast path sends a burst straight from the A4 registers when nothing is
pending in any slot, which also means that its own row list is empty and the
arbiter picks nothing in that cycle. It needs a command credit and the link to
be up. The command register is then loaded at the end of A4, and the burst is
neither written to the list nor counted as pending. Fast-path commands appear
in phase 0 cycles and picked commands in phase 1 cycles, so the two never
compete for the command register, and at most one of them takes a credit in a
cycle. A fast-path command changes neither the current slot nor the run count.

Uncontended miss latency
------------------------

.. list-table:: Cycles of a miss with no other traffic
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - top ingress register
   * - 1
     - request switch
   * - 2
     - top link register
   * - 3
     - partition input register, A0 when this is a phase 1 cycle
   * - 4
     - A1 probe, column map read
   * - 5
     - A2 column data
   * - 6
     - A3 decision
   * - 7
     - A4, fast path loads the command register
   * - 8
     - command on ``mc_cmd_*``

A request that reaches the input register in a phase 0 cycle waits one cycle
for A0, so an uncontended miss reaches ``mc_cmd_*`` in 8 or 9 cycles, within
the specification's limit of 12. A burst that goes through the arbiter instead
is sent 6 cycles after A4 at the earliest (pick, read, register, command).

Controller link
---------------

Every south input is registered before use and every south output comes from a
flop.

.. list-table:: Link state
   :header-rows: 1

   * - Signal or state
     - Rule
   * - ``mc_link_up``
     - 0 during reset, 1 from the first cycle after the partition's reset
   * - link up
     - set in the cycle after a rising edge of ``mc_ctrl_up`` seen while
       ``mc_link_up`` is 1. The registered level resets to 1, so a level that
       is already high after reset must fall and rise again
   * - link error
     - a falling edge of ``mc_ctrl_up`` while the link is up. Pulses
       ``evt_link_error``, clears link up and holds until reset
   * - command credits
     - 0 to 16. One credit per cycle with ``mc_cmd_credit`` high, counted while
       the link is up and also in the cycle the rising edge is seen. A pick
       or a fast-path command takes one. A flop holds whether the count is
       above zero, for the arbiter
   * - data credits
     - 6 pulses of ``mc_rd_credit`` after the link comes up, then one pulse for
       every landing burst that the fan-out frees. Sent only while the link is
       up
   * - beats
     - taken from the input register while the link is up. Beat 1 is also
       taken in the cycle after its beat 0 was taken, whatever the link
       state, so a link error never splits a burst

Note that the controller may pulse ``mc_cmd_credit`` in the cycle in which it
raises ``mc_ctrl_up``, because the partition counts credits from the cycle it
sees the rising edge.

Landing and fan-out
-------------------

The landing buffer is a ring of 6 bursts. A burst lands when its beat 0 is in
the partition's controller input register (the landing cycle L). Beat 0 is
written into the ring entry at the write pointer together with the tag's
waiter chain head, the write pointer advances, and the landing clears the
column live flag of the tag's slot and column. When an enqueue to the same
slot and column sets that flag in the same cycle, the set wins, because the
flag then stands for the new burst. If the clear won, no read could attach to
the new burst, and the slot could fall out of use while that burst is
pending. Beat 1 arrives in the next cycle and goes to the same entry. Every beat
register of the buffer has its own clock gate, enabled only in the cycle it is
written.

The walker takes the landed bursts in ring order. It reads a waiter record in a
phase 0 cycle and has the registered record two cycles later, in the next phase
0 cycle. There it pushes ``{client, slot, last}`` into a four-entry return
queue, frees the record, and tests the written flag of the next record. When
the flag is set, it reads the next record in the same cycle. When it is clear,
it frees that empty record, ends the burst, and reads the head of the next
landed burst in the same cycle. A burst with one waiter therefore takes two
cycles of the walker, which matches one beat per cycle out. The walker reads
only while the return queue holds at most two entries, so the two records that
can be in flight always find room.

The return stage sends beat 0 and then beat 1 of the queue's head record from
the landing buffer to the return link, one beat per cycle while the spare
return register is empty, and pops the record after beat 1. It starts on a
ring entry only once the entry's beat 1 has landed, which in normal operation
is at least three cycles earlier (X + 2 in the table below). A burst cut by a link error after its beat 0 is
therefore never returned, and its reads are lost with the partition's other
outstanding reads. The beat is
copied into the main or the spare return register at that edge, so after beat
1 of the last record of a burst the ring entry is free and one data credit goes
back to the controller in the next cycle.

With the controller's longest credit-to-data time of 3 cycles, a ring entry
takes at most 11 cycles from one beat 0 on ``mc_rd_*`` to the next beat 0 that
uses it, so the 6 entries carry one burst every two cycles (6 x 2 = 12). The
spare register adds no cycle to this loop, because with ``ret_ready`` high a
beat goes straight into the main register.

.. list-table:: Landing ring round trip
   :header-rows: 1

   * - Cycle
     - Event
   * - X
     - beat 0 on ``mc_rd_*``
   * - X + 1
     - landing cycle, beat 0 written to the ring
   * - X + 2 or X + 3
     - walker reads the chain head (phase 0)
   * - X + 4 or X + 5
     - record registered, pushed to the return queue
   * - X + 5 or X + 6
     - beat 0 loaded into the main return register (on ``ret_*`` from the
       next cycle)
   * - X + 6 or X + 7
     - beat 1 loaded into the main return register (on ``ret_*`` from the
       next cycle), ring entry freed
   * - X + 7 or X + 8
     - ``mc_rd_credit`` pulse
   * - X + 10 or X + 11
     - next beat 0 on that credit, at the latest

Return link
-----------

``ret_*`` come straight from the main return register, and a spare register of
the same width sits behind it. The fan-out sends a beat only in a cycle in
which the spare register's valid flag (a flop) is clear, so neither the walker,
the return queue nor the data credits depend on ``ret_ready``.

The pin selects only between two next states of the pair that are formed from
flops, and it reaches nothing but the valid flag, the spare flag and the data
inputs of the main register. The two clock gates of the pair open on flop
terms alone. The spare register's gate opens for every beat sent while the main
register is full, and the spare flag decides whether that copy is kept.

.. list-table:: Return register pair at a clock edge
   :header-rows: 1

   * - Main
     - Spare
     - ``ret_ready``
     - Main after the edge
     - Spare after the edge
   * - empty
     - empty
     - any
     - the fan-out's beat, if one is sent
     - empty
   * - full
     - empty
     - high
     - the fan-out's beat, if one is sent, else empty
     - empty
   * - full
     - empty
     - low
     - held
     - the fan-out's beat, if one is sent
   * - full
     - full
     - high
     - the spare's beat
     - empty
   * - full
     - full
     - low
     - held
     - held

With ``ret_ready`` held high the spare register stays empty and the link
carries one beat per cycle. When ``ret_ready`` falls, at most one more beat goes
into the spare register and the fan-out then waits. When ``ret_ready`` rises
again, the main register takes the spare's beat and the fan-out resumes in the
next cycle without a gap on the link.

``req_ready`` is a flop that is set only when the input buffer can take a
request even if nothing leaves it in that cycle.

Stalls
------

.. list-table:: Stalls
   :header-rows: 1

   * - Stall
     - Where it holds
     - Resumes
   * - no hit and no free slot in the bank
     - request at the head of the input buffer
     - A0 of the next phase 1 cycle
   * - fewer than 4 free waiter records or 3 free burst entries queued
     - same
     - same
   * - no command credit or link not up
     - bursts stay pending in their lists
     - the arbiter's next phase 1 cycle with a credit
   * - return queue full
     - walker
     - next phase 0 cycle with room
   * - ``ret_ready`` low
     - return register pair, then the fan-out once the spare register is full
     - the edge at which ``ret_ready`` is high

No stall stops the issue or the fan-out, and every stall of an arrival waits
for issue or fan-out progress alone, so the partition cannot deadlock as long
as the controller returns its credits and beats.

Reset
-----

Every flop that holds control state resets synchronously on the partition's
own registered copy of ``rst_n`` (bypassed from the pin in test mode). After
reset the open-row table is empty, every list is empty with its tail at entry
s, every waiter record is free, the landing buffer is empty, and the link waits
for the controller's rising edge. The data fields (rows, landing buffer, SRAM
contents) are not reset because nothing reads them before they are written.

Clock gating
------------

Register groups that are written rarely sit behind the clock-gate wrapper,
whose enable is ORed with the partition's reset, so that their synchronous
reset still takes effect.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - landing buffer beats
     - 12
     - the beat is written
   * - open-row table rows
     - one per slot
     - the slot is allocated
   * - burst-list heads and tails
     - two per slot
     - an issue or an enqueue on the slot
   * - A4 decision registers
     - 1
     - a decision in A3
   * - main return data register
     - 1
     - the fan-out sends a beat or the spare register is full
   * - spare return data register
     - 1
     - the fan-out sends a beat while the main register is full

The SRAM wrappers and the free lists carry immediate assertions (one access
per cycle, no take beyond the queued indices). They are left out of synthesis
by the ``SYNTHESIS`` macro.

Size
----

The figures below come from a generic Yosys synthesis of the RTL mapped with
ABC onto the kit's LVT cells at the slow corner. They are a first estimate
and not the flow's synthesis, and they do not include scan, hold buffers or
repair buffering.

.. list-table:: First size estimate
   :header-rows: 1

   * - ``ROW_SLOTS``
     - Cells
     - Flops
     - Open-row table cells
   * - 4
     - 33,038
     - 10,487
     - 10,394
   * - 3
     - 29,200
     - 9,365
     - 7,861

The design uses ``ROW_SLOTS`` = 3, for which the flow's synthesis gives
33,364 cells and 9,577 flops (run P5 in *Runs*). *Specification*, Sizes,
compares this with the plan.

The mapped logic has at most 13 cell levels between flops before buffering.
The deepest paths are the pending-count updates, the free-list queues and the
issue arbiter's candidate.
