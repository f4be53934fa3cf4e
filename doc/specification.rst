Specification
=============

Iris-RDU is the read-deduplication and reorder unit that sits between the
clients of the accelerator and one HBM3 controller. It serves four
pseudo-channels. Four clients send 64-byte reads on AXI4 read ports, and the
top ``iris_rdu`` steers each read by its address to one of four copies of the
partition ``rdu_part``, one per pseudo-channel. A partition finds out whether
the same line is already queued or in flight and, if so, attaches the read to
that DRAM burst instead of reading the line again. It sends the remaining
bursts to the memory controller a row at a time, and fans each returned beat
out to every read that waits on it. The top carries the beats back through a
4x4 crossbar into one reorder buffer per client, which returns them in request
order.

The block runs at 900 MHz (``clk``) in ASAP7. A small register port runs on its
own 100 MHz clock (``reg_clk``). Everything seen at the ports and registers is
specified in *Interface*. The partition's pipeline and its cycle rules are in
*Partition microarchitecture*, and the top's units and the register port
crossing in *Top level*.

Function
--------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``rdu_ingress``
     - 4
     - AR skid register (the top's ingress register), decode, reorder slot
       allocation, ``arid`` per slot
   * - ``rdu_request_switch``
     - 1
     - steers requests to the partition of their pseudo-channel, one
       round-robin arbiter per partition
   * - ``rdu_part``
     - 4
     - open-row table, column map, burst and waiter lists, issue arbiter,
       controller link, landing buffer and fan-out
   * - ``rdu_return_crossbar``
     - 1
     - carries the partitions' return links to the clients' reorder buffers,
       one round-robin arbiter per client
   * - ``rdu_reorder_buffer``
     - 4
     - 64 beats of 256 bits in four ``fakeregfile_64x64``, drained in request
       order to the R channel
   * - ``rdu_reg_port``
     - 1
     - register file on ``reg_clk``, handshake crossings to and from ``clk``

The partition parameter ``ROW_SLOTS`` (row slots per bank) is 3, set from the
first synthesis (see `Sizes`_). Values of 3 and 4 are accepted, and the top
instantiates the partition without a parameter override. ``LAND_BURSTS`` is 6,
two more than the first plan, for the reason given under `Landing credits`_.

Address map and transaction
---------------------------

A client read is one AXI4 burst of two 256-bit beats, with ``arlen`` = 1,
``arsize`` = 5, ``arburst`` = INCR and ``araddr[5:0]`` = 0. The block decodes
``araddr[31:6]`` as below. Bits 63 to 32 select the stack and the block
upstream and are not decoded.

.. list-table:: Address decode
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - ``[10:6]``
     - column
     - 32 columns of 64 bytes
   * - ``[12:11]``
     - pseudo-channel
     - selects ``u_part0`` to ``u_part3``
   * - ``[16:13]``
     - bank
     - 16
   * - ``[31:17]``
     - row
     - 15 bits

Any other request is still accepted and takes a reorder slot, but never
reaches a partition. It is answered in its place in the request order with
``arlen`` + 1 beats of zero data, each with ``rresp`` = SLVERR, and ``rlast``
on the last. For example a read with ``arlen`` = 3 and ``arsize`` = 5 gets
four SLVERR beats. Good reads get OKAY.

Each client has 32 reorder slots, so 64 beats of buffer, and ``arready`` is low
while none is free. The R beats of a client leave in the order of its
requests, whatever their IDs, which is a stricter order than AXI requires.

Latency and throughput
----------------------

A read that matches nothing must reach the controller port within 12 cycles of
the top's ingress register when nothing else is in the way. Cycle 0 is the
cycle in which the request sits in the ingress register, and the count ends in
the cycle in which its command is on ``mc_cmd_*``. With no burst pending in the
partition, the burst goes straight from the decision registers to the command
register (the fast path in *Partition microarchitecture*).

.. list-table:: Miss latency budget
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
     - partition input register
   * - 3 or 4
     - slot compare (waits one cycle when the request arrives in a phase 0
       cycle)
   * - 4 or 5
     - slot probe and column-map read
   * - 5 or 6
     - column-map data
   * - 6 or 7
     - attach or enqueue decision
   * - 7 or 8
     - write stage, command register loaded by the fast path
   * - 8 or 9
     - command on ``mc_cmd_*``
   * - 10 to 12
     - spare

A miss that is queued behind pending bursts goes through the burst list and
the issue arbiter, which adds at least 5 cycles. That case has contention and
is outside the 12-cycle limit. The latency run of the testbench prints
``FIGURE miss_latency_cycles``.

Each partition takes one two-beat read every two cycles and sends one beat per
cycle. Each client takes one beat per cycle. So the block returns 4 beats per
cycle when the four clients read from four different pseudo-channels. The
workload run does that, and rotates the assignment every 64 requests. Its
figure ``read_beats_per_cycle`` must be at least 3.8, and the rotations cost
the rest.

The target also bounds the controller's latency. At 3.8 beats per cycle each
client frees a slot every 2 / 0.95 = 2.1 cycles, so its 32 reorder slots cover
a slot lifetime, from ``arready`` to the drain's issue of the last beat, of
about 32 x 2.1 = 67 cycles. The block itself takes about 20 of these cycles (to
the command and from beat 0 to the drain, estimate), so the rate holds only up
to about 47 cycles from command to beat 0 at the controller. The testbench's
controller model takes 20 cycles plus up to 8 of jitter, and sends beat 0 up
to 3 cycles after a data credit.

The request switch and the return crossbar have one queue head per input. When
reads spread at random over the pseudo-channels, head-of-line blocking limits
a 4x4 switch to about two thirds of its capacity. The random run of the
testbench sends every read to a new row in a random pseudo-channel and bank,
and measures 2.228 beats per cycle (*Verification*, Results). Queues per
destination would cost more area than the whole top, so we accept the loss.

Landing credits
---------------

The partition grants the controller one data credit for each free landing
burst (two beats). The controller sends a burst only with a credit, beat 0 and
then beat 1 on consecutive cycles, and at most 3 cycles after the credit pulse
when it has data waiting. A landing entry is therefore busy for a whole loop.

.. list-table:: One landing entry's loop (cycles after beat 0 is on ``mc_rd_*``)
   :header-rows: 1

   * - Step
     - Cycles
   * - beat 0 registered and written to the landing buffer
     - 1
   * - fan-out reads the waiter record, on its phase
     - 1 or 2
   * - record registered, beat 0 and beat 1 loaded into the return register
     - 4
   * - data credit pulse on ``mc_rd_credit``
     - 1
   * - controller from credit pulse to beat 0, at most
     - 3
   * - total, at most
     - 11

*Partition microarchitecture* (section Landing and fan-out) gives the
cycle-by-cycle rule. At one burst every two cycles, 11 cycles need
ceil(11 / 2) = 6 landing bursts. With the first plan's 4 bursts the credits
cover only 8 cycles, and the partition would return at most 8 beats in 11
cycles (0.73 beat per cycle) whenever reads do not attach. A burst that has
attached reads holds its entry for 2 cycles per read, but then the return link
is busy for all that time, so the rate is kept. The two extra bursts cost 4
beats of 256 bits, that is 1,024 flops per partition.

Sizes
-----

The plan's figures are estimates, with flops counted as scan flops of
0.365 um2 and other cells at about 0.09 um2. The measured figures come from
the flow's synthesis and floorplan of run P5 in *Runs*, where the flops are
still plain flops and their growth into scan flops is listed apart.

.. list-table:: Partition
   :header-rows: 1

   * - Item
     - Plan, ``ROW_SLOTS`` = 4 (estimate)
     - ``ROW_SLOTS`` = 3 (run P5)
   * - flops
     - 9,824
     - 9,577
   * - cells
     - 23,024
     - 33,364
   * - cell area
     - 4,774 um2
     - 5,165 um2
   * - growth of the flops into scan flops
     - in the cell area
     - 698 um2
   * - taps and hold buffers
     - 300 um2
     - 52 um2 of taps, hold repair not run
   * - SRAMs (1,556 + 702 + 351)
     - 2,609 um2
     - 2,609 um2
   * - total
     - 7,683 um2
     - 8,525 um2
   * - core at 56%
     - 13,720 um2
     - 15,242 um2

At ``ROW_SLOTS`` = 4 the first synthesis gave 46,068 cells with 11,046 flops
(run P1), twice the plan's 22,000. ``ROW_SLOTS`` is therefore 3, the accepted
value nearest the plan, and the open-row table lost its live counters. The
flow's synthesis then gave 33,364 cells with 9,577 flops (run P5). The gap to
the plan is mostly logic (the column live flags, the landing buffer select,
the free-list searches and the pending counters), as the run record *First
synthesis and the row-slot count* explains.

The top's own logic was planned at about 15,000 cells with about 7,000 flops,
mostly crossbar registers, reorder slot state, R skid registers and the
register port. The flow's synthesis gives 35,715 cells with 10,036 flops (run
T2). Its 16 reorder SRAMs take 16 x 234 = 3,745 um2. The whole block comes to
4 x 33,364 + 35,715 = 169,171 cells and 28 SRAMs.

