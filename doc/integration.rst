Integration notes
=================

Iris-RDU reaches chip integration as one hard block, ``iris_rdu``, with its
four partitions ``u_part0`` to ``u_part3`` (one ``rdu_part``, hardened once)
placed and routed inside it. The die is 619.056 x 194.400 um, with the
partitions in a row along the south edge and an 80 um band above them
(*Specification*, Floorplan). The chip sees the top's ports only. These notes
give what the chip team needs beyond *Interface*.

Every figure names the run that made it (*Runs*). Runs P13 and T17 are the
build of the current design, with the link error mend, from an empty build
folder, and run T20 is the top's ECO stage run again on T17's routed
database (*Build of the link error mend: runs P13 and T17 to T20*): P13 is
the signed-off and released partition, and T20 is the top's final database,
which reads P13's hand-off views. Runs P11 and T13 are release 1.0, the clean
build of the RTL before the mend (*Clean build: runs P11 and T13*). Figures in
these notes that name P11 or T13 were not measured again on P13 and T20,
whose floorplan, grid and flow are the same but for the top's ECO stage.

Hand-off views
--------------

``make handoff-part`` and ``make handoff-top`` build the views of each level
into ``build/rdu_part/handoff`` and ``build/iris_rdu/handoff``. The chip reads
those of ``iris_rdu``. The partition's views are the ones that the top itself
reads.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout with the kit's cells and SRAM macros
   * - LEF
     - abstract with the outline, signal and supply pins, and routing
       obstructions
   * - Liberty
     - timing model at SS, TT and FF in the functional mode, with the scan
       arcs kept
   * - netlist
     - final Verilog netlist with scan chains and clock trees
   * - SPEF
     - extracted parasitics from the kit's one set of extraction rules, also
       under each corner's name (``_slow``, ``_typical``, ``_fast``), the same
       file three times
   * - SDC
     - the functional mode and scan shift, with the port budgets resolved
       against the built clock tree
   * - ``*_timing.rpt``
     - timing of the final database on that extraction: worst slacks, slew
       and capacitance misses, the worst setup paths at the slow corner and
       the worst hold paths at the fast corner
   * - ``scan_chains.csv``, ``scan_chains_order.txt``
     - the scan chains as the scan shift simulation traces them in the final
       netlist (see `Scan chains`_)
   * - ``ir_map_VDD.csv``, ``ir_map_VSS.csv``, ``ir_map_summary.txt``
     - top only: the assembled IR map at 1.25 times virus power, every
       instance's drop by rail, worst first, and the summary per partition
       and rail (see `Power and IR drop`_); written by ``make signoff`` once
       both levels' sign-off has run
   * - ``MANIFEST.txt``
     - every file of the folder with its size, SHA-256 and contents, written
       by ``scripts/handoff_manifest.py``

The timing models are written by OpenSTA's ``write_timing_model`` from the
routed database, one corner per session, because with several corners loaded
every view would get the slow clock-to-output. The SDC that they read leaves
out the driving cell of the clock port, which the tool would otherwise count
into every arc. What these views leave out is listed under `Estimates`_.

The Liberty views carry no SRAM power. Chip-level power analysis adds the
specified SRAM power, 44 mW per block (7 mW in each partition and 16 mW in
the top), whatever the SRAMs' activity.

Pins
----

The pin sides and order below are read from the PINS section of
``build/iris_rdu/final.def`` of run T12 (2,807 signal pins), and they agree
with the pin placement in ``flow/iris_rdu/floorplan.tcl``, which finds the
ports by name and places them in dictionary order of their names. Positions
are in um from the die's south-west corner. North and south pins are on M5
and west pins on M4. The east edge has no pins.

