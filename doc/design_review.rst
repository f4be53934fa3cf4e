Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with its failing case and is fixed in
the specification, unless the table gives the reason for no fix. A finding is
critical when it loses or corrupts data or deadlocks, major when it breaks a
target or a rule of the specification, and minor when it costs area, power or
margin.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A burst without attaches has its own record H and the empty record E.
       After H the walker follows next to E, which still holds its last
       owner's record (client 2, slot 7 say), sends the line there and walks
       on into a chain that is not its own. Reading E to test it would cost a
       read per burst and halve the return rate.
     - critical
     - A written flag per record, in flops, set by the arrival's write and
       cleared by the walk. The walk ends at a next pointer whose flag is
       clear and frees that record unread.
     - pipeline model, property that every delivery goes to a request of the
       line, test=random (its last phase opens new rows on reused
       records)
   * - R2
     - Read X hits slot 21 (row 7) in its probe. A cycle later the slot's
       last burst lands and its count reaches zero, and read Y (row 12) takes
       slot 21 before X is decided. X's burst then sits under row 12, where a
       later row-12 read attaches to row-7 data, or X is lost and its client
       stops.
     - major
     - The live count includes the arrivals between probe and decision, so
       the slot is pinned from the probe.
     - pipeline model, test=slots (a row's last burst lands around a probe
       while another row of the bank arrives)
   * - R3
     - With reads spread evenly over the pseudo-channels, a 4x4 switch with
       one head per input saturates near two thirds of its capacity.
     - major
     - None in the structure, because queues per destination at 256 bits
       cost more than the whole top. The throughput target is met on the
       workload, whose streams go to different pseudo-channels, and the
       random figure is measured and stated in the specification.
     - test=workload (``read_beats_per_cycle`` at least 3.8), test=random
   * - R4
     - An arrival that stalls at the probe for an odd number of cycles would
       write its waiter record and burst entry in the cycle in which the
       walker and the arbiter read those macros, two accesses in one cycle on
       a single-port SRAM.
     - minor
     - A stalled arrival resumes only on its own phase.
     - SRAM wrapper assertion of one access per cycle, in every run,
       test=slots with stalls of odd length
   * - R5
     - After ``rst_n`` alone in mid-traffic the partition's counters clear
       but the controller never announces its credits again, so the first
       miss waits forever. Beats of old commands return with tags whose
       records are reused, and fresh data credits add to unspent ones.
       Different release times lose credits too.
     - critical
     - Link-up levels in both directions, credits counted only while the link
       is up, and a fresh announcement by both sides once it is. The exact
       rules are those of S1 and S2 below.
     - test=resets, test=credits (controllers leaving reset before and
       after the block), message model
   * - R6
     - With 8 per-beat data credits the controller may return beat 0 of eight
       bursts. No burst completes, no landing entry frees, and the partition
       deadlocks.
     - major
     - One data credit per burst of two landing entries, the two beats on
       consecutive cycles, beat 0 first, marked by ``mc_rd_beat``.
     - message model deadlock check, link assertions of the testbench,
       test=credits
   * - R7
     - Flops behind a clock gate that opens only on a write keep their
       power-up values through the synchronous reset. A row slot then reads
       valid with a garbage row and count, and never frees.
     - major
     - The clock-gate wrapper ORs its domain's reset into the enable.
     - four-state simulation (no control output unknown after reset), gate
       simulation from random and all-ones starts
   * - R8
     - 8,800 scan flops at 0.365 um2, 13,200 other cells, taps, hold buffers
       and 2,609 um2 of SRAM in a 125 x 94 um partition come to about 61%
       utilization, not 56%.
     - major
     - The outline is sized from area (132 x 99 um then, 135 x 101 um with six
       landing bursts) and set from the measured cell area at RTL freeze. The
       top's die follows.
     - CI floorplan check (56% within a point, 4:3 within 1%), die-area goal
       at RTL freeze
   * - R9
     - The kit's SRAM Liberty charges 1.345 pJ per clock edge, about 2.4 mW a
       macro (twice that for a two-clock reorder SRAM) before the specified
       figure is added, so sign-off would see about 106 mW of SRAM instead of
       44 mW, about a third over the basis of the IR budget.
     - major
     - Liberty views of the four macros made at build time with internal and
       leakage power removed. Sign-off adds the specified 3, 2, 2 and 1 mW.
     - macro power check of the power run (7 mW per partition, 16 mW in the
       top)
   * - R10
     - Each SRAM input needs 50 ps of hold (55 ps derated), about five
       buffers an input at the fast corner, some 6,200 buffers in the top and
       1,900 per partition, and no budget holds them.
     - minor
     - SRAM clock pins hang about 50 ps early on the tree, which the
       registered outputs afford. The remaining hold buffers are counted in
       the size.
     - first routed run, hold buffer count and fast-corner hold slack
   * - R11
     - The registers listed for the top already add up to about 6,240 flops
       before the AR skid registers, the register port and the
       synchronizers, more than the top's estimate.
     - minor
     - Estimate raised to about 7,000 flops in about 15,000 cells.
     - first synthesis, cell and flop count
   * - R12
     - A 5 um strip, a 94 um partition and a 55 um band make 154 um, not 150,
       and the band height had no basis in the crossbar's wiring.
     - minor
     - Return crossbar and reorder buffers in the middle of the band, so a
       vertical cut crosses about 610 wires (about 35 um of M4 and M6 at half
       their tracks). Band about 50 um, die now about 574 x 156 um.
     - first global route of the top, overflow and congestion map

Second review
-------------

