Top level
=========

The top ``iris_rdu`` takes the clients' reads, gives each one a reorder slot,
steers it by pseudo-channel to one of the four partitions, and returns the
partitions' beats to each client in request order. Around that data path sit
the register port on ``reg_clk``, the event counters, one reset synchronizer
per clock domain and the clock gates. The controller ports ``mcN_*`` are wired
straight to the ``mc_*`` ports of ``u_partN``. The top taps ``mcN_link_up``
and ``mcN_ctrl_up`` for STATUS, and has no other logic on them.

Units
-----

.. list-table:: Units of ``iris_rdu``
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``gen_client[N].u_ingress``
     - ``rdu_ingress``
     - AR port of client N: slot ring, per-slot record (``arid``, length,
       bad flag), request check and decode, ingress register
   * - ``u_request_switch``
     - ``rdu_request_switch``
     - one input register per client, one round-robin arbiter and one link
       register per partition
   * - ``u_part0`` to ``u_part3``
     - ``rdu_part``
     - the partitions, one per pseudo-channel
   * - ``u_return_crossbar``
     - ``rdu_return_crossbar``
     - one input register per partition, one round-robin arbiter and one
       write register per client
   * - ``gen_client[N].u_reorder_buffer``
     - ``rdu_reorder_buffer``
     - reorder SRAM of client N (``u_ram``, four ``fakeregfile_64x64``),
       arrival flags, in-order drain, R output queue
   * - ``u_event_counters``
     - ``rdu_event_counters``
     - the twelve event counters, link up and sticky link error
   * - ``u_reg_port``
     - ``rdu_reg_port``
     - register file on ``reg_clk`` and its two crossings to ``clk``
   * - ``u_main_reset_sync``, ``u_reg_reset_sync``
     - ``rdu_reset_sync``
     - reset synchronizers of ``clk`` and ``reg_clk``

Every register between two units is a two-entry skid register
(``rdu_skid_buffer``), so the ready of every link is a flop and never depends
on the ready downstream in the same cycle. A skid register passes one transfer
per cycle. Its ready is low while its logic is in reset.

Valid, state, pointer and counter flops reset synchronously. The only
asynchronous flops are the two in each reset synchronizer. Payload registers
(addresses, slot records, return data, the R data, the held read data of the
register port) have no reset, because a valid flag always qualifies them.

Request path
------------

A request is accepted at an edge where ``axiN_arvalid`` and ``axiN_arready``
are both high. The ingress then takes the next slot of the client's ring of
32, in order from slot 0 after reset, and writes ``arid``, ``arlen`` and the
bad flag into that slot's record. A good read (see *Interface*) enters the
ingress register with ``{pseudo-channel, bank, row, column, slot}``. A bad
request enters no register at all, because the reorder buffer answers it from
its slot record.

.. list-table:: Request stages (no contention)
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - ingress register (``gen_client[N].u_ingress.u_ingress_register``)
   * - 1
     - client input register of the switch
   * - 2
     - link register of the partition, driving ``req_*`` of ``u_partN``
   * - 3
     - the partition's input register

Each partition's arbiter chooses among the client input registers whose
request targets its pseudo-channel, starting after the client it chose last.
A client whose request waits for a busy partition holds up its own later
requests, but no other client's.

``axiN_arready`` is a flop. It is high when the ingress register can take one
more request and a slot is free, with both outcomes of ``arvalid`` worked out
in advance so that the port only selects between them. When all 32 slots are
in use, ``arready`` rises again in the cycle in which the last beat of the
oldest slot can first be on R, that is two cycles after the drain issues that
beat.

Return path
-----------

Each partition's return link lands in a crossbar input register whose
``ret_ready`` is a flop. Each client has a round-robin arbiter over the four
input registers, and moves at most one beat per cycle into the client's write
register. The write register drives the write port of the reorder SRAM
directly, at address ``{slot, beat}``, and sets that beat's arrival flag at the
same edge. A beat is never refused there, because its slot was reserved when
the request was accepted.

The drain of the reorder buffer works on the oldest allocated slot:

#. For a good read it waits until the arrival flag of the next beat is set,
   reads that beat from the SRAM and clears the flag. The beat goes out with
   ``rresp`` = OKAY and ``rlast`` on beat 1.
#. For a bad request it issues ``arlen`` + 1 beats of zero data with
   ``rresp`` = SLVERR and ``rlast`` on the last one, one per cycle, without
   SRAM reads.
#. After the slot's last beat it frees the slot and moves to the next.

``rid`` is taken from the slot record. A beat reaches the R channel two cycles
after its issue, through a three-entry output queue whose entry 0 drives
``axiN_r*``. The drain issues only while fewer than three beats are in the
SRAM read or in the queue. A beat holds such a credit for three cycles at full
rate, so three entries keep one beat per cycle without a path from ``rready``
to the SRAM pins. With two entries the drain would send only two beats in
three cycles. The SRAM is never read and written at one address in the same cycle,
because a beat is read only after the cycle in which its flag was set.
``rdu_reorder_ram`` asserts this in every simulation from the first reset on.