.. list-table:: Top ports by edge (run T12)
   :header-rows: 1

   * - Edge
     - Ports, in order from west to east (west edge: south to north)
     - Position (um)
     - Pitch
   * - north
     - ``axi0_*``
     - x = 170.7 to 238.1
     - 0.192 um (4 M5 tracks)
   * - north
     - ``axi1_*``
     - x = 241.6 to 309.0
     - 0.192 um
   * - north
     - ``clk``, ``rst_n``
     - x = 309.132 and 309.516, at the middle of the die
     -
   * - north
     - ``axi2_*``
     - x = 312.4 to 379.8
     - 0.192 um
   * - north
     - ``axi3_*``
     - x = 383.3 to 450.7
     - 0.192 um
   * - south
     - ``mc0_*``, under the south pins of ``u_part0``
     - x = 48.8 to 123.5
     - see the next table
   * - south
     - ``mc1_*``, under ``u_part1``
     - x = 203.5 to 278.1
     -
   * - south
     - ``mc2_*``, under ``u_part2``
     - x = 358.1 to 432.8
     -
   * - south
     - ``mc3_*``, under ``u_part3``
     - x = 512.8 to 587.4
     -
   * - west
     - ``reg_ack``, ``reg_addr[0..7]``, ``reg_clk``, ``reg_rdata[0..31]``,
       ``reg_req``, ``reg_rst_n``, ``reg_wdata[0..31]``, ``reg_write``,
       ``scan_en``, ``scan_in[0..8]``, ``scan_out[0..8]``, ``test_mode``
     - y = 116.2 to 189.9, in the band
     - 0.768 um (16 M4 tracks)

Each client takes 352 pins in the same order: ``araddr[0..63]``,
``arburst``, ``arid``, ``arlen``, ``arready``, ``arsize``, ``arvalid``,
``rdata[0..255]``, ``rid``, ``rlast``, ``rready``, ``rresp``, ``rvalid``,
every vector from bit 0 upwards. Each client's pins lie over its own two pairs
of reorder SRAMs.

The controller pins carry the partitions' own south pins through buffers in
the 5 um strip below the partitions, and each ``mcN_*`` pin sits at exactly
the x of its partition pin. The order is the one that we set for the
partition (*Specification*, Floorplan), and it is the same for the four
partitions. ``mcN`` lies 154.656 um times N east of ``mc0``.

.. list-table:: Controller pins, west to east (``mc0``, run T12)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
     - Pitch
   * - returned data
     - ``mc0_rd_data[0]`` to ``mc0_rd_data[255]``
     - 48.828 to 110.028
     - 0.240 um (5 M5 tracks)
   * - landing
     - ``mc0_rd_valid``, ``mc0_rd_beat``, ``mc0_rd_tag[0..18]``
     - 110.412 to 114.252
     - 0.192 um
   * - link
     - ``mc0_rd_credit``, ``mc0_ctrl_up``, ``mc0_link_up``
     - 114.444 to 114.828
     - 0.192 um
   * - command
     - ``mc0_cmd_credit``, ``mc0_cmd_valid``, ``mc0_cmd_bank[0..3]``,
       ``mc0_cmd_row[0..14]``, ``mc0_cmd_column[0..4]``,
       ``mc0_cmd_tag[0..18]``
     - 115.020 to 123.468
     - 0.192 um

Bit i of ``mcN_rd_data`` lies under bit i of that partition's ``ret_data``, so
the returned data crosses the partition in straight vertical slices. The
controller should place its own data pins in the same order.

How the top reads the partition
-------------------------------

The top's synthesis and physical flow read ``rdu_part`` as a macro through its
LEF, GDS and Liberty views, and place the four copies at fixed places in R0.
The partition's RTL stays in the top's design, with no parameter override, so
the top's simulations run it as RTL. The top's M7 straps land on the
partitions' M6 supply straps, which are their supply pins. The partitions
route on M1 to M6, so the top's own signals cross them on M7 only.

The top's sign-off times the partitions through their Liberty views. A
project script also times the assembled block flat from both levels' final
netlists and parasitics (``make flat-timing``).

Clocks
------