A second review after those fixes looked again at resets of one side of the
controller link, at writes by other paths, and at the credit loop.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - After ``rst_n`` alone, reads that the controller took before the reset
       are still in DRAM. Their beats return into the restarted partition
       with tags whose records now belong to new reads, which then get the
       wrong line.
     - critical
     - Controller link rules. While ``mc_link_up`` is low the controller
       discards every read of the partition, including beats still coming
       back, and raises ``mc_ctrl_up`` only when none is left. After its own
       reset the partition waits for a fresh rising edge of ``mc_ctrl_up``.
     - test=resets (reads in DRAM across ``rst_n``), message model
   * - S2
     - A reset of the controller alone loses the reads it had taken, so
       their clients wait forever, and the partition's fresh announcement
       over-grants landing credits on top of those it already granted.
     - major
     - Data credits are announced only for free landing entries. A fall of
       ``mc_ctrl_up`` while the link is up is a link error, with a sticky
       STATUS bit, and only ``rst_n`` recovers. The system must reset the
       controller together with ``rst_n``. The lost reads remain, so this
       stays open as a system risk.
     - test=linkerr, message model
   * - S3
     - A read taken after a write to its line has completed can attach to a
       burst of an older read that fetched the line before the write, and
       return old data.
     - major
     - The write-ordering rule of *Interface*. The system acknowledges a write
       only after every earlier read of the line has returned its last beat.
     - test=attach shows the attach that the rule guards against. The rule
       itself binds the system, and no run can check it, because the
       testbench has no write path.
   * - S4
     - A landing entry is busy for up to 11 cycles, from beat 0 to the next
       beat 0 on its credit with the controller's 3 cycles from credit to
       data. Four landing bursts cover only 8 cycles, so a partition returns
       at most 0.73 beat per cycle when reads do not attach.
     - major
     - Six landing bursts, derived in the specification (Landing credits),
       for 1,024 more flops per partition. The controller's longest
       credit-to-data time of 3 cycles is part of the link rules.
     - test=workload (controller model at its 3-cycle credit delay),
       test=credits

Review of the changed plan
--------------------------

The changes above (six landing bursts, the link rules, the write-ordering
rule, ``ROW_SLOTS`` of 3, the SLVERR path and the register crossings) were
reviewed in the same way, from the requirements and the changed
specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - T1
     - The write-ordering rule waited only for reads taken before the write
       was issued. A read taken after the write was issued, whose controller
       read of the line happens before the write is performed, still holds
       old data. A read taken after the write's acknowledge attaches to it.
     - critical
     - The rule now binds the controller's execution: a write to a line is
       acknowledged only when no read of that line that the controller
       executed before the write still has beat 0 to send, and no read of
       the line taken by the block before the acknowledge is still pending.
     - No run: the testbench has no write path. Listed as open.
   * - T2
     - The reset synchronizers asserted synchronously, so ``axiN_arready``,
       ``axiN_rvalid`` and ``reg_ack`` could stay high for two or three
       edges after the reset pin fell, and a transfer taken then was lost.
     - major
     - Reset synchronizers assert asynchronously and release synchronously,
       and the port handshake outputs are gated by the synchronized level.
     - test=resets, pin checks in the same cycle as the reset pin
   * - T3
     - A ``rst_n`` of 8 cycles (8.9 ns) is shorter than one ``reg_clk``
       period, so the register side can miss it, and a counter read could
       be reloaded while the register side samples it.
     - major
     - Minimum ``rst_n`` raised to 32 cycles. The held read data keeps its
       value through ``rst_n``, and the main side answers no request after
       its reset until it has seen the request level low.
     - test=resets at the minimum length in each cycle of a transfer
   * - T4
     - The throughput target depends on the controller's latency. A client
       has 32 slots of two beats, so it needs the slot lifetime to stay
       within about 67 cycles, which holds only up to about 45 cycles of
       controller latency.
     - major
     - The specification states the bound and the latency that the
       testbench's controller model uses (20 cycles plus up to 8 of jitter).
     - test=workload
   * - T5
     - The documents still gave ``ROW_SLOTS`` as 4 and the sizes of the plan,
       not the first synthesis. Partition and top are about twice the planned
       cell count, so the 56% outline is larger than planned.
     - major
     - ``ROW_SLOTS`` is 3 everywhere. Sizes and outlines are taken from the
       measured cell area, and the size gap is recorded in the run records.
     - first synthesis of both levels, CI floorplan check
   * - T6
     - The open-row table has about 3,600 um2 of cells and wires at 56%, but
       the region between the column map and the first ``ret_data`` pin is
       about 740 um2.
     - minor
     - The placer spreads the table between the column map and the request
       pins. Its paths are judged at placement.
     - placed timing of the partition
   * - T7
     - A vertical cut of the top band carries about 614 wires, about 96% of
       half the M4 and M6 tracks in 35 um.
     - minor
     - No change yet. The top's first global route decides.
     - first global route of the top, congestion map
   * - T8
     - When a read enqueues in the cycle in which beat 0 of the line's older
       burst lands, the set and the clear of the column live flag meet.
       If the clear wins, the new burst can never be attached to.
     - minor
     - The set wins, stated in *Partition microarchitecture*.
     - attach sweep around the landing cycle in test=attach
   * - T9
     - After a link error the partition's records never free, its input
       fills and blocks the request switch, so every client with a read to
       that partition stops, not only those reads.
     - minor
     - The outcome is stated in *Interface*. Recovery is by ``rst_n``.
     - test=linkerr

Review of the top's scan order
------------------------------

The top's main chains were changed to pass the four partitions first and end
in the top's own flops near the scan ports (section Scan of the
specification), after run T4 missed functional setup on the path from
``u_part3`` across the die to ``scan_out``. The change was reviewed from the
requirements and the changed specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - U1
     - A main chain now ends on the westernmost main-domain flop of its
       group, and the register port's synchronizer first stages sit on the
       west edge. If one of them ends a chain, ``scan_out`` carries an
       unsynchronized value and the crossings check fails.
     - major
     - The stitching script moves a synchronizer first stage at the end of
       any chain, not only chain 8, to the front of its chain.
     - stitch-time chain check; sign-off's crossings on the top
   * - U2
     - ``scan_in[k]`` now reaches ``u_part0`` through the top's buffers. With
       600 ps outside the top and 444 ps that the partition may use inside
       its scan pins, about 32 ps remain for the top's route of about
       115 um, and the specification gives the scan ports no functional
       budget row.
     - minor
     - No functional budget is needed, since the functional mode holds
       ``scan_en`` low and no scan port then reaches a flop. The shift rows
       of the port budget table cover both levels, and the top's sign-off
       times the real hops in shift mode.
     - top sign-off (slack, shift)
   * - U3
     - The last flop of each chain now drives ``scan_out`` over a short
       path, far from the clock root, with a minimum output delay of 0.
     - minor
     - Hold repair and sign-off's output hold and port-skew checks cover it.
     - top sign-off (slack, clocks)
   * - U4
     - Chip integration and the tester get no chain description: chain
       count, clocks, order and lengths.
     - minor
     - The scan shift script writes a chain description (ports, clock,
       length, shift enable, held inputs and the order of each chain) from
       its trace of the level's final netlist, and the hand-off copies it
       (integration notes, section Scan chains). It writes none when the
       trace fails.
     - ``make scan-chains-part`` and ``scan-chains-top``; the description
       was compared with the trace on the placed partition only
   * - U5
     - Nothing checks where the chain ends land after placement, and CI does
       not build the top's chains.
     - minor
     - Open for CI. The stitch-time check, the scan shift simulation and
       sign-off's port timing cover it in ``make signoff``.
     - scan shift simulation on the routed netlists
   * - U6
     - Chain 7 of the partition is one flop longer, so the top's chains
       differ by up to five flops.
     - minor
     - No change. Shift time grows by less than 0.1%.
     - none

