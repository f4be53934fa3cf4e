Protocol models
===============

We check the partition's protocol with two Murphi models, run by rumur. The
message model follows each read from arrival to delivery across the
controller link, with resets on both sides. The pipeline model runs the
partition of *Partition microarchitecture* cycle by cycle, with its tables and
memories, at the smallest size at which requests collide. ``make model``
generates the C checker of each model with rumur, compiles it with
``cc -std=c11 -O2 -mcx16 -pthread`` and runs it on 4 threads. Build products
go to ``build/model/``. A run fails on any error, on a cover that is not hit
and when it takes more than five minutes.

Message model
-------------

``model/rdu_messages.m`` has no clock. The wires between partition and
controller are two ordered channels with any delay: south carries commands,
data credit pulses and changes of ``mc_link_up``, north carries command credit
pulses, beats and changes of ``mc_ctrl_up``. Wires of one direction keep their
order because they have the same registers on the way. The partition keeps
its bursts with their waiter lists, attaches a read to a pending or in-flight
burst of its line until beat 0 of that burst lands, issues with a command
credit, lands beats into its landing buffer, delivers both beats to every
waiter and returns a data credit for every freed landing burst. Its link
state is in reset, waiting for a rising edge, up, or link error, by the rules
of *Partition microarchitecture*, Controller link. The controller queues
commands, moves them to DRAM (which returns a command credit), returns any
read in DRAM with a data credit as beat 0 and beat 1 back to back, and drops
everything when ``mc_link_up`` is low or in its own reset. The clients'
reorder buffers drain in request order. A partition reset (``rst_n``) also
clears the reorder buffers and drops every outstanding read.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - reads
     - unbounded
     - 3, arriving in a fixed order, each from either of 2 clients to either
       of 2 lines
   * - burst entries
     - 256
     - 3
   * - landing buffer and data credits
     - 6 bursts
     - 2 bursts
   * - controller queue and command credits
     - up to 16
     - 2
   * - messages on a wire at once
     - (latency)
     - 8
   * - resets
     - any
     - one ``rst_n`` and one controller reset per run, at any point

A message that the receiver's state does not expect is an error: beat 0 for a
burst that is not in flight, beat 0 without a free landing burst, beat 1 not
right after its beat 0, a beat of another line, a command without a command
credit, a credit above its bound, and a level message without a change of
level. Beats that arrive while the link is not up are dropped. The model
drops a beat 1 whose beat 0 came before a link error as well, where the
partition takes the burst whole (*Interface*, Controller link). The model was
not run again with the partition's rule. The model checks:

* every read gets both beats exactly once and only data of its own line;
* each client's beats leave in request order;
* no beat of a command sent before a partition reset is accepted after it;
* command credits and data credits are conserved while both levels are up
  and no level change is on the wires, and never exceed 2 and 2;
* a link error happens only after a controller reset;
* no deadlock: every state in which nothing can fire has every read returned,
  dropped by ``rst_n``, or lost to a link error.

The model assumes two rules of the environment, which the testbench's
controller model and the system must keep:

* ``rst_n`` lasts until the controller has seen ``mc_link_up`` low and every
  rise of ``mc_ctrl_up`` that it sent before that has reached the partition.
* After its own reset the controller keeps ``mc_ctrl_up`` low until every
  command and data credit that the partition sent before the fall has
  reached it, and it ignores commands and credits while ``mc_ctrl_up`` is
  low.

It leaves out the open-row table, ``DRAIN_CAP``, the cycle timing of the
pipeline, the return crossbar (beats go straight into the reorder buffer), the
register port and the controller's longest credit-to-data time.

Pipeline model
--------------

``model/rdu_pipeline.m`` advances the whole partition by one clock edge per
step, every register computed from the values of the previous cycle. It holds
the two-entry input buffer and ``req_ready``, the arrival stages A0 to A4 at
their phases, the open-row table with live counts, column live flags, list
head and tail and pending counts, the column map with its one-entry bypass,
the burst list with its pre-allocated tail entries, the waiter list with its
written flags and pre-allocated empty records, both free lists with the
two-stage search and its group skip, the issue arbiter with ``DRAIN_CAP``, the
issue pipeline and the fast path, the landing ring, the walker, the return
queue and the return register. Only the stalls of *Partition
microarchitecture*, Stalls, are in it.

The model keeps a live count per slot. The RTL keeps no such counter and
derives the same in-use condition from the column live flags and the
arrivals in flight between probe and decision. The model was not run again
after that change, so it checks the count and not the RTL's form of it.