The chip supplies ``clk`` at 900 MHz (1,111 ps) and ``reg_clk`` at 100 MHz,
asynchronous to each other. In scan shift both run at 100 MHz. ``clk`` enters
at the middle of the north edge and drives the top's own tree and the four
partition clock pins. ``reg_clk`` enters on the west edge and drives only the
register port. Every crossing between the two goes through the register
port's handshake with two-flop synchronizers.

Inside the top, a ``BUFx12f`` beside the ``clk`` pin drives a trunk down to
the foot of the band, where a buffered H-tree spreads to eight taps. Each
partition's clock pin has its own ``BUFx8`` feed (``u_partN_clock_feed``) on
the input net of the tap above it, and the top's registers are padded to
switch the partitions' insertion delay later than the partition pins, so
paths across the boundary see little skew (*Specification*, Clocks). The
figures below are those of run T13, the clean build, from its own clock reports
(``build/iris_rdu/reports/clock_final_slow.txt`` and
``clock_final_fast.txt``, on ``final.odb`` with its extracted parasitics).

.. list-table:: Clock insertion delay (run T13)
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Fast (FF)
   * - top's registers on ``clk`` (9,955), mean latency from the pin
     - 574.9 ps
     - 358.7 ps
   * - top's registers, earliest to latest
     - 556.2 to 635.9 ps
     - 343.4 to 399.5 ps
   * - register skew (goal of the clock report 50 ps)
     - 79.7 ps
     - 56.1 ps
   * - partition insertion delay, from P11's routed view
     - 266.0 ps
     - 164.3 ps
   * - target at the partition pins (mean less insertion)
     - 308.9 ps
     - 194.5 ps
   * - partition pins as fed by the top
     - 304.7 to 316.3 ps, -4.1 to +7.5 ps from the target
     - 193.6 to 203.1 ps, -0.9 to +8.6 ps from the target

The top's own views of run T13 give ``reg_clk`` a tree of 45.6 to 56.2 ps at
the slow corner and 29.0 to 36.8 ps at the fast corner
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``iris_rdu_slow.lib``
and ``iris_rdu_fast.lib``). The clock report does not cover ``reg_clk``.

Port budgets
~~~~~~~~~~~~

Each port budget is the time outside the block, and it counts from the clock
edge as it reaches the top's own register nearest the mean register latency,
not from the clock pin. The SDC finds that register with the sign-off tool's
``at_mean_arrival`` and names it as the reference pin of every input and
output delay. Partition registers and SRAMs are left out of the mean, as
sign-off does. In run T12's hand-off SDC the reference pins are
``gen_client[2].u_reorder_buffer.head_beat[2]$_SDFFE_PP0P_/CLK`` on ``clk``
and ``u_reg_port.config_hold[0]$_DFFE_PP_/CLK`` on ``reg_clk``. A chip that
clocks its neighbouring registers at the block's mean latency (577.3 ps after
the ``clk`` pin at SS and 360.7 ps at FF in run T12) therefore gets the whole
budget below. Minimum delays are 0, and that is a requirement on each
sender: an input must not change before that edge at the fast corner, and a
receiver must accept an output that changes at that edge. The block derives
no larger minimum, because nothing in the requirements bounds the senders'
earliest change.

.. list-table:: Budgets at the top's ports
   :header-rows: 1

   * - Ports
     - Mode
     - Outside the block (max, min)
     - Load on outputs
   * - ``axi*``
     - functional
     - 600 ps, 0
     - 10 fF
   * - ``mc*``
     - functional
     - 450 ps, 0
     - 4 fF
   * - ``reg_*`` (on ``reg_clk``)
     - functional
     - 4,000 ps of 10,000 ps, 0
     - 5 fF
   * - ``scan_*``, ``test_mode`` (``scan_in[8]`` and ``scan_out[8]`` on
       ``reg_clk``)
     - functional
     - 600 ps, 0
     - 5 fF
   * - every port
     - scan shift
     - 4,000 ps of 10,000 ps, 0
     - 5 fF

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the block's sign-off.
``rst_n`` and ``reg_rst_n`` have no budget, because they are asynchronous
(see `Resets`_).