Changes reviewed and not kept
-----------------------------

Top signals on M8, between the grid's M8 straps, were tried in a global-route
probe of run T5 (overflow 26,924 against 91,190). A review from the
requirements and the changed specification found two faults, and the change
was withdrawn:

- The requirements keep the top's signals on M1 to M7, and the
  specification's routing limit for the top is M7, so sign-off's routing
  check fails on every signal wire on M8.
- The kit's M8 spacing table asks 1.0 um from a wire next to the 1.6 um
  straps over a parallel run of 1.8 um, so no horizontal signal fits in the
  1.4 um gaps. A 10 um test wire in a gap gave two spacing markers in the
  detailed router's check.

The band grew instead (review V1 to V8 below).

Review of the taller band
-------------------------

The top band grew from about 50 um to 80 um after the global routes of runs
T4 and T5 overflowed in its middle. The change was reviewed from the
requirements and the changed specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - V1
     - The wire count at a vertical cut leaves out the crossbar's write buses
       to the reorder SRAMs. At x = 300 um about 1,210 wires cross, against
       about 1,060 at half the tracks of M4 and M6 in an 80 um band, and the
       overflow of run T5 was mostly on M2 and M3, which no cut count covers.
     - major
     - The global route of run T6 had no overflow in the 80 um band, and
       run T7 routed it.
     - runs T6 and T7, global and detailed route
   * - V2
     - At a placement density of 0.5 the logic no longer has to spread in an
       80 um band, so it can pile up where the through wires run, as in
       run T4.
     - minor
     - Open. Judged on the congestion map of run T6.
     - run T6, global route
   * - V3
     - The committed feed points for sign-off were made from the old die, so
       the IR check from a checkout reads sources where no M9 strap lies.
     - major
     - The feed points were generated again from the new die's bump map and
       committed.
     - ``make power-sources-top``; sign-off's ir on the top
   * - V4
     - No limit holds the top's outline, so its 18% growth after RTL freeze
       is recorded nowhere but here.
     - minor
     - Recorded in the specification (Top outline) and in the run records.
       No requirement bounds the top's area.
     - none
   * - V5
     - The specification's power density (2.7 W/mm2 on the die of run T2)
       averages over an area that is now mostly empty band. The partitions
       and the middle of the band run at about 3.4 to 4 W/mm2.
     - minor
     - Open. Sign-off's ir check at each level judges the drop.
     - sign-off ir, ``make ir-map``
   * - V6
     - The integration notes and the README still gave the old outline.
     - minor
     - Both give the new outline.
     - none

Review of the scan chains by clock gate
---------------------------------------

The partition's chains were changed from stitching by location to stitching
by clock-gate group, as the top's own segment already was, and both levels
now balance their chains to within one flop (section Scan of the
specification). Run P7 had needed 4,798 hold buffers on scan inputs. The
change was reviewed from the requirements and the changed specification
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - W1
     - The hop from the last flop of ``u_part1`` chain k to the first flop of
       ``u_part2`` chain k crosses between two partition clock trees that no
       functional path ties together. About 5 ps of hold margin remain
       before skew, so a skew between partitions breaks every main chain.
     - major
     - Open. The top's sign-off times this hop in shift mode through the
       partitions' hand-off views (run T7 met shift hold). Flat timing runs
       the functional mode only, and no lock-up latch is planned.
     - top sign-off (slack, shift, fast corner)
   * - W2
     - A piece of 150 flops under one gate spans several leaf buffers, so a
       hop inside a group can still miss hold, and the order inside a group
       may give long hops.
     - major
     - Flops inside a group are ordered in 5 um lanes taken alternately east
       and west. Run P9 needed 3,133 hold buffers in all after global route,
       against about 7,400 in run P7.
     - run P9, clock tree and global route
   * - W3
     - A group keyed by clock gate alone could mix ungated ``clk`` and
       ``reg_clk`` flops, and "the register port's flops" could put the
       port's ``clk`` synchronizers on chain 8.
     - major
     - No change. The top's script traces each flop's clock through its
       gates to a port, puts only ``reg_clk`` flops on chain 8, and stops on
       any other clock. The specification now says chain 8 holds the
       ``reg_clk`` flops.
     - stitch-time chain check; scan shift simulation on the routed netlists
   * - W4
     - The tester gets no capture protocol. Pulsing both clocks in one
       capture samples the untimed crossings, and SRAM outputs are unknown in
       capture.
     - major
     - Open for capture. The chain description in the hand-off gives the
       ports, clocks, lengths, held inputs and order. *Integration notes*,
       Scan, Capture, gives a protocol derived from the RTL and the
       constraints: one clock pulses in each capture, never both, so the
       untimed crossings are static, and the flops that capture SRAM
       outputs are listed for masking. Capture patterns are not generated
       by the project, and the protocol has not been tried in simulation.
     - none
   * - W5
     - The four partitions put their longer chain on the same index, so the
       top's chains differ by up to four flops, and the top's groups are
       not cut.
     - minor
     - Accepted, not changed. The top's chains are 6,032 to 6,036 flops
       long, so the longest costs four shift cycles in 6,036 (0.07% of shift
       time). Cutting the top's groups to balance them would move the
       chain ends away from the scan ports, which W6 already finds long.
     - scan shift simulation on the routed netlists (lengths, run T12)
   * - W6
     - Both partition scan pin rows sit at the east end of the north edge,
       while chains run east to west, so each chain ends about 100 um from
       its ``scan_out`` pin.
     - minor
     - Accepted, not changed. Moving the pin rows changes the partition's
       pin places, which the top's floorplan and routing read. The wire
       from each chain's end to its ``scan_out`` pin is buffered by repair,
       and sign-off's shift mode passed setup and hold on it at every
       corner in runs P10 and T12.
     - partition and top sign-off (slack, shift)
   * - W7
     - In the RTL ``scan_out`` is tied low, and after stitching a flop
       drives it.
     - minor
     - No change. Sign-off compares the netlists with ``scan_en`` held low
       and the scan ports listed as inserted at layout.
     - sign-off equiv on both levels

Review of the top clock distribution
------------------------------------