Register port
-------------

The host handshake is the one in *Interface*. The register port registers
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata[3:0]`` and decodes the
registered copies. ID, CONTROL, writes to read-only registers and unmapped
addresses are answered at the second ``reg_clk`` edge after ``reg_req`` rises.
``reg_ack`` falls at the second edge after ``reg_req`` falls. Only
``CONTROL[3:0]`` is stored, so ``reg_wdata[31:4]`` is never read.

STATUS and the counters live in the ``clk`` domain and are read through a
four-phase handshake. The request level and the register select go from
``reg_clk`` to ``clk``, and the acknowledge level and 32 bits of held data come
back. Each level crosses by a two-flop synchronizer (``rdu_sync``). The select
and the held data are registers without reset that change only while the
other side is not looking at them. The held data sits behind the one clock
gate that ``rst_n`` does not open, so it keeps its value through the reset.

.. list-table:: Read of a ``clk``-domain register
   :header-rows: 1

   * - Step
     - Side
     - Action
   * - 1
     - ``reg_clk``
     - The read request level rises, with the select (STATUS or one counter)
       loaded at the same edge.
   * - 2
     - ``clk``
     - Two edges later the synchronized request is high. At the next edge the
       selected value is loaded into the held-data register and the
       acknowledge level rises.
   * - 3
     - ``reg_clk``
     - Two edges later the synchronized acknowledge is high. At the next edge
       the held data is loaded into ``reg_rdata``, ``reg_ack`` rises and the
       request level falls.
   * - 4
     - ``clk``
     - The synchronized request falls and the acknowledge level falls.
   * - 5
     - ``reg_clk``
     - The synchronized acknowledge falls. Only now may another read start.

At the nominal clocks ``reg_ack`` rises at the fifth ``reg_clk`` edge after
``reg_req`` rises, three cycles later than for ID. The value is the one
that the register held at step 2.

CONTROL goes the other way by the same handshake. The ``reg_clk`` side loads
CONTROL into a held register and raises its request level. The ``clk`` side,
seeing the synchronized request high and its acknowledge low, loads the value
into ``cfg_drain_cap``, sets its "configuration loaded" level and raises the
acknowledge. The ``reg_clk`` side starts such a transfer after every CONTROL
write, after its own reset, and whenever the synchronized "configuration
loaded" level is low, which is the case after ``rst_n``. Until a transfer
lands after ``rst_n``, ``cfg_drain_cap`` holds its reset value, 8. A write
made while a transfer is in flight is sent by the next one.

The ``clk`` side also drives a ready level, which is STATUS bit 8. It is low
in reset and rises at the first edge after the reset at which the
synchronized read request is low. While the synchronized ready level is low,
an access to STATUS or a counter completes at the second ``reg_clk`` edge
after ``reg_req`` rises, as an access to ID does, with ``reg_rdata`` = 0. A
read that is waiting when the level falls is completed with 0 and its transfer
is wound down.

The ready level makes each reset alone safe for the handshake:

- After ``rst_n`` the ``clk`` side does not answer a request that was left
  high from before the reset. It first waits for the request to fall, which
  the ``reg_clk`` side does when it sees the ready level low. The held data
  is neither reset nor loaded during the reset. So it never changes while the
  ``reg_clk`` side may still load it, even for a read whose acknowledge rose
  just before the reset and has not yet reached the ``reg_clk`` side. Such a
  read returns the value captured before the reset, or 0 when the
  ``reg_clk`` side sees the ready level fall first.
- After ``reg_rst_n`` the ``reg_clk`` side starts a new transfer only when the
  synchronized acknowledge is low, so an acknowledge left over from an
  abandoned transfer is never taken for a new one.

Link status
-----------

``u_event_counters`` registers the partitions' event pulses and counts each in
its own 32-bit counter, which wraps. A counter includes a pulse from the
second cycle after that pulse. Link up of partition p follows the
partition's own rule. It rises one cycle after a rising edge of
``mcP_ctrl_up`` seen while ``mcP_link_up`` is high, and falls when either
level falls or a link error is reported. A level that is already high after
reset does not count as a rising edge. Link errors are sticky until
``rst_n``.

Resets
------

Each reset enters a two-flop synchronizer in its own domain
(``u_main_reset_sync`` on ``clk``, ``u_reg_reset_sync`` on ``reg_clk``). Its
flops have an asynchronous reset (``DFFASRHQNx1`` with the set tied off), so
the synchronized level falls as soon as the pin does and rises on the second
clock edge after the pin is released. Every other flop resets synchronously.

The ports gate their handshake outputs with the synchronized level itself:
``axiN_arready`` and ``axiN_rvalid`` with that of ``rst_n``, and ``reg_ack``
with that of ``reg_rst_n``. So they are low from the moment the pin is
asserted, before any clock edge, and no port takes a transfer while the logic
behind it is in reset. The main-domain logic of the top takes the synchronized
``rst_n`` through one more register, and the partitions register it once
inside, so the top and the partitions reset at the same edge. A transfer
between the top and a partition at the first edge is dropped by both sides,
so ``req_ready`` and ``ret_valid`` need no gate. In ``test_mode`` both
synchronizers and the extra register are bypassed from the pins.