At the fast corner the partitions' registers are clocked 19.2 ps ahead of the
top's own (flat timing of run T11, mean latency 341.9 ps inside the partitions
against 361.1 ps outside; 19.1 ps on run T12). The input and output budgets count from the top's
own registers, as sign-off does, and not from a mean over every register of
the block, which would sit earlier. The paths from and to the partitions'
registers are timed from their own clock arrival against those budgets, by
sign-off through the partitions' views and by flat timing through their
netlists. A chip that balances its clock against the block should use the
mean of the table above, not the latest sink of the tree.

Resets
------

``rst_n`` resets the main domain and ``reg_rst_n`` the register port. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain (``rdu_reset_sync``), so the chip may release
them at any time. ``rst_n`` then passes one more register at the top
(``main_reset_register_n``) and inside each partition (``reset_register``),
so that the top and the partitions leave reset at the same edge. The ports'
ready, valid and acknowledge outputs are gated with the synchronizer's output
and fall as soon as a reset pin is asserted.

.. list-table:: Minimum reset lengths, with both clocks running
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 32 ``clk`` cycles (35.5 ns)
     - More than three ``reg_clk`` periods, so that the register port's
       ``reg_clk`` side sees the main domain's ready level fall. The
       pipelines alone need 5 cycles: an edge missed at the pin, the two
       synchronizer flops, the partition's register and the one reset cycle
       at every flop.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - An edge missed at the pin, the two synchronizer flops and the one
       reset cycle at every flop.

Each reset may be asserted alone, with the effects given in *Specification*,
Resets. ``test_mode`` must be held low in the functional mode, because it
bypasses the synchronizers. The memory controllers must be reset only
together with ``rst_n`` (see `Memory controller`_).

Power and IR drop
-----------------

Supply comes from bumps on a 50 um grid over the whole block, 12 columns by
4 rows, alternating VDD and VSS by column. Each bump has a 20 um landing on
M9. The map is written by the top's grid stage (``flow/iris_rdu/pdn.tcl``)
to ``build/iris_rdu/bumps.csv``, and it has not changed since the first top
flow, so runs T9 to T13 share it.

.. list-table:: Bumps
   :header-rows: 1

   * - Net
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 34.528, 134.528, 234.528, 334.528, 434.528, 534.528
     - 22.2, 72.2, 122.2, 172.2
   * - VSS
     - 84.528, 184.528, 284.528, 384.528, 484.528, 584.528
     - 22.2, 72.2, 122.2, 172.2

The LEF's supply pins are the ends of the M7, M8 and M9 straps at the die
edge. The chip must connect to the landings in the table above, which the
LEF does not show as pins.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Top
     - Partition
   * - M9
     - six 1.6 um straps at a 3.68 um pitch under each landing, only under
       the bump columns
     -
   * - M8
     - 1.6 um at a 5.2 um pitch per net, 1.0 um apart (the kit's least
       spacing at that width), across the die
     -
   * - M7
     - 0.544 um at 5.4 um, across the die and down to the partitions' M6
     -
   * - M6
     - 0.288 um at 5.4 um in the band
     - 0.288 um at 4.32 um (the supply pins)
   * - M5
     - 0.12 um at 5.4 um in the band, 2.16 um over each reorder SRAM
     - 0.12 um at 2.16 um
   * - M1, M2
     - 0.018 um rails on the rows, 0.54 um apart per net
     - 0.018 um rails on the rows, 0.54 um apart per net

Sign-off feeds the grid at ideal supplies on M9 under each landing: five
points 4 um apart along each of the six straps, 720 points per net
(``flow/iris_rdu/power_sources.tcl``, into the top's sign-off
configuration).