Each step also chooses what the outside does in that cycle: a read on the
request link when ``req_ready`` is high (any of 3 rows and 2 columns, reads 0
and 2 from client 0 and read 1 from client 1), ``ret_ready``, a command credit
pulse, and which queued command the controller returns, if it holds a data
credit. The controller takes every command and owes a credit for each one
that leaves its queue. The link is up from the start, with no command credit
yet. Values that the design keeps but never uses are undefined in the model,
so that any use of them is an error: the contents of a free waiter record or
burst entry, the pointer of a column whose live flag is clear, and the row of
a free slot.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - banks and row slots
     - 16 x ``ROW_SLOTS``
     - 1 x 2
   * - rows and columns
     - 2^15 and 32
     - 3 and 2
   * - reads
     - unbounded
     - 3
   * - waiter records, burst entries
     - 256 each, groups of 16
     - 8 each, groups of 4 (2 burst entries held as tails)
   * - free-list queues and arrival thresholds
     - 8 and 4 deep, need 4 records and 3 entries
     - 4 and 4 deep, need 4 records and 3 entries
   * - landing buffer
     - 6 bursts
     - 2 bursts
   * - controller queue
     - up to 16
     - 2
   * - return queue and walker read rule
     - 4 entries, reads while at most 2 held
     - 2 entries, reads while empty
   * - ``DRAIN_CAP``
     - 0 to 15
     - 1 and 2, one run each

The return queue is scaled with its read rule (depth less 2) so that the
walker's wait for room can be reached with three reads. The model checks:

* a waiter record is written once, only while owned, and read by the walker
  only when its written flag is set; the walker stops at the chain end and
  frees the empty record without reading it;
* no index is taken twice or freed twice, none is both in the bitmap and in
  the queue, and free records carry no written flag;
* every return beat goes to a waiting read of its own line, exactly once, and
  each client's reads complete in request order;
* each SRAM sees at most one access per cycle, and every stage runs in its
  own phase;
* a slot is never given to another row while an arrival between probe and
  decision, or a burst whose beat 0 has not landed, refers to it, and a burst
  lands on a slot that still holds its row;
* a landing finds a free ring entry, beat 1 follows its beat 0, and credits
  stay within 2 and 2;
* progress: from every state a beat returns, a read is taken, or every read
  has returned and every record, entry and credit is back.

It leaves out the controller link and resets (in the message model), more
than one bank, the event pulses, the register port and a change of
``cfg_drain_cap`` while running. With three reads, ``DRAIN_CAP`` values above
2 behave as 2.

Every scenario below was reached in each pipeline run (rumur covers): an
arrival held for free records; a stall with no free slot; a slot given to
another row; a hit on a slot whose count reached zero at the end of A0; the
column map bypass; a live flag cleared by a landing in A2; an enqueue because
beat 0 lands in the decision cycle; an attach written in the landing cycle of
its burst; the walker following two attaches; the fast path; the arbiter
moving on at ``DRAIN_CAP`` = 1 and keeping its slot at 2; a second pick of a
slot reading the registered next field; a full landing buffer; a held return
register; the walker waiting for return queue room.

Results
-------

.. list-table:: Runs of ``make model`` (4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``rdu_messages``
     - 11,254,507
     - 44,168,230
     - 108 s
     - no error
   * - ``rdu_pipeline_cap1``
     - 1,417,364
     - 4,823,004
     - 123 s
     - no error
   * - ``rdu_pipeline_cap2``
     - 1,415,388
     - 4,816,266
     - 137 s
     - no error

The times include the liveness proof and depend on the load of the machine
(the pipeline runs took between 53 s and 137 s in our runs). The whole
``make model``, with generation and compilation, took about 8 minutes.

Findings
--------

Neither model found a fault in the rules of *Partition microarchitecture* as
written. To see that each rule is needed, we broke it in a scratch copy of a
model and ran the copy. Each break below gave the counterexample shown, and
each one is a directed case of the testbench (next section).

#. Command credit in the edge cycle. The controller may send its first
   ``mc_cmd_credit`` pulse in the cycle in which ``mc_ctrl_up`` rises. A
   partition that counts credits only from the cycle after the edge loses
   that credit (``invariant "command credits conserved" failed``, 6 steps).
   The partition therefore counts credits in the edge cycle too.
#. Length of ``rst_n``. A controller can raise ``mc_ctrl_up`` (here after
   its own reset) just before it sees ``mc_link_up`` fall. If the partition
   leaves reset before that rise and the fall that the controller sends next
   have reached it, the rise brings the link up and the fall gives a link
   error after a clean reset (``link error without a controller reset``, 13
   steps). The controller must therefore drop ``mc_ctrl_up`` quickly
   enough that the fall reaches the partition while ``rst_n`` is still held.
   At the minimum ``rst_n`` of 32 cycles the testbench's controller model,
   which drops ``mc_ctrl_up`` while it sees ``mc_link_up`` low, meets this.
#. Beats before the link is up. A partition that takes beats while it waits
   for the rising edge after ``rst_n`` takes a beat of a read issued before
   the reset (``beat 0 for a burst that is not in flight``, 22 steps).
