Integration notes
=================

Iris-RDU is handed to chip integration as one hard block, ``iris_rdu``, with
its four partitions already placed and routed inside it. The top's die is
619.06 x 194.40 um (run T6 in *Runs*), with an 80 um band above the
partitions, and it follows the partition's outline (see *Specification*,
Floorplan).
The chip sees the top's ports only. These notes cover what the chip team
needs beyond *Interface*.

Hand-off views
--------------

The Makefile builds every view from a clean checkout (``make handoff-part``
and ``make handoff-top``) into ``build/rdu_part/handoff`` and
``build/iris_rdu/handoff``. The same views exist for ``rdu_part``, which the
top itself reads, and for ``iris_rdu``, which the chip reads.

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
     - timing model for each corner (SS, TT and FF), functional mode
   * - netlist
     - final Verilog netlist with scan chains and clock trees
   * - SPEF
     - extracted parasitics, from the kit's one set of extraction rules, which
       serves both corners
   * - SDC
     - constraints for the functional mode and for scan shift, with the port
       budgets resolved against the built clock tree

The timing models are written from the routed database, one corner per
session, from an SDC that leaves out the driving cell of the clock port. With
several corners loaded, every view would get the slow clock-to-output.

The Liberty views carry no internal power of the SRAMs. Chip-level power
analysis adds the specified SRAM power of 44 mW per block (7 mW per partition
and 16 mW in the top) whatever their activity.

How the top reads the partition
-------------------------------

``rdu_part`` is hardened once on its own and used four times. Its RTL stays in
the top's design, instantiated with no parameter override, so that the top's
simulations run the partition as RTL. Synthesis and the physical flow of the
top read the partition as a macro through its LEF, GDS and Liberty views,
and place ``u_part0`` to ``u_part3`` at fixed places in R0 (see
*Specification*, Floorplan). The top's M7 straps land on the partitions' M6
supply straps, which are their supply pins. The top's own signals cross the
partitions on M7 only, because a partition uses M1 to M6.

The top is timed against the partition's Liberty, so its slack leaves out the
paths inside the partitions. A project script also times the assembled block
flat, from each level's final netlist and parasitics.

Clocks and resets at the boundary
---------------------------------

The chip supplies ``clk`` at 900 MHz and ``reg_clk`` at 100 MHz, asynchronous
to each other, and in scan shift both at 100 MHz. Inside, ``clk`` reaches each
partition's clock pin early by that partition's insertion delay. ``reg_clk``
stays in the top.

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
inside. ``rst_n`` must be held for at least 32 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks running.
Each may be asserted alone, with the effects given in *Specification*,
Resets. ``test_mode`` bypasses the reset synchronizers and is held static
during test.

Scan chains
-----------

The hand-off folder of each level also describes its scan chains, as the
scan shift simulation traces them in the final netlist
(``make scan-chains-part`` and ``make scan-chains-top``). ``scan_chains.csv``
has one row per chain, and ``scan_chains_order.txt`` lists the flops of each
chain in shift order, the first flop after ``scan_in`` first. At the top a
partition instance takes one line that names the partition chain it passes
(for example ``u_part0 chain 3 (1197 flops)``), because the partition's own
file gives the order inside it. The simulation holds every input that the
table does not name low.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - chain index k, which runs from ``scan_in[k]`` to ``scan_out[k]``
   * - ``scan_in``, ``scan_out``
     - the chain's port bits
   * - ``clock``
     - the clock port that the chain's flops are clocked from (``clk`` or
       ``reg_clk``)
   * - ``flops``
     - length in flops, including the flops inside partition instances
   * - ``own_flops``
     - flops of the level itself
   * - ``instance_flops``
     - flops in each partition instance that the chain passes (for example
       ``u_part0=1197 u_part1=1198``), empty in the partition's file
   * - ``shift_enable``, ``shift_enable_value``
     - the shift enable port and its value in shift (``scan_en``, 1)
   * - ``held``
     - the other inputs held static in shift, with their values
       (``test_mode=1 rst_n=1``, and ``reg_rst_n=1`` at the top)

Memory controller
-----------------

Each partition's controller port comes out of the top as ``mcN_*``, through
buffers only. The controller owes the link the following (the full rules are
in *Interface*, Controller link):

* drive its outputs to arrive within 450 ps of the ``clk`` edge at the
  ``mcN_*`` pins, and capture the block's outputs with 450 ps of its own,
* announce at most 16 command credits once the link is up,
* send the two beats of a burst on consecutive cycles, beat 0 first, echo
  the command's tag on both, and send beat 0 at most 3 cycles after a data
  credit when data is waiting,
* while ``mcN_link_up`` is low, discard every read of that link, including
  beats still returning from DRAM, and raise ``mcN_ctrl_up`` again only when
  none is left,
* be reset only together with ``rst_n``. A controller reset alone is a link
  error, which loses that link's reads until the next ``rst_n``.

A link error shows in STATUS[7:4] and stays until ``rst_n``. Every client
with a read outstanding to that partition stops until then, because the
partition's input fills and blocks the request switch.

Write ordering
--------------

Iris-RDU returns data that a read of the same line fetched earlier. The
system must acknowledge a write to a line only when no read of that line that
the controller executed before the write still has beat 0 to send, and no
read of the line that Iris-RDU took before the acknowledge is still pending
(*Interface*, Write ordering).

IR drop
-------

The static IR drop limit is 3% per rail at 1.25 times the virus power, for the
whole block. The budget is split at virus power into 1.8% for the top grid and
0.6% inside each partition, which sum to 2.4% and scale to 3%. The hand-off
IR map is the assembled one. It adds the top's drop at each partition's
supply pins to that partition's own drop, is scaled by 1.25, and gives the
worst instance drop of each rail. The chip grid must hold its own drop to the bumps, which lies
outside this budget.

Supply enters from bumps on a 50 um grid over the whole block, alternating
VDD and VSS by column, each with a 20 um landing on M9. M8 and M9 carry power
only.

Pin positions
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``axi0_*`` to ``axi3_*`` from west to east, grouped over the middle of
       the block, with ``clk`` and ``rst_n`` between clients 1 and 2
   * - south
     - ``mcN_*`` directly under the south pins of ``u_partN``, in the order of
       *Specification*, Floorplan, with ``mcN_rd_data[i]`` at the x of
       ``ret_data[i]`` of that partition
   * - west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*`` and ``test_mode``

The east edge has no pins. Signal pins are on M5.