The top's clock tree was redesigned (section Clocks of the specification):
a buffered H-tree trunk to eight taps, partition pins fed beside the taps,
sub-roots by stretch and gate size, SRAM roots of their own, and a pass that
pads each group of registers to one target. The change was reviewed from the
requirements and the changed sections (Clocks, Resets, Scan, Timing budget)
alone. Figures in the failing cases are the review's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Balanced at the slow corner only, while hold is signed off at the
       fast one. Pads are mostly cell delay and the partition's tree is
       partly wire, so at the fast corner the top could run about 20 ps
       early against the partition's registers.
     - major
     - The clock report now gives skew and partition pins at the fast
       corner too. Run T9 after the tree: skew 43.0 ps, pins within 0.6 ps
       of the fast target.
     - clock report (fast), top sign-off hold, flat timing
   * - R2
     - On-chip variation on the long non-common clock paths across the
       top-partition boundary (about 290 ps a side below the last common
       trunk node) costs about 30 ps of setup and hold that no budget
       keeps back.
     - major
     - Open. The constraints derate clock paths by 5% and sign-off credits
       the common path. Flat timing across the hierarchy is the check.
     - flat timing (both corners), top sign-off
   * - R3
     - Port budgets could count from the clock pin and ignore the
       block's insertion delay.
     - major
     - The top's constraints count every port budget from the mean
       register arrival of the built tree, so the budgets follow the
       insertion delay.
     - top sign-off (ports)
   * - R4
     - The target rests on one run's insertion delay. A rebuilt partition
       would leave the top unbalanced, and a much shallower one could not
       be matched, since pads only add delay.
     - major
     - The clock stage reads the insertion delay from the partition's
       current routed view, and make rebuilds the top's tree when that view
       changes. Pads ahead of the partition feeds exist. A partition below
       about 155 ps is not handled.
     - clock report (pins against target)
   * - R5
     - A BUFx4 pad is 12 to 25 ps once legalized, coarser than the
       tolerance, and the first pad's delay differs from the next.
     - minor
     - Each group measures its own pad in place, and pads come out again
       after an overshoot. The tolerance is 10 ps.
     - clock report (registers more than 25 ps from the mean)
   * - R6
     - Balancing sub-roots by their mean leaves the spread between small
       and large gates' trees.
     - major
     - Each clock gate and each leaf of ungated registers is padded on its
       own after the sub-roots, and large gates have sub-roots of their
       own. Run T9: 42 of 9,955 registers more than 25 ps from the mean.
     - clock report
   * - R7
     - Balanced on placement estimates, checked against a routed target,
       never trimmed after the route.
     - major
     - Open. The clock report runs on the final database with its
       extraction, but no trim step follows.
     - clock report (final)
   * - R8
     - The SRAMs' 50 ps early clock is set at the slow corner and shrinks at
       the fast one, and the SRAMs have a typical view only.
     - minor
     - Open. Sign-off times the SRAM pins at both corners with the SRAMs'
       10% derate. Figures at SRAM pins are estimates.
     - top sign-off (hold at SRAM pins)
   * - R9
     - The 60 ps clock slew limit is reported but not enforced while the
       tree is built. A gate driving 20 flops over 40 um can reach 120 ps.
     - major
     - Open. Run T9 after the tree: 27 of 10,056 register clock pins over
       60 ps at the typical corner, worst 94.4 ps.
     - clock report (typical), top sign-off (clocks)
   * - R10
     - IR drop slows the top's pads and the partition's tree by different
       amounts, and spreading buffers to clear a hot spot moves the
       balance.
     - minor
     - Open. No grid change has been made since the tree.
     - top sign-off (ir), clock report after any grid change
   * - R11
     - A gate whose registers span several stretches has a long leaf tree
       and a short common path with the partition below it.
     - minor
     - Open. Gates are not cloned. The clock report's spread is the
       measure.
     - clock report, flat timing
   * - R12
     - Scan hops between stretches and between partitions share only trunk
       nodes, and the shift budgets add up to more than the period.
     - major
     - Open, with W1. Sign-off times shift mode on the routed top.
     - top sign-off (shift)
   * - R13
     - Enable paths of large gates lose the gate's early clock, and no
       budget covers them.
     - minor
     - Sign-off times the clock-gating checks. No budget row was added.
     - top sign-off (slack)
   * - R14
     - The Clocks section claimed four repeaters and a 1.5 ps tap spread
       that the geometry does not give.
     - minor
     - Corrected to two repeaters and the measured pin spread.
     - this section
   * - R15
     - The plan is silent on the block's insertion delay for integration,
       the ``reg_clk`` tree, clock routing rules and acceptance limits of
       the balancing pass.
     - minor
     - Partly open. The insertion delay is in the clock report and the
       hand-off views, and ``reg_clk`` is a stock tree of 81 registers
       (2.9 ps of skew in run T9).
     - clock report, hand-off views

Review of the post-route clock trim
-----------------------------------