The static IR drop limit is 3% per rail at 1.25 times the virus power, for the
assembled block. Drop is linear in current, so this is 2.4% at virus power,
which is what sign-off measures. The drops of the two levels add, so the
budget is split at virus power into 1.8% for the top's grid and 0.6% inside
each partition. Percentages are of 0.7 V, the typical supply at which
sign-off computes power.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - Run
     - VDD
     - VSS
     - Limit
   * - top's grid, at virus power
     - T13 sign-off
     - 7.34 mV (1.05%) at the ``u_part0`` supply pins
     - 7.59 mV (1.08%) at the ``u_part1`` supply pins
     - 1.8% (12.6 mV)
   * - partition, at virus power
     - P11 sign-off
     - 0.80 mV (0.11%) at ``clkbuf_4_14__f_clk_regs``
     - 0.84 mV (0.12%) at the same buffer
     - 0.6% (4.2 mV)
   * - assembled, at 1.25 times virus power
     - T13 with P11, ``make ir-map``
     - 8.60 mV (1.23%) at ``clock_pad_515``, a top cell in the band's middle
     - 9.08 mV (1.30%) at ``_52020_``, a top cell in the band's middle
     - 3% (21.0 mV), margin 12.40 mV (VDD) and 11.92 mV (VSS)

The assembled map is made by ``scripts/ir_map.py`` from the two levels'
sign-off folders. Sign-off's solve of the top joins each partition's supply
pins into one node at the middle of its straps, which hides the drop along
the top's M8 and M9 over each partition. The script therefore builds the
top's grid from M6 to M9 from the top's DEF, with sign-off's layer
resistances and feed points, and solves it twice. With the pins joined it
must give sign-off's drop at each partition's pins to within 5% (0.2 mV on
T13), or the check fails. With the pins apart, each partition copy draws its
current at its 1,594 (VDD) or 1,595 (VSS) supply vias in the amounts that
the partition's own solve gives. A partition instance then gets its own drop
plus the worst top drop at the supply vias within 5 um of it, a top instance
its sign-off drop plus the change at the nearest band via, and the sum is
scaled by 1.25. On T13 with P11 the drop at the die ends rises (VSS over
``u_part0`` from 1.84 to 8.47 mV at its worst via, VDD over ``u_part3``
from 3.92 to 6.97 mV), where one bump column of the rail feeds about 79 um
of M8, and falls at the partitions' middles, so the worst points move to
top cells in the band. With the pins joined the same build gives 10.18 mV
(1.45%, VDD) and 10.55 mV (1.51%, VSS). The map's files are in the top's
hand-off (``ir_map_VDD.csv``, ``ir_map_VSS.csv``, ``ir_map_summary.txt``);
the power run is the bench's ``workload`` test (seed 1), its activity taken
over the window from 616 to 2,838 ns that sign-off reports, at the typical
corner.

The virus power of the block is 133.7 mW (run T13 sign-off, at TT), with
21.93 mW in each partition (run P11) and the SRAMs at their specified 44 mW.
The chip's grid must hold its own drop down to the bumps, which is outside
this budget.

Memory controller
-----------------

Each partition's controller port comes out of the top as ``mcN_*``, through
buffers only. The controller owes the link the following (the full rules are
in *Interface*, Controller link):

* it drives its outputs within the 450 ps budget and captures the block's
  outputs with 450 ps of its own, both counted as under `Port budgets`_,
* it announces at most 16 command credits once the link is up,
* it sends the two beats of a burst on consecutive cycles, beat 0 first, with
  the command's tag on both, and sends beat 0 at most 3 cycles after a data
  credit when data is waiting,
* while ``mcN_link_up`` is low, it discards every read of that link,
  including beats still returning from DRAM, and raises ``mcN_ctrl_up``
  again only when none is left,
* it is reset only together with ``rst_n``. A controller reset alone is a
  link error, which loses that link's reads until the next ``rst_n``.

A link error shows in STATUS[7:4] and stays until ``rst_n``. Every client
with a read outstanding to that partition stops until then, because the
partition's input fills and blocks the request switch.

Write ordering
--------------