.. list-table:: Reset timing, counted in edges of the domain's clock after the pin changes
   :header-rows: 1

   * - Event
     - Edge
   * - ``rst_n`` falls: ``arready`` and ``rvalid`` low
     - at once, without an edge
   * - ``rst_n`` falls: main-domain logic (top and partitions) reset at
     - 2nd ``clk`` edge
   * - ``rst_n`` rises: first ``clk`` edge at which the logic runs
     - 4th
   * - ``rst_n`` rises: ``arready`` can be high from
     - 4th ``clk`` edge, so the first transfer is at the 5th
   * - ``reg_rst_n`` falls: ``reg_ack`` low
     - at once, without an edge
   * - ``reg_rst_n`` falls: register port reset at
     - 1st ``reg_clk`` edge
   * - ``reg_rst_n`` rises: first edge at which the register port runs
     - 3rd ``reg_clk`` edge, so ``reg_ack`` can rise at the 4th at the
       earliest

The minimum lengths in *Specification*, section Resets (32 ``clk`` cycles and
4 ``reg_clk`` cycles) cover these stages. At the top every pipeline clears in
one reset edge. The ``rst_n`` minimum is set by the register port rather than
by the pipelines. At 35.5 ns it is more than three ``reg_clk`` periods, so the
``reg_clk`` side always sees the ready level fall, whatever the phase of the
two clocks. With 8 cycles (8.9 ns) the whole reset could fall between two
``reg_clk`` edges.

With ``rst_n`` alone, the ingress units, switch, crossbar, reorder buffers,
event counters and the ``clk`` side of the register port restart empty, every
outstanding read is dropped without a response, and the arrival flags are
cleared, so stale SRAM contents are never read. An R beat that was on the
port when ``rst_n`` fell is withdrawn with the rest. The register file keeps
CONTROL and sends it again, because the ``clk`` side clears its
"configuration loaded" level in the reset and sets it only when a transfer
lands.

With ``reg_rst_n`` alone, the register file returns to CONTROL = 8, a host
access in progress is abandoned (``reg_ack`` low), and CONTROL = 8 is sent to
the ``clk`` side. Traffic goes on, with the old ``cfg_drain_cap`` until the
new value lands.

Clock gates
-----------

Wide registers that load rarely or on a known enable sit behind
``rdu_clock_gate``. The domain's reset opens every gate except that of the
held read data, and ``scan_en`` is the test enable.

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Registers
     - Gates
     - Opens when
   * - slot records (15 bits each)
     - 128
     - the slot is allocated
   * - ingress, switch and crossbar skid registers (main and skid entry each)
     - 32
     - that entry loads
   * - crossbar write registers (262 bits)
     - 4
     - a beat for the client is waiting
   * - R output queue entries (256 bits)
     - 12
     - the entry shifts or takes a beat
   * - event counters (32 bits)
     - 12
     - the event was seen
   * - held read data of the register port
     - 1
     - a read is answered (never opened by ``rst_n``)

Floorplan
---------

The partitions sit along the south edge as *Specification* describes. In the
top band the units are placed from the data flow:

- The four ingress units and the request switch sit in the middle of the band
  under the client pins, ingress N under client N's pins. Their registers are
  small and carry only requests and slot records.
- The crossbar input register of each partition sits in the middle of the
  band with the arbiters and write registers. The return link
  (``ret_valid``, ``ret_client``, ``ret_slot``, ``ret_beat``, ``ret_data``) is
  driven by the partition's own output register, which has 667 ps outside the
  partition for the horizontal run. ``ret_ready`` goes back from a flop.
- The 16 reorder SRAMs form one row in the middle of the band, four per client
  (``gen_client[N].u_reorder_buffer.u_ram.gen_macro[K].u_macro``), with their
  pins facing the drain logic and the R output queues, which sit between the
  SRAMs and the client pins. ``axiN_rready`` fans out to the select of about
  800 output queue flops of its client, so that queue stays close to the pins.
- The request link registers (``u_request_switch.gen_partition[P].u_link_register``)
  drive ``req_*`` down to the north edge of ``u_partP``.
- ``u_reg_port``, ``u_event_counters`` and ``u_reg_reset_sync`` sit at the west
  edge next to the register port pins. The event pulses of the partitions run
  west to ``u_event_counters``, where they are registered first.
- ``u_main_reset_sync`` sits near ``rst_n`` on the north edge. Its output and
  the extra reset register fan out to the whole band and to the four
  partition ``rst_n`` pins.

Ports that are not read
-----------------------

``axiN_araddr[63:32]`` select the block upstream and are not decoded.
``reg_wdata[31:4]`` has no register bit behind it. ``scan_in`` is read only
after scan stitching, and ``scan_out`` is tied low until then.