The top's ECO stage now repairs and trims the clock tree on the routed
database before its repair round (section Clocks of the specification:
structure, trim, repair and reroute). The change was reviewed from the
requirements and the changed Clocks section alone. Figures in the failing
cases are the review's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - C1
     - The trim measures new nets (clones, repeaters, pads) on placement
       estimates, which run T9 showed to be short in the return crossbar's
       strip, and routes once with no second measurement. Skew could stay
       at 60 to 90 ps at the slow corner.
     - major
     - Confirmed by run T10: 124.1 ps of skew at slow on the stage's own
       extraction. The second trim pass of run T11 brought it to 74.9 ps,
       with 29 registers more than 25 ps from the mean; the 50 ps goal is
       still missed.
     - clock report after the ECO (not yet run on T10)
   * - C2
     - Hold repair sees estimated arrivals on the changed clock nets, and
       cells moved by legalization could keep stale wires.
     - major
     - Every signal net is routed again from its guides (run T10, try c).
       Hold after the reroute (-31.8 ps in the flow's view) has no second
       repair round yet.
     - top sign-off (slack, routing)
   * - C3
     - The split rule (75 ps at slow) does not match the 60 ps typical
       limit, and clones are counted from the sinks' spread, not from the
       routed wire.
     - major
     - Open. The typical-corner slew of every register clock pin is in the
       clock report after the ECO, and sign-off's clocks check reads it.
     - clock report (typical), top sign-off (clocks)
   * - C4
     - The trim is made at the slow corner with pads, while the trunk's lag
       is wire, so the fast corner could be 10 to 20 ps off.
     - major
     - Open. The clock report gives skew and partition pins at the fast
       corner after the ECO.
     - clock report (fast), flat timing
   * - C5
     - The target can only rise with the routed trunk, and the port budgets
       must follow it.
     - major
     - The stage reads the constraints again after the trim, and their
       port budgets are taken from the trimmed tree. No ceiling is set.
     - top sign-off (sdc, slack)
   * - C6
     - Repeaters go only on the branches over the slew limit, which breaks
       the trunk's symmetry, and the one-to-three-sink rule also takes in
       SRAM and feed nets.
     - minor
     - SRAM buffer nets are left out of the rule and resized instead. The
       asymmetry is left to the trim, which measures it.
     - clock report after the ECO
   * - C7
     - Where a leaf's arrival is measured is not defined.
     - minor
     - The specification now says that a leaf's arrival is the mean of
       its registers' clock pins, the same measure as the target.
     - this section
   * - C8
     - SRAM clock arrival has no window, and two SRAMs on one root can
       differ by 10 to 20 ps.
     - minor
     - Open. Each SRAM root moves on the mean of its SRAMs' pins. Sign-off
       times the SRAMs' setup and hold.
     - top sign-off (slack)
   * - C9
     - The repair round does not name scan shift, whose hops between
       stretches can miss hold at the fast corner.
     - major
     - The round repairs in the functional mode with the shift paths from
       ``scan_en`` free, and sign-off times shift hold. Run T11's sign-off
       passes hold in the shift mode at every corner.
     - top sign-off (slack, shift mode), scan shift
   * - C10
     - Clock cells added in the return crossbar's strip sit in the power
       virus hot spot, and a later grid change would undo the trim.
     - minor
     - The ECO runs after the last grid change, and sign-off's ir check
       runs on the ECO's database.
     - top sign-off (ir), ir map

Review of the second trim pass
------------------------------

The second trim pass (section Clocks of the specification, last paragraph
of the trim) was reviewed from the requirements and the changed Clocks
section alone. Figures in the failing cases are the review's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R2-1
     - Nothing checks the tree after the pass's own reroute. A leaf net in
       the return crossbar's strip that moves 20 to 30 ps takes the skew
       past 50 ps, and the repair's slew and hold figures no longer hold.
     - major
     - The stage extracts its routed database and prints the register
       latency and both slacks, and the clock report and sign-off read
       that database and extraction. The stage itself does not stop on a
       limit, and a further pass is not automatic.
     - clock report after the ECO, top sign-off (clocks, slack)
   * - R2-2
     - Rerouting every signal net, clock nets included, routes the
       trimmed tree again and repeats run T10's drift. Keeping the clock
       wires instead would leave changed clock nets without a route.
     - major
     - Partly. The incremental global route gives every changed net its
       guides, so no net is left unrouted. Clock nets are rerouted with the
       rest, because the tries of run T10 that kept unchanged wires stopped
       with DRT-1231. The drift that remains is measured by run T11.
     - run T11, clock report after the ECO
   * - R2-3
     - The gate-enable setup is not shown to close: a large gate's own
       tree, 130 to 160 ps deep after the route, leaves the enable at -15
       to +15 ps.
     - major
     - Open. Cloning large gates toward their leaves would cut the depth
       to about one leaf buffer, and needs the top's clock stage to run
       again.
     - top sign-off (slack, setup/func/SS)
   * - R2-4
     - The 10% slew and 8 ps hold margins are not derived from the shift
       that a reroute makes, and 8 ps on every hold path adds buffers to
       the crowded strip.
     - minor
     - The margins are set from run T10's misses (111 slew misses up to
       95 ps over, 449 hold misses up to 32 ps). A 10% slew margin does
       not cover the worst of those, which is recorded as a weakness.
     - top sign-off (electrical, slack)
   * - R2-5
     - The hold repair's mode is not stated, and a functional-mode repair
       would not see the scan hops (Q to SI).
     - major
     - The flow's constraints leave ``scan_en`` free, so the repair sees
       the shift paths at both corners, and sign-off times hold in the
       shift mode.
     - top sign-off (slack, hold/shift/FF)
   * - R2-6
     - The partition's insertion delay could be stale if the partition is
       rebuilt.
     - minor
     - The pass reads the insertion delay from the partition's routed view
       when it runs, and the stage depends on that view in the Makefile.
     - Makefile stage inputs
   * - R2-7
     - Pads and hold buffers land in the power virus hot spot after the
       last IR run, and a later grid change would void the trim.
     - minor
     - The passes run after the grid and sign-off's ir check reads their
       database. A grid change reruns both passes, since they follow the
       route in the Makefile.
     - top sign-off (ir), ir map
   * - R2-8
     - A pad that comes out changes its driver's load, so pad delays do not
       simply add up (5 to 10 ps for each chain).
     - minor
     - Open. The pass predicts its result from measured pad delays and the
       route settles it; run T11 gives the difference.
     - run T11
   * - R2-9
     - Port registers brought to the common target could miss the port
       budgets if these were counted from an ideal clock.
     - minor
     - The port budgets count from the mean clock arrival at the
       registers, so they follow the target.
     - top sign-off (sdc, slack output_setup)

Review of the flavour swap
--------------------------

The top's last stage, which swaps logic cells between flavours on the
routed database (section Clocks of the specification, last paragraph), was
reviewed from the requirements and the changed Clocks section alone.
Figures in the failing cases are the review's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S-1
     - Every cell of a hold-miss path shows the path's setup slack, so a
       60 ps test made before the swaps lets eight RVT swaps on one path
       take a 65 ps path to -5 to -15 ps.
     - major
     - Each swap is timed at once and taken back if the worst setup slack
       through the cell falls under 10 ps.
     - stage log (swap trial on run T10), top sign-off (slack)
   * - S-2
     - An SLVT swap for setup can make a short path through the same cell
       miss hold at the fast corner.
     - major
     - Each SLVT swap is taken back if the worst hold slack through the
       cell falls under 5 ps. The flow's constraints leave ``scan_en``
       free, so this covers the shift paths too.
     - top sign-off (slack, hold in both modes)
   * - S-3
     - As the last stage, the swap cannot mend hold on paths without logic
       or slew that a flavour does not cure, so the block cannot close on
       it alone.
     - major
     - Agreed. The second trim pass, which still routes, repairs with
       margins for those misses. The swap stage does not stop on a
       remaining miss; sign-off judges the database.
     - top sign-off (slack, electrical)
   * - S-4
     - Nothing counts or caps the SLVT share.
     - minor
     - The stage stops its setup passes above a 20% share of the top's
       cells and prints the share. The project's SLVT check reads the
       assembled block.
     - stage log, SLVT share check
   * - S-5
     - Implant edges between flavours could break implant width or
       spacing rules.
     - major
     - The placed flow already mixes the three flavours (the partition
       passed the DRC deck with 16.6% SLVT in run P10), and sign-off's drc
       check reads the final GDS.
     - top sign-off (drc)
   * - S-6
     - Sign-off and hand-off need every flavour's views.
     - major
     - The flow and sign-off load the LVT, RVT and SLVT libraries at every
       corner already, since synthesis maps to all three.
     - top sign-off (equiv, lvs, power)
   * - S-7
     - SLVT leaks more, and the IR map could predate the swap.
     - minor
     - Sign-off's power and ir checks and the IR map read the final
       database, after the swap.
     - top sign-off (power, ir), ir map
   * - S-8
     - Scan shift is not analysed by the swap.
     - minor
     - The flow's constraints leave ``scan_en`` free, so hold checks
       through a swapped cell include the shift paths. Only paths that
       start at ``scan_en`` are left out of the setup passes.
     - top sign-off (slack, shift mode)