Iris-RDU returns data that an earlier read of the same line fetched. The
system must acknowledge a write to a line only when no read of that line that
the controller executed before the write still has beat 0 to send, and no
read of the line that Iris-RDU took before the acknowledge is still pending
(*Interface*, Write ordering). The testbench has no write path, so this rule
is not exercised in simulation.

Scan
----

The design is full scan. Every flop except the four of the two reset
synchronizers is an ``SDFH*`` scan flop, whose scan enable is ``scan_en``.
Clock gates are ``ICGx2_ASAP7_75t_L`` cells with ``scan_en`` on their test
enable, so every gate is open in shift. ``test_mode`` bypasses the reset
synchronizers from the pins (``rst_n`` and ``reg_rst_n`` then act directly as
the synchronous resets of their domains) and does nothing else.

Shift is timed by sign-off in its own mode, with both clocks at 10 ns,
``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1 and ``reg_rst_n`` = 1 as
constants, and 4 ns outside the block at every port. No chain crosses between
``clk`` and ``reg_clk``, so both clocks may shift together. At 100 MHz the
longest chain shifts in about 60 us.

Scan chains
~~~~~~~~~~~

Chain k (0 to 7) runs from ``scan_in[k]`` through chain k of ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3``, then through the top's own
main-domain flops, to ``scan_out[k]``. Chain 8 holds the ``reg_clk`` flops.

.. list-table:: Chains of the final netlists
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Source
   * - 0 to 7
     - ``clk``
     - 6,032 to 6,036: 1,197 or 1,198 in each partition and 1,244 or 1,245
       of the top's own
     - run T12, scan shift simulation
   * - 8
     - ``reg_clk``
     - 79
     - run T12, scan shift simulation
   * - partition 0 to 7
     - ``clk``
     - 1,197 or 1,198
     - run P10, scan shift simulation

The hand-off folder of each level describes its chains, as the scan shift
simulation traces them in the final netlist (``make scan-chains-part`` and
``make scan-chains-top``). ``scan_chains.csv`` has one row per chain, and
``scan_chains_order.txt`` lists the flops of each chain in shift order, the
first flop after ``scan_in`` first. At the top a partition instance takes one
line that names the partition chain it passes (for example
``u_part0 chain 3 (1197 flops)``), because the partition's own file gives the
order inside it. Every hop goes from ``QN`` to ``SI``, so a chain inverts
once per flop, and a chain of odd length (3 and 8 at the top) returns its
input inverted.

.. list-table:: ``scan_chains.csv``
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - chain index k, which runs from ``scan_in[k]`` to ``scan_out[k]``
   * - ``scan_in``, ``scan_out``
     - the chain's port bits
   * - ``clock``
     - the clock port of the chain's flops (``clk`` or ``reg_clk``)
   * - ``flops``
     - length in flops, including the flops inside partition instances
   * - ``own_flops``
     - flops of the level itself
   * - ``instance_flops``
     - flops in each partition instance that the chain passes (for example
       ``u_part0=1197 u_part1=1197``), empty in the partition's file
   * - ``shift_enable``, ``shift_enable_value``
     - the shift enable port and its value in shift (``scan_en``, 1)
   * - ``held``
     - the other inputs held in shift, with their values
       (``test_mode=1 rst_n=1``, and ``reg_rst_n=1`` at the top)

Capture
~~~~~~~

No capture patterns were generated and no ATPG was run, so the protocol below
is derived from the RTL, the scan scripts and the constraints, and has not
been tried on a tester or in simulation. It is for stuck-at patterns at the
shift rate.

#. Hold ``test_mode`` at 1 through the whole test, and ``rst_n`` and
   ``reg_rst_n`` at 1 while shifting.
#. Shift with ``scan_en`` at 1, both clocks at up to 100 MHz.
#. Take ``scan_en`` to 0 at least one shift period (10 ns) before the first
   capture pulse, apply the primary inputs and measure the outputs. Sign-off
   treats ``scan_en`` as a constant in each mode, and the flow's repair gave
   its paths one shift period.