SRAM inputs need 50 ps of hold (55 ps with derate), which at the fast corner
would take about five buffers an input. The SRAM clock pins are therefore
hung about 50 ps early on the clock tree (see `Clocks`_), and what hold repair
still adds is counted in the taps and hold buffers.

Floorplan
---------

Partition
~~~~~~~~~

The core is sized for 56% utilization of cells and macros, as a 4:3 rectangle
with the long edges north and south. The floorplan step takes the area from
the synthesized netlist (see `Sizes`_). In run P5 the 8,525 um2 gave a width
of sqrt(8,525 / 0.56 x 4 / 3) = 142.5 um and a height of 106.9 um, that is a
core of 142.6 x 106.9 um on the site and row grid (55.9%, and 56.6% after
placement). A margin of four rows (1.08 um) on each side makes the die
144.7 x 109.1 um. The outline is set again from the measured cell area at RTL
freeze, and the top follows it.
The partition routes on M1 to M6, including its power grid, whose M6 straps
are its supply pins.

The data flow sets the placement. Requests come in at the north edge and go
through the open-row table to the column map and the lists. Commands leave at
the south edge. Returned data comes in at the south edge and leaves at the
north edge, 256 bits wide. Each bit of the landing buffer and fan-out is
therefore a straight vertical slice from ``mc_rd_data[i]`` to ``ret_data[i]``.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Place
     - Orientation
   * - column map
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - west edge, north corner
     - MY (pins face east)
   * - waiter records
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - west edge, below the column map
     - MY (pins face east)
   * - burst entries
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - east edge, south corner
     - R0 (pins face west)

The kit's macros have their pins on the west side and block M1 to M4, so M5
and M6 can cross them. The open-row table sits east of the column map, under
the request pins. The issue arbiter sits west of the burst SRAM, above the
command pins.

Pins are on M5, on the north and south edges only, and snapped to the M5
tracks. The data pins use a pitch of five tracks (0.240 um) and the others a
pitch of four (0.192 um). Bit i of ``ret_data`` on the north edge and bit i of
``mc_rd_data`` on the south edge sit at the same x, in bit order with bit 0 to
the west, across the middle of the block. In the outline of run P5, bit 0 is
at x = 43.6 um and bit 255 at 104.8 um.

.. list-table:: Pin order, west to east
   :header-rows: 1

   * - Edge
     - Group
     - Pins
   * - north
     - request
     - ``req_valid``, ``req_ready``, ``req_bank``, ``req_row``,
       ``req_column``, ``req_client``, ``req_slot``, ``cfg_drain_cap``
   * - north
     - return data
     - ``ret_data[0]`` to ``ret_data[255]``
   * - north
     - return control
     - ``ret_valid``, ``ret_ready``, ``ret_client``, ``ret_slot``, ``ret_beat``
   * - north
     - events, clock, reset, test
     - ``evt_arrival``, ``evt_attach``, ``evt_issue``, ``evt_link_error``,
       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
   * - south
     - returned data
     - ``mc_rd_data[0]`` to ``mc_rd_data[255]``, under ``ret_data``
   * - south
     - landing
     - ``mc_rd_valid``, ``mc_rd_beat``, ``mc_rd_tag[0]`` to ``mc_rd_tag[18]``
   * - south
     - link
     - ``mc_rd_credit``, ``mc_ctrl_up``, ``mc_link_up``
   * - south
     - command
     - ``mc_cmd_credit``, ``mc_cmd_valid``, ``mc_cmd_bank[0..3]``,
       ``mc_cmd_row[0..14]``, ``mc_cmd_column[0..4]``, ``mc_cmd_tag[0..18]``

Vectors other than the data run in bit order, bit 0 to the west. The south
edge carries 325 pins and the north edge 327. The 69 south pins east of the
data take about 13 um, from about 105 um to 118 um, so the command group lies
under the arbiter, west of the burst SRAM.

Top
~~~

The four partitions sit in one row along the south edge, ``u_part0`` to
``u_part3`` from west to east, all in R0, with 10 um channels between them. A
5 um strip below them holds the feed-through buffers of the controller ports,
so the ``mcN_*`` pins sit directly under the south pins of ``u_partN`` at the
same x. Above the partitions runs the top band, 80 um high.

The return crossbar, the four reorder buffers (16 SRAMs in one row, pins
facing their drain logic), the ingress units and the request switch sit in
the middle of the band. Each partition's return link comes up at its north
edge and runs horizontally to the middle. A vertical cut therefore crosses at
most two return links of 265 wires and the request links, about 610 wires.
The band was first 50 um high, counted from M4 and M6 at half their tracks
in 35 um (about 640 wires). That count left out the SRAM row, which blocks
M1 to M4 over 28 um of the band's height, the M5 and M6 straps and the
buffers. At a cut through an SRAM, M4 was free over only 7 um, which gave
about 350 wires at half the tracks of M4 and M6, and the first global routes
overflowed by about 91,000 in the middle of the band (runs T4 and T5). At
80 um, M4 is free over 52 um at such a cut (1,080 tracks) and M6 over the
whole band (1,250 tracks), about 1,100 wires at half their tracks. Signals
stay on M1 to M7. The crossbar and reorder logic are packed densely in the
middle, which is where the power grid must be densest.