Review of the last repair round
-------------------------------

The top's last repair round, which keeps the clock wires while every other
signal net is routed again (section Clocks of the specification), was
reviewed from the requirements and the changed Clocks section alone.
Figures in the failing cases are the review's own estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - K-1
     - The round freezes the second pass's routed arrivals, which no trim
       follows, so a leaf left 10 to 20 ps off target stays there.
     - major
     - Run T11's second pass gave 74.6 ps of register skew at slow, with
       27 of 9,955 registers more than 25 ps from the mean, in two leaves.
       No third trim follows; the clock report after the round gives the
       figure that stands.
     - clock report after the ECO
   * - K-2
     - Rerouting the data nets changes the coupling on the kept clock
       wires, about 4 ps a stage and 8 ps along a path.
     - major
     - Open. The round's extraction and the clock report after it give the
       change, which is compared with the second pass's figures in the
       run record.
     - run record, clock report after the ECO
   * - K-3
     - A new cell beside a clock pin, or a resized register whose clock pin
       moves, leaves a kept clock wire blocked or open.
     - major
     - A clock net on which a new or resized cell sits is routed again
       with the data nets (none in run T11). Sign-off's routing and LVS
       checks read every net.
     - top sign-off (routing, lvs)
   * - K-4
     - A full reroute after a small repair leaves new misses that only the
       swap follows, and the 5 ps hold margin is below the second pass's
       8 ps.
     - major
     - Partly. The clock wires, whose drift made most of the earlier hold
       misses, are kept. The round's result is recorded, and misses that
       remain are listed.
     - top sign-off (slack, electrical)
   * - K-5
     - The round's modes and corners are not stated, so scan-in paths
       could be missed.
     - major
     - The flow's constraints leave ``scan_en`` free, so hold repair sees
       the scan-in paths, at both corners; slew is repaired at every
       corner loaded (slow and fast).
     - top sign-off (slack, shift mode)
   * - K-6
     - Clock-pin slew misses cannot be mended in this round.
     - minor
     - Sign-off's clocks check passed on run T10 (55.6 ps at typical), and
       the round changes no clock wire.
     - top sign-off (clocks)
   * - K-7
     - Buffers added in the crossbar's strip sit in the IR hot spot.
     - minor
     - Sign-off's power and ir checks and the IR map read the final
       database.
     - top sign-off (power, ir), ir map
   * - K-8
     - The swap could work on parasitics older than the round's route.
     - minor
     - The round extracts its own database, and the swap reads that
       extraction.
     - Makefile stage inputs

Review of the last ECO and the flat-timing budgets
--------------------------------------------------