#. Pulse either ``clk`` or ``reg_clk`` in one capture, never both. The
   crossings between the two domains have no hold check, so a capture that
   pulses both can race. With one clock pulsing, the other domain's flops
   hold their shifted values, and the crossing paths are static from the
   last shift edge.
#. Take ``scan_en`` back to 1 at least one shift period after the last
   capture pulse, and unload while the next pattern loads.

In capture ``rst_n`` and ``reg_rst_n`` may be driven as ordinary inputs,
because with ``test_mode`` at 1 they reach only synchronous resets and the
clock gates' enables (the domain's reset opens every gate except the
register port's held-data gate). The gates otherwise follow their functional
enables, which come from scan flops.

The SRAMs have no bypass or test wrapper, and their enables are not gated by
``scan_en``, so shift reads and writes them at random. Their contents and
outputs are unknown at capture. ATPG must model the 28 macros as sources of
unknowns and mask the flops that capture their outputs:

.. list-table:: Flops that capture SRAM outputs
   :header-rows: 1

   * - Level
     - Flops
     - Loaded when
   * - partition
     - ``u_column_map.read_row`` (256)
     - every cycle
   * - partition
     - ``u_burst_list.entry_data`` (40)
     - a burst-list read is pending
   * - partition
     - ``u_waiter_list.record_data`` (15)
     - a waiter-list read is pending
   * - top
     - ``gen_client[*].u_reorder_buffer.queue_data`` (3 entries of 256)
     - a beat is pushed with ``flight_from_ram`` set; a pattern can block the
       SRAM data by loading ``flight_from_ram`` with 0

Any ``clk`` capture therefore leaves the 256 ``read_row`` flops of every
partition unknown. The four flops of the reset synchronizers are not in any
chain, and ``test_mode`` bypasses them, so scan neither controls nor
observes them.

Not covered
~~~~~~~~~~~

* No ATPG was run, so there is no fault list, pattern count or coverage
  figure.
* No at-speed test: there is no on-chip clock control, and launch and
  capture at 900 MHz would need the tester to give the pulses on ``clk``.
* No memory test: the SRAMs have no BIST and no bypass.
* No lock-up latch between the partitions' chains (design review W1). The
  top's sign-off times these hops in shift through the partitions' views.
  Flat timing of run T11 at the fast corner, in the functional mode only,
  gives them at least 177.4 ps of hold.
* The four partitions put their longer chain on the same index, so the top's
  chains differ by up to four flops (W5), and each partition chain ends about
  100 um from its ``scan_out`` pin, a wire that repair buffers and sign-off
  times (W6).

Sign-off status
---------------

The partition is signed off and released. On run P13, ``make signoff``'s
whole ``signoff run signoff/rdu_part.toml`` ended in ``SIGNOFF PASS`` (28
checks passed), and ``signoff run signoff/rdu_part.toml --release`` on the
same build in ``SIGNOFF PASS`` (29 passed, lock included), with setup
+19.4 ps and hold +3.4 ps in every mode and corner, a clean route, DRC and
LVS.

The top of the current design is signed off. On run T20, ``signoff run
signoff/iris_rdu.toml --release`` at commit 030412f ended in ``SIGNOFF PASS``
(30 checks passed, lock included), with setup +6.5 ps and hold +3.0 ps in
every mode and corner, a clean route, DRC and LVS, 132.97 mW and an IR drop
of 7.61 mV (1.09%). ``signoff/pending`` is empty. Release 1.0 (runs P11 and
T13, commit 0a7c3bf) is the previous signed-off top, and it has the link
error fault that the current design mends.

