Interface
=========

This is what Iris-RDU shows at its ports and registers, for the top
``iris_rdu`` and for the partition ``rdu_part`` that it places four times. The
testbench checks against it. Every signal is active high unless its name ends
in ``_n``. All ``clk`` ports change and are sampled at the rising edge of
``clk``, and all ``reg_*`` ports at the rising edge of ``reg_clk``.

Top ports
---------

In the table, N is the client or pseudo-channel number, 0 to 3.

.. list-table:: ``iris_rdu`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``axiN_arvalid``
     - in
     - 1
     - ``clk``
     - read request valid
   * - ``axiN_arready``
     - out
     - 1
     - ``clk``
     - read request accepted
   * - ``axiN_arid``
     - in
     - 6
     - ``clk``
     - request ID, returned on ``axiN_rid``
   * - ``axiN_araddr``
     - in
     - 64
     - ``clk``
     - byte address, bits 31 to 6 decoded
   * - ``axiN_arlen``
     - in
     - 8
     - ``clk``
     - beats minus one, 1 for a good read
   * - ``axiN_arsize``
     - in
     - 3
     - ``clk``
     - 5 (32 bytes a beat) for a good read
   * - ``axiN_arburst``
     - in
     - 2
     - ``clk``
     - INCR (1) for a good read
   * - ``axiN_rvalid``
     - out
     - 1
     - ``clk``
     - read beat valid
   * - ``axiN_rready``
     - in
     - 1
     - ``clk``
     - client takes the beat
   * - ``axiN_rid``
     - out
     - 6
     - ``clk``
     - ID of the request
   * - ``axiN_rdata``
     - out
     - 256
     - ``clk``
     - beat data
   * - ``axiN_rresp``
     - out
     - 2
     - ``clk``
     - OKAY (0) or SLVERR (2)
   * - ``axiN_rlast``
     - out
     - 1
     - ``clk``
     - last beat of the request
   * - ``mcN_*``
     - 
     - 
     - ``clk``
     - the south ports of ``u_partN``, renamed (``mc_cmd_valid`` becomes
       ``mcN_cmd_valid``), through buffers only
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_in``
     - in
     - 9
     - ``clk``, bit 8 ``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk``, bit 8 ``reg_clk``
     - scan chain outputs, low until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, static in test

Partition ports
---------------

The north ports face the top and are registered inside the partition, with at
most buffering between pin and flop. The one exception is ``ret_ready``, which
selects the next load of the return register (see *Partition
microarchitecture*, section Return link). The south ports face the memory
controller. Every port is on ``clk``.

.. list-table:: ``rdu_part`` north ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized reset, active low
   * - ``req_valid``
     - in
     - 1
     - request valid. Once high, it stays high with the request unchanged
       until the request is taken.
   * - ``req_ready``
     - out
     - 1
     - request taken at an edge where both are high
   * - ``req_bank``
     - in
     - 4
     - bank
   * - ``req_row``
     - in
     - 15
     - row
   * - ``req_column``
     - in
     - 5
     - column
   * - ``req_client``
     - in
     - 2
     - client
   * - ``req_slot``
     - in
     - 5
     - reorder slot of the client
   * - ``ret_valid``
     - out
     - 1
     - return beat valid
   * - ``ret_ready``
     - in
     - 1
     - beat taken at an edge where both are high
   * - ``ret_client``
     - out
     - 2
     - client of the beat
   * - ``ret_slot``
     - out
     - 5
     - reorder slot of the beat
   * - ``ret_beat``
     - out
     - 1
     - 0 or 1
   * - ``ret_data``
     - out
     - 256
     - beat data
   * - ``cfg_drain_cap``
     - in
     - 4
     - ``DRAIN_CAP``, static between register writes
   * - ``evt_arrival``
     - out
     - 1
     - one-cycle pulse for each request taken, high in the cycle after the
       edge at which the request is taken
   * - ``evt_attach``
     - out
     - 1
     - one-cycle pulse for each request attached to a burst, high in the
       cycle after the decision (A4)
   * - ``evt_issue``
     - out
     - 1
     - one-cycle pulse for each command sent, high in the cycle in which the
       command is on ``mc_cmd_*``
   * - ``evt_link_error``
     - out
     - 1
     - one-cycle pulse for a link error, high two cycles after the fall of
       ``mc_ctrl_up``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode

.. list-table:: ``rdu_part`` south ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mc_cmd_valid``
     - out
     - 1
     - one read command in this cycle
   * - ``mc_cmd_bank``
     - out
     - 4
     - bank
   * - ``mc_cmd_row``
     - out
     - 15
     - row
   * - ``mc_cmd_column``
     - out
     - 5
     - column
   * - ``mc_cmd_tag``
     - out
     - 19
     - ``{waiter chain head[18:11], slot index[10:5], column[4:0]}``, echoed
       with each beat
   * - ``mc_cmd_credit``
     - in
     - 1
     - one command credit for each cycle in which it is high
   * - ``mc_rd_valid``
     - in
     - 1
     - one returned beat in this cycle
   * - ``mc_rd_beat``
     - in
     - 1
     - 0 or 1
   * - ``mc_rd_tag``
     - in
     - 19
     - the command's tag
   * - ``mc_rd_data``
     - in
     - 256
     - beat data
   * - ``mc_rd_credit``
     - out
     - 1
     - one data credit (a free landing burst of two beats) for each cycle in
       which it is high
   * - ``mc_link_up``
     - out
     - 1
     - high while the partition is out of reset
   * - ``mc_ctrl_up``
     - in
     - 1
     - high while the controller is ready for this link

AXI behaviour
-------------

Only the read channels exist. A request is taken at a ``clk`` edge where
``axiN_arvalid`` and ``axiN_arready`` are both high. ``axiN_arready`` is low
while the client's 32 reorder slots are all in use, and from the moment
``rst_n`` is asserted until the ingress is out of reset. ``axiN_rvalid`` is
also low from the moment ``rst_n`` is asserted, and a beat that was waiting on
R is dropped with its request.

A good read has ``arlen`` = 1, ``arsize`` = 5, ``arburst`` = INCR and
``araddr[5:0]`` = 0. It returns two beats with ``rresp`` = OKAY, the lower 32
bytes of the line first, and ``rlast`` on the second. Any other request takes
a reorder slot like a good read and returns ``arlen`` + 1 beats with ``rresp``
= SLVERR, ``rdata`` = 0 and ``rlast`` on the last beat. It never reaches a
partition.

Every beat carries the ``arid`` of its request on ``rid``. The beats of a
client leave in the order in which its requests were taken, whatever their
IDs, and the beats of one request leave without another request's beats
between them. A request's slot is free again once the drain has issued its
last beat. Up to three beats can wait in the R output queue, so while R is
stalled up to 35 requests of a client can be outstanding.

Controller link
---------------

Each partition has its own link to the memory controller of its
pseudo-channel. Commands go out under command credits, and beats come back
under data credits, so neither side ever holds back a transfer with a ready
signal. Two levels tell each side whether the other is there.

.. list-table:: Link rules
   :header-rows: 1

   * - Topic
     - Rule
   * - partition level
     - ``mc_link_up`` is low during the partition's reset and high from the
       first cycle after it. It comes from a flop.
   * - link up
     - The link comes up in the cycle after the partition sees a rising edge
       of ``mc_ctrl_up`` while ``mc_link_up`` is high and there has been no
       link error since ``rst_n``. A link error leaves ``mc_link_up`` high, so
       the controller cannot see it.
   * - controller while ``mc_link_up`` is low
     - The controller discards every read that it took from this partition,
       including beats still coming back from DRAM, holds ``mc_ctrl_up`` low,
       and raises it only when ``mc_link_up`` is high and nothing from before
       is left. So no old beat can reach the partition. A level that is still
       high when the partition leaves reset is not a rising edge, and the link
       waits for the next rise. A rise that the controller sent before it saw
       ``mc_link_up`` fall must reach the partition while ``rst_n`` is
       asserted.
   * - command credits
     - Once the link is up the controller announces its command queue depth,
       at most 16, by ``mc_cmd_credit`` pulses, and returns one pulse for each
       command that leaves its queue. The controller may send its first pulse
       in the cycle in which it raises ``mc_ctrl_up``.
   * - commands
     - The partition sends at most one command a cycle (``mc_cmd_valid`` high
       for one cycle), and only while it holds a command credit.
   * - data credits
     - Once the link is up the partition sends one ``mc_rd_credit`` pulse for
       every free landing burst (6 after reset), and then one for each
       landing burst that it frees. The 6 are sent in consecutive cycles, the
       first one three cycles after ``mc_ctrl_up`` rises.
   * - beats
     - The controller sends the two beats of a burst on consecutive cycles,
       beat 0 first, with the command's tag on both, and only while it holds a
       data credit. It sends beat 0 at most 3 cycles after a credit pulse when
       it has data waiting.
   * - counting
     - Credits count only while the link is up. A command credit counts from
       the cycle in which ``mc_ctrl_up`` rises to the cycle of its fall.
   * - link error
     - A fall of ``mc_ctrl_up`` while the link is up is a link error, and the
       cycle of the fall is the first in which ``mc_ctrl_up`` is low. The
       partition pulses ``evt_link_error`` (the top keeps a sticky bit in
       STATUS), and stops sending commands and credits and taking beats
       until ``rst_n``. Commands and data credits can still appear in the two
       cycles after the fall, and none later. A beat that is on ``mc_rd_*``
       in the cycle of the fall or earlier is taken, and a burst whose beat 0
       is taken is taken whole, so its beat 1 in the next cycle is taken too.
       Every later beat is ignored. A burst whose beat 1 does not follow its
       beat 0 (a controller reset in between) is never returned. The
       partition's outstanding reads are
       lost and their records never free, so its input fills and blocks the
       request switch. Every client that has a read outstanding to that
       partition then stops, and only ``rst_n`` recovers them.

The system must therefore reset the controller only together with ``rst_n``.
A controller reset alone is a link error (see *Design review*).

For example, when ``rst_n`` is asserted while the link is up, the partition
drops ``mc_link_up``, and the controller drops ``mc_ctrl_up`` and discards its
reads. After the reset the partition raises ``mc_link_up``. Once nothing from
before is left, the controller raises ``mc_ctrl_up`` and in the same cycle
starts 16 ``mc_cmd_credit`` pulses. The link comes up, the partition sends its
six ``mc_rd_credit`` pulses, and a miss can go out as soon as the partition
holds a command credit.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata`` stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``.

The host starts a new request only after ``reg_ack`` is low, and holds its
inputs stable while ``reg_req`` is high. ``reg_ack`` is low from the moment
``reg_rst_n`` is asserted, and never rises while it is asserted. An access to
a register of the ``clk`` domain crosses to ``clk`` and back, so its
``reg_ack`` comes a few ``reg_clk`` cycles later than one to ID or CONTROL.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x49524455
     - block ID ("IRDU")
   * - 0x04
     - CONTROL
     - RW
     - 0x00000008
     - [3:0] ``DRAIN_CAP``, bursts that the issue arbiter takes from one row
       before it moves on (0 behaves as 1). Other bits read 0.
   * - 0x08
     - STATUS
     - RO
     - 
     - [3:0] link up, bit p for partition p. [7:4] link error, bit 4 + p
       for partition p, sticky until ``rst_n``. [8] main domain out of reset.
       Other bits read 0.
   * - 0x10 + 16p
     - ARRIVALS_p
     - RO
     - 0
     - requests taken by partition p, 32 bits, wraps
   * - 0x14 + 16p
     - ATTACHES_p
     - RO
     - 0
     - requests attached to a burst by partition p
   * - 0x18 + 16p
     - ISSUED_p
     - RO
     - 0
     - commands sent by partition p
   * - other
     - 
     - RO
     - 0
     - read 0, writes ignored

In the table, p is 0 to 3, so ARRIVALS_0 to ARRIVALS_3 are at 0x10, 0x20, 0x30
and 0x40. ID and CONTROL are held on the ``reg_clk`` side. STATUS and the
counters are in the ``clk`` domain, reset by ``rst_n``, and are read through
a held-data handshake, so a read returns a value that the counter held at some
point between ``reg_req`` rising and ``reg_ack`` rising. A CONTROL write
reaches the partitions through the same kind of handshake after ``reg_ack``.
The crossing is described in *Top level*.

Where requests meet
-------------------

The cases below are those in which two requests, or a request and an event,
meet on one line or one resource. Each gives the outcome, or says that the
order is free. Cycle-level rules are those of *Partition microarchitecture*,
sections Attach or enqueue, Live count and pinning, Landing and fan-out, and
Stalls.

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Two clients read one line in one cycle.
     - Both requests go to the same partition. The order in which the
       request switch passes them is free (round robin). The first enqueues a
       burst, and the second, two or more cycles behind, attaches to it if
       its decision comes before beat 0 of that burst lands, and otherwise
       enqueues a burst of its own. Each client gets both beats of the line,
       in its own request order.
   * - One client reads one line twice.
     - As above, and the beats return in request order.
   * - Two partitions return beats for one client in one cycle.
     - The crossbar's round robin takes one per cycle, in a free order. The
       reorder buffer restores the request order on R.
   * - A read decides to attach in the cycle in which its burst leaves the
       queue head.
     - It attaches and gets that burst's data. The issue reads only the burst
       entry, whose chain head was fixed at enqueue, and the attach writes
       only the end of the chain and the column map.
   * - A read decides in the cycle in which beat 0 of the burst lands (the
       cycle after beat 0 is on ``mc_rd_*``).
     - It does not attach. The landing wins, the read enqueues a new burst,
       and the line is read from DRAM again. A read decided one cycle earlier
       attaches and is served from the landing burst.
   * - A row slot's last burst lands while an arrival holds the slot.
     - The slot is not freed. An arrival holds its slot in use from its
       probe to its decision, so the slot stays with its row until that
       arrival is decided. A read of another row in that bank takes another
       free slot or waits.
   * - All row slots of a bank are in use and a read needs a new row there.
     - The read waits at the head of the partition's input and retries every
       two cycles until a slot frees, which happens when the slot's bursts
       have landed. Reads behind it wait too, whatever their bank.
       ``req_ready`` falls when the input buffer is full.
   * - Waiter records or burst entries run short.
     - The arrival waits at the head of the input until the free lists hold 4
       records and 3 entries, then goes on. Records come back as the fan-out
       walks, entries at each issue. With at most 128 reads outstanding per
       partition, burst entries never run short, and waiter records only when
       nearly all 128 are in one partition.
   * - A client's 32 reorder slots are in use.
     - ``axiN_arready`` is low and the request waits at the port until a slot
       frees (*Top level* gives the cycle). Other clients go on.
   * - No command credit.
     - Nothing is sent. Bursts stay pending, and stay attachable, and
       arrivals go on until their tables fill. The arbiter resumes in its
       first pick cycle with a credit.
   * - A miss reaches A4 two cycles after the arbiter picked the last pending
       burst, so it takes the fast path.
     - Its command is on ``mc_cmd_*`` one cycle before the picked one. So
       commands, even those of one row, do not always leave in the order in
       which they were queued.
   * - No data credit.
     - The controller holds its beats. The fan-out never waits on a client,
       because each reorder buffer has room for every beat of the client's
       outstanding reads, so landing bursts free and credits return.
   * - A CONTROL write while a row is being drained.
     - The new ``DRAIN_CAP`` applies from the arbiter's first pick after it
       arrives. The run count in progress is kept. The cycle of arrival,
       relative to traffic, is free.
   * - A register access while ``rst_n`` is asserted.
     - ID and CONTROL work as usual, and a CONTROL write is kept and sent to
       the main domain after the reset. An access to STATUS or a counter
       completes with ``reg_rdata`` = 0.
   * - ``rst_n`` is asserted while a read of STATUS or a counter waits for
       the main domain.
     - The read completes, with ``reg_rdata`` either 0 or the value that the
       register held before the reset. Which of the two is free. Either is
       a whole value, never a mix of old and new bits.
   * - Traffic while ``reg_rst_n`` is asserted.
     - No register access completes. Traffic goes on with the last
       ``DRAIN_CAP``, and after the reset CONTROL = 8 is sent again. A host
       access cut by the reset is abandoned, and the host repeats it after the
       reset, starting with ``reg_req`` low.
   * - An access or a request in the first cycle after a reset ends.
     - It is taken as usual once the port's ready or acknowledge allows it. No
       port takes a transfer earlier.
   * - A write to a line by another path while reads of that line are in
       flight.
     - See the write-ordering rule below.

Write ordering
~~~~~~~~~~~~~~

Iris-RDU has read ports only. A read taken while an earlier read of the same
line is pending or in flight may attach to it and return the data that the
earlier read fetched, which can be older than a write that completed in
between. This holds even for a read taken after the write was issued, because
the controller may still execute that read before the write.

The system must therefore acknowledge a write to a line only when both of the
following hold:

* no read of that line that the controller executed before the write still
  has beat 0 to send,
* no read of that line that Iris-RDU took before the acknowledge is still
  pending.

A read can attach only to a burst whose beat 0 has not landed, so a read taken
after the acknowledge never returns data from before the write. The testbench
has no write path, so this rule is not exercised in simulation.