The top's last ECO stage (section Clocks of the specification) and the
change to flat timing's port budgets, which now leave the partitions'
registers and the SRAMs out of the mean clock arrival as the top's sign-off
does, were reviewed from the requirements, the changed Clocks section and
the two scripts. The review also wrote a timing model of a small design
with and without derates, and read the reports of runs T11 and P10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E-1
     - The stage's first draft assumed that the partition's Liberty view
       carries the late derate. It carries none (the review's model test
       gave the same view with and without derates). Its arc is the latest
       path, so the draft's late factor of 1.0 dropped the partitions'
       on-chip variation from setup, and its early factor was a fit to one
       endpoint.
     - major
     - The late derate is left as the SDC sets it. For hold the stage
       scales the partitions' arcs by 0.946, the ratio of the early path to
       the view's arc on ``ret_data[122]`` at the fast corner without
       derate, measured on the partition's routed database. Sign-off keeps
       the SDC as it is; flat timing checks the result. Open: on run T12
       flat timing still misses hold by 1.83 ps at the fast corner on one
       endpoint (``u_part2`` ``ret_data[218]``), whose own ratio is 0.950,
       so the view's error there is not in the ratio alone.
     - flat timing at fast on run T12 (one miss)
   * - E-2
     - The view's input setup and hold checks are single numbers, taken at
       zero input slew, and no cell derate reaches them. On
       ``mc3_rd_tag[1]`` into ``u_part3`` the top's sign-off reads hold
       +17.6 ps where flat timing reads +8.2 ps, so the stage's floors are
       about 9 ps kind on paths into a partition.
     - major
     - Open. Flat timing times these paths through the partition's own
       netlist and fails on any miss. The stage sized no cell on such a
       path.
     - flat timing at both corners on run T12
   * - E-3
     - Routing only the touched nets repeats the kept-wire routes that
       stopped with DRT-1231 in runs T10 and P9. The stage's first try left
       479 router markers on M1 to M3, all against clock root nets that
       carry the tree builder's double-spacing rule, and none moved in two
       iterations.
     - major
     - The stage takes the double-spacing rule off every net before it
       routes, and stops with an error if any router marker is left.
       Sign-off's DRC, which passed the same wires in run T11, judges
       them. The router then rewrote 406 of those 408 root nets, so the
       clock wires are not all kept; the skew moved by about 1 ps.
     - run T12 fix stage log and clock report; top sign-off (drc, routing,
       clocks)
   * - E-4
     - A sizing is accepted if the block's worst slacks do not fall, so
       another endpoint can fall to the worst slack unseen, and a larger
       cell loads its driver's net. A gain of 0.5 ps suffices.
     - minor
     - A sizing that adds a slew or capacitance miss is now refused. The
       rest stands; sign-off reads every endpoint.
     - top sign-off (slack, electrical)
   * - E-5
     - A failing endpoint on an output port, or 100 worst paths that all
       start at ``scan_en``, stopped the stage with a Tcl error.
     - minor
     - Endpoints are looked up as pins or ports, and the second case now
       stops with a message that names it.
     - none
   * - E-6
     - The slew buffer goes halfway along the wire, which can fall inside a
       partition, and the rule did not leave out clock nets or drivers that
       are ports. On a net with several far loads each gets its own buffer.
     - minor
     - A point on a macro or partition, a clock net and a net without a cell
       driver are left to the report with a message. Several far loads on
       one net remain possible (none in run T12).
     - none
   * - E-7
     - Flat timing chose another reference register than sign-off, since
       without a database the helper counts the SRAMs' clock pins, and the
       change hid how far the partitions' registers lead the top's.
     - minor
     - The SRAMs are left out of the mean as well, and the run reports the
       mean latency inside and outside the partitions. On run T11 at the
       fast corner flat timing now picks sign-off's reference register
       (``gen_client[1].u_reorder_buffer.queue_data[476]``), and the
       partitions' registers lead the top's by 19.2 ps. A failing case
       whose SDC never sources the helper is in the check's bad cases.
     - ``make flat-timing flat-timing-bad``
   * - E-8
     - The specification lagged the code (no hold round, "the last stage
       changes no wire"), and the stage's record gave the hold buffers as a
       count.
     - minor
     - The Clocks section describes the stage as it is, and the record
       names every added buffer.
     - none

Review of the grid changes of the clean build
---------------------------------------------

The two grid changes built in runs T13 and P11 (the SRAM clock buffers
centred on core M5 strap pairs, the second on a pair one row lower, and the
top's M8 at a 5.2 um pitch), together with the bump map that alternates by
column and was not changed, were reviewed from the requirements and the
changed plan alone (sections Power and IR drop and Clocks of the
specification). The review read documents only and measured nothing;
figures in the failing cases are the review's own estimates from the plan's
formulas. The covering column names what has run since, on run T13.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - No run measures the assembled block's worst drop at the die ends:
       the top's solver joins each partition pin into one node, which hides
       the M8 spans fed from one end (VSS west of x = 74.5 um over
       ``u_part0``, VDD east of x = 544.5 um over ``u_part3``), where the
       M8 change gains most.
     - major
     - Fixed. ``scripts/ir_map.py`` solves the top's grid above M6 with
       each partition's current fed at its own supply vias, as its own
       solve spreads it. The die ends rise (VSS over ``u_part0`` to 8.47 mV
       at 1.25 times, VDD over ``u_part3`` to 6.97 mV) and stay within 3%.
     - ``make ir-map`` on T13 with P11: 1.23% VDD and 1.30% VSS (1.45% and
       1.51% with the pins joined); ``make ir-map-bad`` fails a case that
       the joined method passes
   * - G2
     - With the bump map kept, each net has a 74.5 um M8 span fed from one
       end; the plan's own formula then gives about 8.3 mV of M8 drop now
       and 7.2 mV at the 5.2 um pitch, not the 6.1 and 5.4 mV it states.
     - minor
     - Open; the plan's figures were not recomputed. The measured top drop
       at the partitions' pins stays within the top's 1.8% share.
     - T13 sign-off ir: 7.34 mV (1.05%) VDD at ``u_part0``, 7.59 mV
       (1.08%) VSS at ``u_part1``
   * - G3
     - A second SRAM clock buffer one row below the first shares a rail
       and a via stack with it: about 1.48 mV on the stack against its
       1.01 mV share.
     - minor
     - Open, not changed. No SRAM clock buffer is among the worst
       instances of T13's top.
     - T13 sign-off ir and ``scripts/ir_table.py``: the top's worst own
       cells are ``clock_pad_515`` (VDD, 6.82 mV) and ``_52020_`` (VSS,
       6.98 mV)
   * - G4
     - The strap rule covers only the 16 SRAM clock buffers at the clock
       stage, not the SRAM roots, the balancing pads, the trim's clones and
       repeaters or a later resize.
     - minor
     - Open. T13's worst own cell on VDD is a balancing pad
       (``clock_pad_515``), 1.22% at 1.25 times against the assembled 3%.
     - T13 sign-off ir
   * - G5
     - Neither grid change has setup and hold results at the slow and fast
       corners of its own.
     - major
     - Partly covered: both changes went into the clean build together,
       which closed timing at every corner; their separate effects were not
       measured (*Power and static IR drop*, Run T13).
     - T13 sign-off slack (setup +6.0 ps, hold +3.7 ps) and flat timing at
       both corners
   * - G6
     - The plan credits added M5 straps in the band's middle that the built
       option does not add, and its expected-drop table was not checked
       against a run.
     - minor
     - Open; the plan's text was not changed.
     - none
   * - G7
     - The burst-list SRAM's macro is named ``fakeram_256x64`` where the
       others carry the ``fakeram7_`` prefix; a check that matches on the
       prefix would leave its power out.
     - minor
     - No change: the name is the kit's. The SRAM power check counts the
       macros by instance.
     - ``make check-macro-power`` on P11: 7.0 mW of the specified 7 mW

Review of the clock plan of release 1.1
---------------------------------------

Release 1.1 balances the top's clock tree on its global routes, before any
net is routed in detail, and keeps one ECO stage that routes only the nets
that it changes (section Clocks of the specification). The changed plan was
reviewed from the requirements and the specification alone. The review read
documents only and ran nothing; figures in the failing cases are its own
estimates from the plan's numbers. The covering column names what has run
since: run T14 is the top's flow of this plan from T13's placement, with
the partition of run P11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - K1
     - The detailed router does not follow the trimmed guides: after the
       repair a last global route routes every net again, the clock
       included, and no trim sees that route.
     - major
     - Confirmed by T14: the final global route took the register latencies
       from 601.3 to 678.5 ps after the second trim to 612.5 to 715.5 ps.
       After the first full route, the stage now routes again only the nets
       that each step changes (``global_route -start_incremental`` and
       ``-end_incremental``), and the clock report after the tree reads the
       final routes (``grt_slow.spef``).
     - T14's clock report after the tree (103.0 ps of skew at slow); T15
       and T16 with the incremental stage: 44.8 ps at slow and 49.0 ps at
       fast after the tree, and after the route 65.1 and 40.2 ps (T15),
       60.3 and 42.5 ps (T16, final database). The route still moves the
       tree's mean 19 ps earlier at slow (T16), so K1 is open in part.
   * - K2
     - The ECO recomputes the target, so one leaf made 12 ps late by the
       detailed route moves every sub-root, SRAM root and partition feed,
       and reroutes the trunk.
     - major
     - Fixed. The ECO's trim moves only leaves, SRAM roots and partition
       feeds, against the registers' median, which a few late leaves do
       not move. A first try against the global-route stage's own target
       (kept in the database) padded 641 of 797 leaves in T15, because the
       route had moved the whole tree 20 ps earlier.
     - T15 ECO stage; moot once the ECO makes no clock edit (K3)
   * - K3
     - The ECO changes clock nets, routes them once and checks nothing
       afterwards; a capture leaf 4 ps later than estimated turns a 3 ps
       hold margin into a miss.
     - major
     - Confirmed by T15: the ECO's three leaf splits and 124 leaf pads,
       estimated from placement, took the skew from 65.1 to 112.6 ps and
       left setup -41.1 ps and hold -58.0 ps at sign-off. Fixed as proposed:
       the ECO now makes no clock edit. The ECO reports timing and the
       clock tree on its own extraction, and sign-off and flat timing judge
       the final database.
     - T15 sign-off (the old ECO); a trial of the new ECO on T15's routed
       database (functional setup -2.4 ps, hold +3.3 ps on its extraction);
       T16's ECO stage in the clean build of release 1.1, with flavour
       swaps on its own extraction after the route (setup +3.0 ps, hold
       +3.3 ps, no slew miss) and its sign-off
   * - K4
     - The global-route estimate of the clock is never measured against the
       extraction, and the 15 ps tree-to-route limit appears nowhere.
     - major
     - Measured on T13: the global-route estimate with the platform's layer
       values is 6.0 ps early at slow and 11.6 ps at fast on the mean, with
       a spread of 9.9 and 8.1 ps per register and a worst of 40 ps, against
       132 and 116 ps for the placement estimate. Fitting the layer values
       to the extraction made it worse, because the global route's clock
       wire is 33% longer than the routed one. The clock report after the
       tree and after the ECO gives the movement; it is not a failing check.
     - T13 routed database against its global route; T14 clock reports
   * - K5
     - The global-route stage reads the partitions' arcs at 0.95 and the ECO
       at 0.855, so the ECO adds hundreds of hold buffers in the crossbar.
     - major
     - Fixed. Both stages scale the arcs by the same ratio.
     - T15 global-route stage and ECO stage
   * - K6
     - The arc ratio of 1.1 is not given, nor whether it multiplies the
       derate.
     - minor
     - Fixed. The ratio multiplies the early derate (0.95 x 0.945), derived
       from P11's routed partition at the fast corner at T13's loads: the
       shortest early path is 0.9455 of the view's arc over 2,592 arcs.
     - flat timing of the next clean build
   * - K7
     - The trim works at the slow corner only; pads and wires scale
       differently at the fast corner.
     - minor
     - Open. The clock report gives the fast corner's skew and pins, and
       the SRAM offset is set for the fast corner's hold (K8).
     - T14 clock reports at both corners
   * - K8
     - The SRAM clock offset of 50 ps, set at slow, is about 31 ps at fast
       and covers under half of the 65 ps hold need.
     - minor
     - Fixed. The offset is 80 ps at slow (about 50 ps at fast); the SRAM
       inputs' setup had 165 ps or more to spare at slow.
     - T14 clock report (92 hold buffers in the reorder buffers after the
       global-route stage, against 1,846 in T13)
   * - K9
     - The structure rule can clone clock gates, and the ECO can move a gate
       earlier and break its enable.
     - minor
     - No change for the first part: the rule splits only nets that a
       buffer drives. The ECO no longer edits the tree at all (K3).
     - T15 ECO stage log
   * - K10
     - The return crossbar straddles the tree's root, so its paths carry
       about 428 ps of clock path that is not common.
     - minor
     - Open, not changed. Sign-off's setup and hold include that derate.
     - sign-off slack
   * - K11
     - The plan contradicts itself on the SRAM clock buffer, the partition
       feed's place and the insertion delay.
     - minor
     - Fixed in the Clocks section: a ``BUFx8`` from the clock stage on, the
       feed a sibling of the tap, and the insertion delay the view's latest
       register clock pin.
     - none (text)
   * - K12
     - A 5 ps hold floor on setup swaps blocks every cell left between 3 and
       5 ps by the 3 ps hold repair, and SLVT swaps have no stop.
     - minor
     - Fixed. The floor is 3 ps. The swaps stop at 20% SLVT of the top's
       cells, under the 28% limit.
     - T15 ECO stage

Review of the link error rule
-----------------------------

After a link error the partition now takes a burst whose beat 0 it took
before the fall whole, and returns a ring entry only once its beat 1 has
landed (*Interface*, Controller link). The changed rule was reviewed from the
requirements and the sections Controller link of *Interface* and Controller
link and Landing and fan-out of *Partition microarchitecture*, and each case
was then read against the RTL. The review ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - L1
     - ``mc_ctrl_up`` falls with beat 0 and no beat 1 follows, as after a
       controller reset between the two beats. The entry counted as landed
       on beat 0, and its stale beat-1 register went to every waiter.
     - major
     - Fixed. Beat 0 clears and beat 1 sets a flag of the entry, and the
       return stage starts on an entry only with the flag set.
     - ``linkerr`` run, ``linkbeat`` part (fall with beat 0 and no beat 1)
   * - L2
     - A beat 1 with another tag right after a taken beat 0 is written as
       the first burst's beat 1.
     - minor
     - No change. The beats rule binds the controller at every level of
       ``mc_ctrl_up``: both beats carry the command's tag on consecutive
       cycles, and a cut burst has no beat 1 at all (L1).
     - none (rule)
   * - L3
     - The link-up row let any rise of ``mc_ctrl_up`` bring the link up, so
       after a link error a controller that came back would add 16 command
       and 6 data credits to those still counted.
     - minor
     - Fixed in the text. The link comes up only without a link error since
       ``rst_n``, as the RTL already did, and the row says that
       ``mc_link_up`` stays high after an error.
     - ``linkerr`` run (the errors stay until ``rst_n``)
   * - L4
     - The counting row read as if the command credit sent in the cycle of
       the rise were lost, while the command-credit row allows it.
     - minor
     - Fixed in the text. A command credit counts from the cycle of the
       rise to the cycle of the fall.
     - ``credits`` run (a queue of depth 1 with its credit in the cycle of
       the rise)
   * - L5
     - ``rst_n`` between the two beats of a burst.
     - none
     - Not a fault. Reset clears the ring and the landing flag, and
       nothing is taken in reset.
     - none (read in the RTL only)