The top's die is set from the partition abstract that it reads, and the
snapping of the partition places and the die edges to the placement grid
takes off or adds a fraction of a micron.

.. list-table:: Top outline (run T6)
   :header-rows: 1

   * - Item
     - Value
   * - width
     - 5 + 4 x 144.72 + 3 x 10 + 5 = 618.9 um, 619.06 um on the grid
   * - height
     - 5 + 109.08 + 80 = 194.08 um, 194.40 um on the row grid
   * - area
     - 120,345 um2

The client ports are on the north edge above the middle of the band, client 0
to client 3 from west to east (1,408 pins, about 270 um at four M5 tracks).
``clk`` and ``rst_n`` are on the north edge between clients 1 and 2, so the
clock root sits over the middle of the die. The register port and the scan
ports are on the west edge. Signals route on M1 to M7, and M8 and M9 carry
power only.

Clocks
------

``clk`` (900 MHz, 1,111 ps) drives the top's own tree and the four partition
``clk`` pins. Each partition builds its own tree. The top's tree reaches each
partition pin early by that partition's insertion delay, taken from the
partition's timing model, so boundary paths between top and partition flops
see little skew. ``reg_clk`` (100 MHz, asynchronous to ``clk``) drives only the
register port. Every crossing between the two goes through the handshake of
``rdu_reg_port`` with two-flop synchronizers (``rdu_sync``). In scan shift both
clocks run at 100 MHz.

The top's clock distribution is built by the flow's own clock stage, in
this order. ``clk`` enters on the north edge at the middle of the die. A
``BUFx12f`` beside the port drives a wire down to the band's foot, just
above the partitions, where a buffered H-tree of three levels spreads along
the band to eight taps. Both branches of every node have the same wire and
the same buffers, and a branch longer than 80 um gets a repeater at its
middle. On the 617 um core that is one repeater on each of the two
first-level branches (155 um), none on the 77 um and 39 um branches below.
In run T9 the four partition pins, each one buffer below the trunk beside a tap,
switched within 1.0 ps of each other at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Place
   * - Port buffer
     - 1 ``BUFx12f``
     - beside the ``clk`` pin, north edge
   * - Trunk
     - 1 + 2 + 4 ``BUFx12f`` nodes, 2 repeaters
     - along the band's foot, 2.7 um above the partitions
   * - Taps
     - 8 ``BUFx12f``
     - centres of eight equal stretches of the band
   * - Partition feeds
     - 4 ``BUFx8``
     - beside each partition's ``clk`` pin, on the tap's input net
   * - Sub-roots
     - 1 ``BUFx12f`` for each stretch and class
     - centre of their sinks
   * - SRAM roots
     - 1 ``BUFx12f`` for each stretch, 1 ``BUFx8`` for each SRAM
     - centre of the stretch's SRAMs; each SRAM's buffer on the core grid's
       M5 strap pair nearest its clock pin

Each partition's ``clk`` pin has a buffer of its own beside it, on the
input net of the tap that stands over the pin, so the feed and the tap are
siblings and the four pins switch together one buffer below the trunk. The
partitions' registers switch their insertion delay later, and that sum is
the target of the top's own registers. The insertion delay is the view's
``max_clock_tree_path`` (rise) at the slow corner, which is the latest
register clock pin of the partition, not the mean (266 ps in the routed
view of run P10).

Every register and clock gate of the top hangs on a sub-root of the tap
whose stretch holds it. A clock gate with more than 64 registers gets a
sub-root of its own class, because the tree behind it is two levels deeper
than a small gate's (about 110 ps against 60 in run T8). The tree builder
grows a leaf tree below each sub-root and below each clock gate, and the
SRAMs' buffers hang on SRAM roots of their own, so that the SRAMs' long
wires load no register's tree.

The builder balances each sub-root's clock gates and its ungated registers
as two trees, and the gates' own trees differ in depth. A balancing pass
therefore puts pad buffers (``BUFx4``) ahead of each sub-root's ungated
tree until it meets the gated registers of that sub-root, then ahead of
each sub-root until its registers' mean meets the target, and ahead of each
SRAM root until its SRAMs switch 80 ps before the target. The pass measures
the delay of one pad in place before it adds more, and takes pads out again
after an overshoot. Before the clock stage runs, the partition's insertion
delay is read from its current routed view, so a rebuilt partition moves the
target with it.

The route moves the tree away from its placement estimate. In run T9 the
trunk came out about 100 ps slower than its estimate, and some leaves in the
return crossbar's strip drove twice the wire that the estimate gave them, so
the register skew grew from 57.6 to 186.5 ps at the slow corner. Release 1.0
repaired that after the detailed route, with two trim passes on extracted
wires and four routes of every net. From release 1.1 the tree is balanced on
its global routes instead, before any net is routed in detail, and the
detailed router then follows the same guides. The stages are:

1. Tree (clock stage). Trunk, sub-roots, leaf trees, partition feeds and
   pads as described above, balanced on wires estimated from placement.
   Setup is repaired here. Hold is not, because the tree still moves.
2. Structure (global-route stage). Every net is routed globally, and every
   wire, the clock's included, is estimated from its global route with the
   platform's per-layer resistance and capacitance. A clock net with a sink
   whose slew exceeds 75 ps at the slow corner is split. A net of one to
   three sinks (a trunk branch) gets a repeater halfway to each sink. A leaf
   net is shared among clones of its driver, one for each 50 um of its
   sinks' spread, each at the centre of its own sinks. Each SRAM's clock
   buffer is a ``BUFx8`` from the clock stage on.
3. Trim, twice. After a fresh global route, every leaf of the tree (the
   last buffer above a register, or its clock gate), measured as the mean
   of its registers' clock pins, is brought to one target. Each sub-root
   moves so that its latest leaf meets the target, then each clock gate so
   that its latest leaf does, then each leaf by what is left. A move adds
   ``BUFx4`` pads ahead of the input, or takes out pads that stand there,
   each pad counted at its measured delay, and moves under 10 ps are not
   made. The target is the latest that any leaf, or any partition pin plus
   the partition's insertion delay, can be brought to by taking out pads,
   and never earlier than the registers' median. The SRAM roots then move
   to 80 ps before the target and the partition feeds to the insertion
   delay before it. The second trim runs on a new global route and counts
   the pads below each node as removable, so a node moves later rather than
   its leaves. A clock gate then stands above its registers by its own
   tree's depth and no more, which is what its enable loses against a
   launch at the target (in run T10 the worst return-crossbar gate switched
   243 ps before the register that drove its enable).
4. Repair. The constraints are read again, so that the port budgets count
   from the trimmed tree, and slew, setup and hold are repaired on the
   routed estimates. A last global route gives the guides of the detailed
   route.