Besides ``signoff``, the project runs its own checks, each with a failing case
of its own (``make signoff`` runs them all after the two sign-off runs).
The SRAM power and the assembled IR map read the top's sign-off report, and
were run on T20's once its run had ended.

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Target
     - Result (T20 with P13)
   * - four-state simulation
     - no control output unknown after reset
     - pass, 17 partition and 50 top outputs
   * - scan shift simulation
     - no mismatch through every chain
     - pass on the final netlists, partition (8 chains) and top (9 chains)
   * - flat timing of the assembled block
     - slack not negative at both corners
     - pass: slow setup +6.51 ps and hold +17.94 ps; fast setup +168.43 ps
       and hold +3.03 ps
   * - SLVT share
     - at most 28% of cells
     - partition 16.11%, top's own 4.88%, assembled 13.68%
   * - channel width
     - at most 10 um
     - 9.936 um
   * - SRAM power of the power run
     - 7 mW per partition, 16 mW in the top
     - pass, 7.0 mW and 16.0 mW
   * - assembled IR map
     - at most 3% per rail at 1.25 times virus power
     - pass, 1.247% VDD, 1.300% VSS
   * - floorplan and scan targets (CI)
     - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
     - pass on the placed partition in CI

What was not done:

* The system rules of *Interface* (write ordering, controller reset only with
  ``rst_n``) cannot be checked by the testbench, which has no write path and
  no second reset source.
* Dynamic IR drop was not analysed, and current density in the grid was not
  judged.
* No ATPG was run (see `Capture`_).

Estimates
---------

These figures rest on models that are known to be approximate:

* **SRAM timing.** The four SRAM macros have a typical Liberty view only. Both
  levels time them at every corner from that view with twice the cells'
  derate: delays x0.90 early and x1.10 late, and setup and hold checks x1.10
  (50 ps of input hold becomes 55 ps). The SRAM clock-to-output is 218 ps in
  the typical view, 240 ps derated. Every path to or from an SRAM pin, at
  either level and either corner, is therefore an estimate.
* **The top's timing through the partition.** The top's sign-off times the
  partitions through their Liberty views from the partition's routed
  database. ``write_timing_model`` leaves the constraints' 5% derates out of
  every arc (a view written without them is the same file), and the input
  setup and hold checks are single numbers taken at zero input slew. The
  top's derates reach the clock-to-output arcs but not the checks, so the
  top reads hold at a partition input better than flat timing does by about
  5% of the clock and data paths inside the partition: 4.4 to 11.8 ps
  (median 10.5 ps) over the 1,116 controller inputs in run T17 with P13.
  The top's ECO stage therefore repairs hold at the partitions' inputs with
  12 ps more uncertainty than the constraints give. Flat timing of both
  netlists is the check of these paths. The top's own views are written the
  same way, so a chip-level check through them reads hold at the block's
  inputs better by the same kind of margin; that gap was not measured.
* **Hold at the block's outputs.** The Liberty views of the partition and of
  the top's own hand-off are written by OpenSTA's ``write_timing_model``,
  one corner per session, and carry one arc from the clock to each output,
  timed on the latest path. At the fast corner the early path to
  ``rdu_part``'s ``ret_data[122]`` is 5.4% shorter than the arc (182.2 ps
  against 192.5 ps, on run P10's routed database, without derate). A
  chip-level hold check on the block's outputs therefore reads those arcs as
  too late by up to about that fraction. For the top's fast-corner arcs to
  its ``axi*`` and ``mc*`` outputs, 411 to 521 ps at the ports' loads in run
  T12's views, that is about 22 to 28 ps. The chip team should keep that
  margin on hold at the block's outputs, or time the block flat from the
  hand-off netlists and SPEF. The block's own last ECO stage repairs hold at
  the partition boundary with the partitions' arcs scaled by 0.90, and flat
  timing of both netlists checks the result.
* **Power and IR drop.** The SRAMs draw only their specified power, the
  activity comes from a simulation without cell delays, so glitch power is
  left out, and the burst-list SRAM is idle in the workload window although
  it still counts at its 2 mW (*Power and static IR drop*). The partition's
  drop is solved with ideal M6 pins, so its M6 drop between the top's M7
  straps is in no measured figure.