#. Column map bypass. Without it, the second of two reads of one line taken
   on consecutive cycles reads the column map row before the first one's
   write and attaches through a pointer that is not valid (read of an
   undefined pointer in A3, 11 cycles).
#. Pinning at the probe. With the live count raised only at the decision, a
   second read of the same row two cycles behind the first finds the slot
   free at A0 and allocates it again (``slot given to another row while
   held``, 9 cycles).
#. Second pick of a slot. A pick two cycles after a pick of the same slot
   that reads the list head instead of the registered next field issues the
   same burst entry twice (``index freed twice``, 17 cycles).
#. Phase of a stalled arrival. An arrival that may enter A0 in either phase
   puts its A1 read and the A4 write of the arrival ahead in one cycle
   (``two column map accesses in one cycle``, 10 cycles).
#. Walker read rule. A walker that reads while the return queue holds up to
   depth less 1 overflows the queue (index out of range in the return queue, 23 cycles).

Four breaks gave no counterexample, for the reasons below.

* The landing check in A3 and the landing clear of the live flags in A2 can
  each be removed without harm, because the walker tests the first written
  flag of a burst no earlier than L + 3, and an attach decided at L or L + 1
  has written its record by then. Both stay, because they fix which reads
  attach (the outcome in *Interface*, Where requests meet, and the
  ``ATTACHES_p`` count), and they keep a margin for a faster walker. With
  the A3 check removed, only the cover of an enqueue forced by a landing
  fails.
* Arrival thresholds of 2 waiter records instead of 4 passed, because the
  search refills one index per cycle. The threshold of 4 does not rely on
  refills and stays.
* A walker that takes the next ring entry whenever it is not empty, without
  a flag that the entry was walked, passed. The walker cannot lap the ring
  onto a burst that is still being returned, because it reads only while
  the return queue is nearly empty. The walker must still tell a full ring
  from an empty one, so it keeps a landed flag per entry, cleared when it
  ends the burst, rather than comparing the ring pointers.

The model also showed that ``mc_cmd_valid`` can be high in two consecutive
cycles, a picked command in a phase 1 cycle followed by a fast-path command in
the next phase 0 cycle, so the controller must take a command in every cycle.

Bad-input check
~~~~~~~~~~~~~~~

We planted a walker that does not test the written flag (it always reads the
next record) in a scratch copy of ``model/rdu_pipeline.m`` and ran it once.
The checker stopped after 29,386 states with::

   read of undefined value in o.walker_data.request within rule "cycle"

on a 19-cycle trace in which the walker read the empty record at the end of a
chain of one read. The copy is not kept.

Directed testbench cases
------------------------

Each counterexample above is a case that the top-level testbench must run.
Cycle numbers count from the cycle in which the first request is in the
partition's input register.

#. Link up with a credit in the edge cycle: the controller raises
   ``mc_ctrl_up`` and pulses ``mc_cmd_credit`` in the same cycle, with a
   queue depth of 1. A read must be issued (``run credits``).
#. ``rst_n`` at the minimum length, asserted 3, 2, 1 and 0 cycles after a
   controller that has just left its own reset raises ``mc_ctrl_up``: the
   link must come up without a link error (STATUS link error bits clear) and
   the following reads must return (``run resets``).
#. ``rst_n`` with beats on the wires: a burst's beat 0 on ``mc_rd_*`` in the
   cycle ``rst_n`` is asserted and in each of the next 3 cycles. No beat of
   it may reach a client, and the first read after reset must return its own
   line (``run resets``).
#. Two reads of one line on consecutive link cycles into an idle partition, with
   the controller held: one command and one attach (``run attach``, offset
   0).
#. Two reads of one row at cycles 0 and 2 into an idle bank, then a read of
   a third row while the first row's burst lands: the row must keep its slot
   and no read may get another row's data (``run slots``).
#. Two bursts pending in one slot and two command credits given in
   consecutive pick cycles: two commands with different tags, each burst
   issued once (``run credits`` with a held controller, then credits
   released one per cycle).
#. A read stalled for a slot for 1, 2 and 3 cycles, resuming on its own
   phase: no SRAM wrapper assertion (``run slots``).
#. A burst with three waiters while ``ret_ready`` is low for 10 cycles: the
   walker must wait for return queue room, and every waiter gets both beats
   (``run attach`` with ``rready`` stalls).
#. Attach at the landing boundary: a second read of a line whose decision is
   at L - 1, L and L + 1 (L is the landing cycle of the first burst). At
   L - 1 it attaches, from L on it enqueues (``run attach`` offset sweep).
#. A picked command in a phase 1 cycle followed by a fast-path command in the
   next cycle: ``mc_cmd_valid`` high in two consecutive cycles, both
   accepted (``run credits``).