5. ECO stage, once, on the routed database and its extraction. It leaves
   the clock tree as the detailed route made it. In run T15 an ECO that
   split three leaf nets and padded 124 leaves, estimated from placement,
   took the register skew from 65.1 to 112.6 ps after their route. First
   slew is repaired, and a load over its limit more than 40 um from its
   driver gets a buffer on the wire between them, off any macro. A driver
   over its limit whose net has one load and no port counts as that load,
   since a partition's view sets no slew limit on its pins (in run T17 an
   inverter whose only load was a partition pin 203 um away ended 13.8 ps
   over). Hold is repaired with a 3 ps margin, reading the partitions'
   clock-to-output arcs as an early path and the partitions' inputs with
   12 ps more hold uncertainty (both below). Cells on paths that miss setup at the
   slow corner become SLVT, and cells on paths that miss hold at the fast
   corner become RVT where their own setup slack stays above 60 ps. Each
   swap is timed at once and taken back if the worst slack of the other
   kind through the cell falls under its floor (3 ps for hold, 10 ps for
   setup). Cells still short of setup are tried at the larger drives of
   their own function and flavour. Only the new and resized cells move,
   and only the nets that the stage changed are routed again
   (``flow/common/eco_route.tcl``). Any router marker left fails the stage.
   On its own extraction after that route, the stage runs its setup,
   clock-gate, slew-driver and hold swaps once more, since a swap needs no
   route. A setup or slew-driver swap whose SLVT twin breaks the hold floor
   falls back to LVT for an RVT cell. In the trial on T15's routed database
   the worst setup path lost 5.8 ps between the placement estimate and the
   extraction, and in the clean build of release 1.1 one net changed by the
   route ended 1.2 ps over the slew limit; the swaps after the route took
   both back (Release 1.1, section Flavour swaps after the ECO route).

The kit's LVT, RVT and SLVT cells share one layout apart from the implant,
so a swap changes no wire. Clock buffers, latches, SRAMs and partitions are
never swapped, and paths from ``scan_en``, which the functional mode holds
low, are left out of every choice.

The partition's Liberty view has one arc from its clock to each output,
timed on the latest path, so the top's hold check reads a late delay as an
early one. For the ECO stage's hold repair the partitions' arcs therefore
get the constraints' early derate (0.95) times a further ratio. Sign-off
keeps the constraints as they are, and flat timing of the assembled block
checks the result. Release 1.0 used a ratio of 0.90, found by trial on
flat timing (run T12 still missed by 1.83 ps at 0.946).

The view also reads hold at the partition's inputs better than the
partition's netlist does in place. In run T17 with P13 at the fast corner,
flat timing read the 1,116 controller inputs of the four partitions 4.4 to
11.8 ps worse than the view (median 10.5 ps), and 104 of them missed hold
by up to 5.88 ps while the view passed them. OpenROAD's
``write_timing_model`` leaves the constraints' derates out of the arcs: a
fast view of P13 written from constraints without their
``set_timing_derate`` lines came out the same, byte for byte, as the
hand-off view. The hold arc at an input is the clock's path inside the
partition less the data's, and flat timing derates the first by 1.05 and
the second by 0.95. For ``mc_rd_data[17]`` of ``u_part3``, 163.8 ps of
clock and 53.7 ps of data inside the partition give an arc of 104.8 ps
without the derates, against the view's 105.2 ps and flat timing's
115.4 ps. For the ECO stage's hold repair the partitions' clock pins therefore get 12 ps
more hold uncertainty than the constraints give; sign-off keeps the
constraints as they are, and flat timing checks the result.

The flow's clock report gives, after the global-route trim (on the wires
estimated from the global routes) and after the ECO stage (on the
extraction), the register latency and skew and each partition pin against its target at the
slow and the fast corner, the clock slew at every register clock pin at the
typical corner, and the hold buffers by the unit that they feed. After the
tree of run T9 it read:

.. list-table::
   :header-rows: 1

   * - Figure (run T9, after the tree)
     - Slow
     - Fast
     - Limit
   * - Register latency, mean
     - 518.4 ps
     - 322.1 ps
     -
   * - Register skew
     - 57.6 ps
     - 43.0 ps
     - 50 ps
   * - Partition pins against target
     - -6.6 to -7.6 ps
     - +0.3 to -0.6 ps
     - 15 ps
   * - Hold buffers after the tree
     - 1,583
     -
     -

At the typical corner 27 of 10,056 register clock pins had more than 60 ps
of clock slew (worst 94.4 ps, in the return crossbar's input registers).

The SRAM clock pins switch 80 ps earlier than the registers around them
at the slow corner, where the tree is balanced. Delays at the fast corner
are about 0.62 of slow ones, so that is about 50 ps there, which covers
most of the SRAMs' input hold (50 ps, 55 ps with the 10% check derate, from
a typical-only view and so the same at both corners). Release 1.0 used
50 ps at slow, which left 27 ps at fast and 1,601 hold buffers in front of
the SRAM inputs in run T13. The SRAM inputs' setup had 165 ps or more to
spare at slow. The read path gains, because the SRAM output is registered
in the macro (218 ps clock-to-output in the typical view, 240 ps with the
10% derate) and is used only through a register.

Clock gates use the wrapper ``rdu_clock_gate`` (cell ``ICGx2_ASAP7_75t_L``).
The domain's reset is ORed into the enable, so every gated flop sees the
synchronous reset, and the test enable is ``scan_en``.

Resets
------

``rst_n`` resets the main domain and ``reg_rst_n`` the register port. Both are
active low and asynchronous at the pins. Each enters a two-flop synchronizer
in its own domain (``rdu_reset_sync``), whose flops are reset asynchronously
by the pin and released on the clock. These four flops are not scanned,
because no ASAP7 scan flop has an asynchronous reset, and every other flop
resets synchronously. The ports' ready, valid and acknowledge outputs are
gated with the synchronized level, so they are low from the moment a pin is
asserted. The partition's ``rst_n`` pin is driven by the top's synchronized reset and
registered again inside. In ``test_mode`` the synchronizers are bypassed from
the pins.

.. list-table:: Minimum reset lengths (both clocks running)
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_n``
     - 32 ``clk`` cycles (35.5 ns), and more than three ``reg_clk`` periods
     - ``reg_clk`` runs at 100 MHz at most, so 32 cycles are more than three
       of its periods, and the register port's ``reg_clk`` side always sees
       the main domain's ready level fall. The pipelines need only 5 cycles
       (an edge missed at the asynchronous pin, 2 synchronizer flops, the
       partition's register, one cycle at every flop).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - an edge missed at the pin, 2 synchronizer flops, one cycle at every
       flop

Every pipeline clears in its one reset cycle. The controller link adds no
cycles to the minimum, but ``rst_n`` must also cover the controller's rule for
a late rise of ``mc_ctrl_up`` (see *Interface*, Controller link).

A reset of one domain alone does the following.

.. list-table:: One domain in reset
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Ingress, switch, partitions, crossbar and reorder buffers restart
       empty, and every outstanding read is dropped without a response.
       ``arready`` and ``req_ready`` stay low until the logic behind them is
       out of reset. Each partition drops ``mc_link_up``, and the controller
       discards its reads. The register file keeps its values and sends
       CONTROL again.
   * - ``reg_rst_n`` alone
     - The register file returns to its reset values (CONTROL = 8), and the
       new CONTROL is sent to the main domain. A register transfer in flight
       is abandoned. Traffic continues.

No port accepts a transfer while the logic behind it is in reset.

Scan
----

The design is full scan. Our own script inserts scan after synthesis (mapped
flops swapped to ``SDFH*`` cells) and stitches the chains by clock gate and
location. Flops that share a clock gate and a 40 um wide slice of the level
form a group, which the partition cuts into pieces of at most 150 flops. The
groups are dealt to the chains largest first, and each chain takes its groups
from east to west. Flops then move one at a time from the end of the longest
chain to the end of the shortest, until no two chains differ by more than one
flop. A hop inside a group stays on one branch of the clock tree, so it
rarely needs a hold buffer. With chains by location alone, run P7 needed
4,798 hold buffers on scan inputs. Until stitching the scan ports stand in the
RTL with their outputs tied low.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Length
   * - partition 0 to 7
     - ``clk``
     - the partition's flops, an eighth each
     - 1,197 or 1,198 (the partition's placement as CI builds it)
   * - top 0 to 7
     - ``clk``
     - chain k of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``,
       then chain k of the top's own main-domain flops, so that the chain
       leaves the top from a flop near its ``scan_out`` pin on the west edge
     - 6,032 to 6,036 (run T7)
   * - top 8
     - ``reg_clk``
     - the register port's ``reg_clk`` flops (its ``clk`` synchronizers sit on the main chains)
     - 79 (run T7)

At 100 MHz the longest chain shifts in about 60 us.

Timing budget
-------------

The main clock is 1,111 ps, timed at SS (0.63 V, 100 C) with OCV for setup and
also at FF for hold. The uncertainty is 35 ps for setup and 10 ps for hold.

.. list-table:: Port budgets (time outside the level, after the clock edge)
   :header-rows: 1

   * - Level
     - Ports
     - Outside
     - Left inside
   * - partition
     - north (request, return, configuration, events)
     - 60% of the period, 667 ps
     - 444 ps
   * - partition
     - south (``mc_*``)
     - 450 ps for the controller + 50 ps for the top's feed-through
     - 611 ps
   * - top
     - ``axi*``
     - 600 ps
     - 511 ps
   * - top
     - ``mc*``
     - 450 ps
     - 661 ps, of which 50 ps for the feed-through buffers
   * - top
     - ``reg_*``
     - 4,000 ps of 10,000 ps
     - 6,000 ps
   * - top
     - every port in scan shift
     - 4,000 ps of 10,000 ps
     - 6,000 ps
   * - partition
     - every port in scan shift
     - 4,000 ps of 10,000 ps
     - 6,000 ps

The scan ports (``scan_in``, ``scan_out``) carry no functional path, because
the functional mode holds ``scan_en`` low, so only the shift rows apply to
them. In shift, a top chain's hops between partitions and into the top's
segment are timed through the partitions' views by the top's sign-off.

Every minimum input and output delay is 0, counted from the mean clock
arrival like the maximum. The specification's limits allow no larger
minimum (at most 0 ns at every port), and no derivation of one holds:
the requirements give the senders' and receivers' maximum delays only,
so a minimum taken from the NoC's or the controller's registers would rest
on nothing that they guarantee. The integration notes state 0 as a
requirement on each sender. Note that the timer takes the reference
register's early arrival for the input's launch, so at the fast corner an
input is checked against a clock edge about 25 ps before the mean (24.5 ps
in run T13, from the 0.95 early derate). The ingress pays for that, and for
the 5% derate over both whole trees that have no common point, with hold
buffers: in run T13 734 of them were still needed at sign-off, at a median
deficit of 22.8 ps.

The partition's north ports are registered inside with at most buffering
between pin and flop, and so is every top port. SRAM outputs are registered
before use. Timing of the SRAMs rests on their typical view alone, so their
figures are estimates and are timed with a 10% derate.

Power and IR drop
-----------------

The static IR drop limit is 3% per rail at 1.25 times the virus power, for the
assembled block. Drop is linear in current, so this is 2.4% at virus power,
which is what sign-off measures. The drops of the two levels add, so the
budget is split at virus power into 1.8% for the top and 0.6% inside each
partition. Sign-off solves the top with each partition's supply pins joined
into one node, so a project script solves the top's grid above M6 again with
each partition's current fed in at the supply vias where the partition's own
solve draws it. It adds that drop to each instance's own drop in the
partition and scales the assembled map by 1.25 for the hand-off.

The power virus is the activity of the workload run with these conditions:

* all four clients issue at full rate,
* no request attaches, and every burst changes row,
* every return beat carries random data,
* every SRAM counts as accessed every cycle, at a fixed power.

.. list-table:: SRAM power in the virus
   :header-rows: 1

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram7_64x256``
     - 3 mW
     - 4
     - 12 mW
   * - ``fakeram_256x64``
     - 2 mW
     - 4
     - 8 mW
   * - ``fakeram7_256x32``
     - 2 mW
     - 4
     - 8 mW
   * - ``fakeregfile_64x64``
     - 1 mW
     - 16
     - 16 mW

That is 7 mW per partition and 16 mW in the top. The kit's SRAM Liberty
carries its own clock energy (1.345 pJ on each clock edge, about 2.4 mW a
macro at 900 MHz), which would come on top of the specified figure. The flow therefore
uses Liberty views of the four macros generated at build time from the kit's
views with internal and leakage power removed, and sign-off adds each macro's
specified power. A project check holds the reported macro power to 7 mW per
partition and 16 mW in the top.

A rough estimate from the plan's cell count is 150 mW of logic and 44 mW of
SRAM. The measured cell count is about 1.6 times the plan's (169,000 against
107,000), so the logic may come nearer 240 mW, which with the SRAMs is about
2.7 W/mm2 on the 0.106 mm2 die of run T2 (estimate). That needs most of M8
and M9 as straps. Supply bumps sit on a
50 um grid over the whole block, alternating VDD and VSS by column, each with
a 20 um landing on M9. M9 runs vertically under each bump column, M8
horizontally across the block, and M7 reaches down to the partitions' M6 pins
and to the top band's M5 and M6 straps. The sign-off feed points are the M9
points under each landing.

Grid design from the current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid of each level is sized from the current that each part of the floor
plan draws at virus power and from the level's share of the drop budget, 1.8%
of 0.7 V (12.6 mV) at the top and 0.6% (4.2 mV) inside a partition. The supply
is the 0.7 V of the typical Liberty views, at which sign-off computes power.
The currents below come from the sign-off power tables of run T11 (top, on
the final database of the closure stages) and run P10 (partition, the run that
ended in ``SIGNOFF PASS``), placed by the final DEF of the same database.
``make grid-plan`` (``scripts/grid_plan.py``) makes every figure in this
section from those two files. It adds each SRAM's specified power (3, 2, 2 and 1 mW) and, at the top,
the 21.93 mW of run P10 for each partition, as sign-off does.

A region is a place, not a module. Its box is the bounding box of the placed
cells of the named module, less the outer 2% of them on each side, or the
footprints of the named macros. Every placed cell then counts in the first
region whose box holds its centre, so the return crossbar's box also holds
the flattened logic and clock buffers placed among its own 3,196 cells. Most
of the block's cells carry no module name after synthesis, so a box is the
only way to charge them.

Current density
~~~~~~~~~~~~~~~

.. list-table:: Partition, run P10 (21.93 mW, 31.3 mA)
   :header-rows: 1

   * - Region
     - Box (um)
     - Area (um2)
     - Power (mW)
     - Current (mA)
     - A/mm2
     - W/mm2
     - Densest 10 um tile (A/mm2)
   * - SRAMs (three footprints)
     - column map 1.1, 60.5 to 34.3, 107.3; waiter records 1.1, 13.0 to
       9.4, 55.0; burst entries 126.9, 2.2 to 143.6, 44.2
     - 2,625
     - 7.02
     - 10.03
     - 3.82
     - 2.67
     - 6.81
   * - Return fan-out (``u_fanout`` box)
     - 33.9, 29.2 to 120.7, 105.8
     - 6,638
     - 9.73
     - 13.89
     - 2.09
     - 1.47
     - 5.08
   * - Rest
     -
     - 6,615
     - 5.18
     - 7.40
     - 1.12
     - 0.78
     - 3.38
   * - Whole partition
     - 144.7 x 109.1
     - 15,786
     - 21.93
     - 31.32
     - 1.98
     - 1.39
     - 6.81

.. list-table:: Top, run T11 (133.05 mW, 190.1 mA, partitions included)
   :header-rows: 1

   * - Region
     - Box (um)
     - Area (um2)
     - Power (mW)
     - Current (mA)
     - A/mm2
     - W/mm2
     - Densest 10 um tile (A/mm2)
   * - Reorder SRAMs (16 footprints)
     - 173.2, 138.2 to 450.3, 166.2
     - 3,766
     - 16.36
     - 23.38
     - 6.21
     - 4.35
     - 6.00
   * - Clock trunk strip
     - 39.6, 115.3 to 580.4, 117.5
     - 1,082
     - 1.67
     - 2.39
     - 2.21
     - 1.55
     - 3.52
   * - Return crossbar (``u_return_crossbar`` box)
     - 205.6, 115.8 to 424.4, 148.8
     - 5,754
     - 13.25
     - 18.92
     - 3.29
     - 2.30
     - 5.90
   * - Client units (``gen_client*`` box)
     - 161.9, 138.2 to 441.1, 191.2
     - 9,994
     - 10.18
     - 14.54
     - 1.45
     - 1.02
     - 4.51
   * - Each partition (``u_part0`` to ``u_part3``)
     - outline, 144.7 x 109.1
     - 15,786
     - 21.93
     - 31.32
     - 1.98
     - 1.39
     - 1.98 (spread evenly)
   * - Rest (band sides, channels, margins)
     -
     - 36,785
     - 3.88
     - 5.55
     - 0.15
     - 0.11
     - 3.48
   * - Whole block
     - 619.1 x 194.4
     - 120,344
     - 133.05
     - 190.07
     - 1.58
     - 1.11
     - 6.00

The densest tile of the top lies in the SRAM row of client 1 (280 to 290 um,
150 to 160 um, 4.20 W/mm2). Its densest logic tile lies in the crossbar (290
to 300 um, 120 to 130 um, 4.13 W/mm2, 5.90 A/mm2). In the partition the
densest tile is the waiter SRAM (5.70 W/mm2 over its own footprint, 8.14 A/mm2),
and the densest logic tile lies in the fan-out box (40 to 50 um, 60 to 70 um,
3.56 W/mm2).

The estimate of 2.7 W/mm2 above assumed 240 mW of logic. The measured logic is
about 89 mW (14.93 mW in each partition and 29.0 mW of the top's own), so the
block averages 1.11 W/mm2 and each partition 1.39 W/mm2. Review item V5 put
the partitions and the middle of the band at 3.4 to 4 W/mm2. That is true of
the densest 10 um tiles of the crossbar and of the SRAM row (4.1 to 4.2
W/mm2), but the regions average 1.0 to 2.3 W/mm2 and only the SRAM row, at
4.35 W/mm2, reaches it as a whole.

Grid model
~~~~~~~~~~

Every element of the grid is treated as a strap fed at both ends and loaded
evenly along its length. A layer of straps of width w at a pitch p per net,
of sheet resistance Rs, fed every L by the layer above and loaded by a current
density J, drops at the middle of each span::

  dV = Rs / f x J x L^2 / 8,    f = w / p

A strap fed at one end only drops J x L^2 / 2 in place of J x L^2 / 8. For a
share dVs of the budget the pitch may therefore be at most::

  p <= 8 x w x dVs / (Rs x J x L^2)

Where two layers carry the same current side by side, their conductances
f / Rs add. A via array where two layers cross carries the current of one
pitch by the other, J x p(lower) x p(upper), through its cuts in parallel.
The drops of the elements from a bump down to a cell rail add.

The elements and the load that each sees are:

* between bump rows, the M9 column under a landing (six straps of 1.6 um) and
  M7 beside it carry current vertically. A column takes the current of the
  strip halfway to the next column of its net (100 um), and is fed over its
  20 um landing, so a span is 30 um long,
* between bump columns, M8 and the M6 below it carry current horizontally
  over 80 um, the 100 um between columns of one net less a landing. Beyond
  the last column of a net, M8 runs 74.5 um to the die edge fed from one end.
  Its load is averaged over 50 um across the straps, since M7 spreads a dense
  row's current over about a bump pitch,
* M7 between M8 straps, M6 between M7 straps and M5 between M6 straps, loaded
  by the region's densest 10 um tile (or over a macro, by the densest macro),
* the via arrays V8 down to V5, and the V2 to V4 stack under each M5 strap on
  each rail (three, two and two cuts, 20.2 ohm),
* the cell rails, M1 and M2 of 0.018 um in parallel (27.9 ohm/um), each
  feeding 0.54 um of row height between M5 straps, with the region's largest
  cell added at the middle of a span. At a row end the same cell sits at the
  end of a rail stub that runs to the first M5 strap, and its whole current
  goes down one stack. Over an SRAM the rails are the macro's M4 supply pins
  (0.096 um, every 0.768 um per net in the partition's macros and every 1.536
  um in ``fakeregfile_64x64``), reached by two V4 cuts.

.. list-table:: Resistances
   :header-rows: 1

   * - Layer
     - Sheet resistance used (ohm/sq)
     - Kit's extraction rules (ohm/sq)
     - Today's strap (ohm/um)
   * - M1, M2
     - 1.268, 0.832
     - 0.563, 0.535
     - 27.9 for the two rails together
   * - M4
     - 0.487
     - 0.433
     - 5.07 (SRAM pin, 0.096 um)
   * - M5
     - 0.463
     - 0.456
     - 3.86 (0.12 um)
   * - M6
     - 0.380
     - 0.380
     - 1.32 (0.288 um)
   * - M7
     - 0.401
     - 0.400
     - 0.737 (0.544 um)
   * - M8, M9
     - 0.401
     - 0.338, 0.356
     - 0.251 (1.6 um)

The sheet resistances are those that sign-off's ir check sets on the layers
before it solves (its ``ir/VDD.tcl``). The kit's extraction rules give the
resistance of a wire of minimum width. The via cuts are the platform's values,
which sign-off also uses: 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2
ohm for V6 and V7 and 6.3 ohm for V8. Note that the flow's ``set_layer_rc``
values for M8 and M9 (8.4e-3 and 8.9e-3) are kohm per um for a 0.04 um wire,
that is 0.34 and 0.36 ohm/sq, and sign-off solves with 0.401 ohm/sq. A 1.6 um
strap is therefore 0.25 ohm/um, not 0.01 ohm/um. A V5 between a 0.12 um M5
strap and a 0.288 um M6 strap is two bar cuts that span the M6 width, as the
deck requires (V5.M6.AUX.2). We count each bar as one cut, which errs high.

.. list-table:: Shares of the drop budget at virus power
   :header-rows: 1

   * - Element
     - Top (12.6 mV)
     - Partition (4.2 mV)
   * - M9 column with M7, between bump rows
     - 10%
     -
   * - V8, V7
     - 1% each
     -
   * - M8 with M6, between bump columns
     - 45%
     -
   * - M7
     - 4%
     -
   * - V6
     - 2%
     -
   * - M6 (in the partition, between the top's M7 straps)
     - 4%
     - 5%
   * - V5
     - 8%
     - 20%
   * - M5
     - 5%
     - 20%
   * - V2 to V4 stack
     - 8%
     - 25%
   * - Rails, or the M4 pins over an SRAM
     - 12%
     - 30%

M8 and M9 take more than half of the top's budget because the bumps fix
their spans, and they carry power alone. The rails and their stacks take most
of what is left, because single clock buffers of 27 to 37 uA sit on them. In
a partition region of the top the path ends at V6 on the partition's pins,
so M8 also takes the shares of M6 and below (82%). The partition's M6 drop
between the top's M7 straps belongs to the partition's share, although its own
sign-off, which feeds the M6 pins as ideal supplies, does not see it.

M8 and M9 are never made thinner than today, since they cost no signal
tracks, and M8 is never made fuller than 1.6 um straps at the 1.0 um spacing
of wide metal (M8.S.8) allow, a fill of 0.31 per net. On M5 to M7 the plan
takes the least strap metal for which every element stays within its share,
on pitches of 0.432 um (M5, M7) and 0.54 um (M6) up to the 10 um tile. It also
gives the longest rail stub at a row end that keeps the rails and the stack
within their shares together.

Worked example: the top's SRAM row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reorder SRAM row is the densest region of either level (6.21 A/mm2 on
average, 6.44 A/mm2 in the macro of client 1 with its output switching). The
worst bump-row span that meets it is the VDD column at x = 334.5 um between
the landings at y = 132.2 and 162.2 um, whose 100 um strip draws
J = 4.09 A/mm2. Today's M9 column and M7 give::

  f / Rs = 9.6 / (0.401 x 100) + (0.544 / 5.4) / 0.401 = 0.239 + 0.251 = 0.491 S
  dV     = 4.09e-6 A/um2 x (30 um)^2 / (8 x 0.491 S) = 0.94 mV

against a share of 1.26 mV. With today's M7 beside it the column would need
only 4.6 um of M9, so the six straps of 9.6 um stay. The worst bump-column span, VSS between x = 294.5
and 374.5 um around y = 145 um, draws 3.97 A/mm2, and M8 with M6 gives::

  f / Rs = (1.6 / 6.0) / 0.401 + (0.288 / 5.4) / 0.380 = 0.665 + 0.140 = 0.805 S
  dV     = 3.97e-6 A/um2 x (80 um)^2 / (8 x 0.805 S) = 3.94 mV

against a share of 5.67 mV. With today's M6 beside it M8 would hold that at
a fill of 0.17 (a pitch of 9.5 um), so today's 6.0 um stays. Below M8 the load is the SRAM's
6.44 A/mm2:

* M7 fed every 6.0 um by M8 could go to 8 x 0.544 x 0.504 mV / (0.401 x
  6.44e-6 x 6.0^2) = 23.6 um, so the 10 um tile bounds it,
* M6 fed every p7 must keep p6 <= 474.6 / p7^2 um for its 0.504 mV, and V6
  (28 cuts) p6 x p7 <= 133.6 um2 for its 0.252 mV. M7 at 9.07 um with M6 at
  5.40 um is the least metal (fill 0.060 + 0.053) that holds both,
* the SRAM grid's M5 over the macro must hold V5 (two bars, 1.01 mV), and
  5.9 ohm x 6.44e-6 x p5 x 5.4 <= 1.01 mV gives p5 <= 4.91 um, so 4.75 um on
  the 0.432 um step, while M5 itself would allow 6.96 um,
* the M4 pins and their two V4 cuts drop 0.14 and 0.28 mV at that pitch.

.. list-table:: SRAM row of the top, today and derived
   :header-rows: 1

   * - Element
     - Today
     - Today's drop (mV)
     - Derived
     - Derived drop (mV)
   * - M9 column with M7
     - 9.6 um per landing
     - 0.94
     - 9.6 um (needs 4.6)
     - 1.18
   * - M8 with M6
     - 1.6 um at 6.0 um
     - 3.94
     - 1.6 um at 6.0 um (needs 9.5 um)
     - 3.94
   * - M7
     - 0.544 um at 5.4 um
     - 0.12
     - 9.07 um
     - 0.19
   * - M6
     - 0.288 um at 5.4 um
     - 0.17
     - 5.40 um
     - 0.47
   * - M5 (SRAM grid)
     - 0.12 um at 2.16 um
     - 0.20
     - 4.75 um
     - 0.43
   * - V8, V7, V6, V5
     - 196, 147, 28, 2 cuts
     - 0.01, 0.01, 0.06, 0.44
     - 21, 23, 11, 2 cuts needed
     - 0.12, 0.13, 0.24, 0.98
   * - M4 pins, V4
     -
     - 0.03, 0.13
     -
     - 0.14, 0.28
   * - Path
     -
     - 6.04
     -
     - 8.10

Sign-off measured at most 4.55 mV at the SRAM pins of run T11, so the model
errs high here by a third.

Derived grid
~~~~~~~~~~~~

The model errs high on every region that sign-off can judge, by 1.3 to 1.5
times in the band's regions (1.8 in the rest, where it pairs the die-end M8
with the band's rails) and 1.7 to 2 times in the partition, because it adds
the worst value of each element wherever it falls. The pitches it derives
therefore carry margin. At a row end the drop is given with the region's
largest cell at the end of a stub as long as today's M5 pitch.

.. list-table:: Top, from run T11 (today: M9 9.6 um per landing, M8 1.6 um at 6.0 um, M7, M6 and M5 at 5.4 um in the band)
   :header-rows: 1

   * - Region
     - M8 fill needed (today 0.27)
     - M7 pitch (um)
     - M6 pitch (um)
     - M5 pitch (um)
     - Longest row-end stub (um)
     - Model today, interior and at a row end (mV)
     - Model derived (mV)
     - Measured worst, VDD and VSS (mV)
   * - SRAM row
     - 0.17
     - 9.07
     - 5.40
     - 4.75 (today 2.16)
     -
     - 6.04
     - 8.10
     - 4.55, 4.54
   * - Return crossbar
     - 0.17
     - 9.07
     - 5.94
     - 4.75
     - 1.78
     - 8.89, 13.83
     - 9.74, 10.30
     - 6.48, 6.21
   * - Client units
     - 0.17
     - 9.07
     - 8.10
     - 4.32
     - 1.57
     - 8.53, 13.79
     - 9.89, 10.55
     - 8.75, 9.62
   * - Clock trunk strip
     - 0.27 (die end)
     - 9.94
     - 7.56
     - 6.05
     - 2.27
     - 8.99, 12.94
     - 10.80, 11.40
     - 5.41, 6.16
   * - ``u_part1``, ``u_part2``
     - 0.04
     - 9.94
     -
     -
     -
     - 4.00
     - 4.63
     - 8.17 and 7.64 at the pin node
   * - ``u_part0``, ``u_part3``
     - 0.13 (one end fed, 82% share)
     - 9.94
     -
     -
     -
     - 6.66
     - 7.33
     - 7.85 and 6.61 at the pin node
   * - Rest
     - 0.31 (die end)
     - 9.94
     - 5.40
     - 7.34
     - 3.02
     - 9.68, 12.80
     - 10.70, 11.32
     - 4.85, 5.34

.. list-table:: Partition, from run P10 (today: M6 0.288 um at 4.32 um, M5 0.12 um at 2.16 um)
   :header-rows: 1

   * - Region
     - M6 pitch (um)
     - M5 pitch (um)
     - Longest row-end stub (um)
     - Model today, interior and at a row end (mV)
     - Model derived (mV)
     - Measured worst, VDD and VSS (mV)
   * - SRAMs
     - 4.86
     - 3.46
     -
     - 0.87
     - 1.49
     - 0.44, 0.44
   * - Return fan-out
     - 8.10
     - 3.46
     - 1.57
     - 1.48, 3.43
     - 3.03, 3.88
     - 0.80, 0.84
   * - Rest
     - 9.72
     - 4.32
     - 1.94
     - 1.14, 2.78
     - 3.07, 3.92
     - 0.66, 0.59

Against today's grid the derivation says three things. First, M8 and M9
have room in the band (a fill of 0.17 and 4.6 um of M9 would do), and the
tightest M8 spans are the ones fed from one end: VSS west of x = 84.5 um over
``u_part0`` and VDD east of x = 534.5 um over ``u_part3``, where the model
gives 6.1 to 6.4 mV on M8 alone. Second, the middle of the band wants M5
denser than today (4.3 to 4.75 um against 5.4 um) for V5 and the rails,
while M6 may stay at 5.4 um or open up and M7 could open to about 9 um. The
uniform 5.4 um band grid is within about a quarter of that everywhere. Third, the partition's M5 and
M6 hold the 0.6% with room to spare, and could open to about 3.5 and 8 um in
the fan-out box.

The measured worst point of the top is a row end. ``sram_clock_buffer_2``
(``BUFx8``, 36.7 uA) sits at the west end of a row that starts at the halo of
an SRAM, and the drop falls from 9.62 mV there by about 1.1 mV per um along the
row. The model's row end with a 5.4 um stub gives the same point
13.8 mV, and a stub of 1.57 um brings it back within the shares.

Sign-off at the top does not spread a partition's current over its outline.
It joins each partition pin into one node, and in run T11 the V6 arrays over
``u_part1`` carry from 9 nA to 1.8 mA each, where an even load would give about
48 uA each. The drop it reports at a partition's pins (6.6 to 8.2 mV) is
therefore not comparable with the model's 4.0 to 6.7 mV, and the model's
one-end-fed M8 spans at the die's ends are not seen by sign-off at all.

Recommended changes
~~~~~~~~~~~~~~~~~~~

Top, in order of effect:

#. An M5 strap pair of the band grid within 1.5 um of every row end at the
   east and west halo of each reorder SRAM, or the SRAM clock buffers placed
   under an M5 strap pair. This clears the measured worst point (9.62 mV
   VSS, 8.75 mV VDD, both SRAM clock buffers at row ends). The second form
   is built: the clock stage centres each SRAM clock buffer on the nearest
   strap pair, which on run T12's database moved the top's worst drop to
   8.17 mV VSS and 7.86 mV VDD, at the partitions' pins (Runs, Power and
   static IR drop). We expect the
   client units' worst to fall to about 6.5 to 7 mV, the next worst points
   of run T11, which lie in the row's interior (the model goes from 13.8 to
   8.7 mV). The added straps also bring M5 in the middle of the band close to
   the derived 4.3 to 4.75 um.
#. M8 at the kit's fullest, 1.6 um straps at 5.2 um, at least where M8 is
   fed from one end (west of the first VSS column and east of the last VDD
   column). The model's M8 drop there falls from 6.1 to 5.4 mV over the outer
   partitions, and in the band from 3.9 to 3.5 mV. M8 carries no signals, so
   a uniform 5.2 um pitch is simplest.
#. No change to M9, to the V6 to V8 arrays or to the band's M6 and M7. They
   hold their shares with today's metal.

Partition: no change. Run P10 measured 0.84 mV against 4.2 mV, and the model
gives at most 3.4 mV even with a 33 uA clock buffer at the end of a 2.16 um
rail stub. The derived pitches (M5 3.46 um, M6 8.1 um in the fan-out box) are
the reserve if the fan-out's bit slices ever need M5 tracks.

.. list-table:: Expected drop at virus power with the top's changes (estimates)
   :header-rows: 1

   * - Region
     - Measured, run T11 (mV)
     - Expected (mV)
   * - Client units
     - 9.62
     - about 6.5 to 7
   * - Return crossbar
     - 6.48
     - about 6.2
   * - SRAM row
     - 4.55
     - about 4.3
   * - Clock trunk strip
     - 6.16
     - about 6
   * - Partition pins (sign-off's node)
     - 8.17
     - about 7.5 to 8
   * - Partition interior (P10, partition alone)
     - 0.84
     - 0.84

What the plan leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

The currents rest on sign-off's power, so they are estimates in the same way:
the SRAMs draw only their specified power, the activity comes from a run
without cell delays, and the burst-list SRAM is idle in the workload window.
At the top each partition is spread evenly over its outline, while the
partition's own map (run P10) is densest at the waiter SRAM and the fan-out.
The partition's measured drop comes from its sign-off with ideal M6 pins, so
its M6 drop between the top's M7 straps (0.11 to 0.17 mV by the model) is
in no measured figure. The model does not solve the grid; it sums each element's
worst case. The expected figures above are scaled from run T11 by the model
and no flow stage or sign-off run has checked them.

Threshold voltage mix
---------------------

SLVT cells may be at most 28% of the standard cells at each level, counted on
the final netlist without taps and fillers. LVT is unrestricted. Synthesis
maps to LVT, and SLVT comes in only where timing repair needs it.
