Build of the link error mend: runs P13 and T17 to T20
=====================================================

A link error between the two beats of a burst could send a client a beat
that the controller never sent for its line. The mend changes the
partition's RTL, so both levels were built again from an empty folder, as
runs P13 (partition) and T17 (top), and signed off again.

The fault
---------

``rdu_mc_link`` took each beat on its own when the link was up, and the link
state clears at the end of the cycle in which the partition sees the fall of
``mc_ctrl_up``. With the fall in the cycle of a beat 0, beat 0 landed and
beat 1, one cycle later, was ignored. The fan-out marked the ring entry as
landed on beat 0, walked its waiters and sent both beat registers of the
entry, so every waiter took beat 1 from the register of the entry's previous
burst (another line), with ``rresp`` OKAY and ``rlast`` set. The entry's data
credit was counted as freed as well. A controller that stops between the two
beats, as a controller reset on its own does, gave the same stale beat 1.

The mend
--------

* ``rdu_mc_link`` (commit b3643aa): beat 1 lands whenever its beat 0 landed
  in the cycle before, whatever the link state, so a burst sent whole before
  the link error is taken whole.
* ``rdu_fanout`` (commit 81095e9): beat 0 clears and beat 1 sets a flag of
  each ring entry, and the return stage loads an entry's beats only with the
  flag set. A burst cut before its beat 1 is never returned, nor is its data
  credit freed, and its reads are lost with the partition's other
  outstanding reads.

*Interface*, Controller link, states which beats are taken after the fall.
In normal operation beat 1 lands at least three cycles before the return
stage reaches the entry, so the bench's figures did not move: 3,795 cycles
for the workload, 3.8 beats per cycle, a miss latency of 9 cycles and 2.228
beats per cycle in the random run, as before.

The test
--------

The ``linkerr`` run ends with a ``linkbeat`` part (also ``+test=linkbeat``
alone): each controller in turn lowers ``mc_ctrl_up`` around the beats of a
burst with two waiters, after enough earlier bursts that the burst takes a
ring entry last used by another line. Sign-off allows 12 bench runs and the
list had 12, so the part runs inside ``linkerr``.
``signoff run signoff/rdu_part.toml --only design,bench -j 4`` with each
module put back as it was before its mend:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - First error
   * - link and fan-out before the mend
     - 14 of 15, ``linkerr`` stopped after 20 errors
     - ``client 1 request 374 (line 0x1000a89): got rid 31 rresp 0 rlast 1
       data 88f58192..., expected rid 31 rresp 0 rlast 1 data d357c66c...``
       (beat 1 of an older line)
   * - fan-out before its mend
     - 14 of 15, ``linkerr`` failed (16 errors, fall with beat 0 and no
       beat 1)
     - ``linkbeat: client 0 took 2 beats of its read of line 0x1017289,
       expected 0``
   * - link before its mend
     - 14 of 15, ``linkerr`` failed (8 errors)
     - ``linkbeat: client 0 took 0 beats of its read of line 0x1000a89,
       expected 2``
   * - both mended
     - 15 of 15
     -

The rounds with the fall one cycle before beat 0 and in the
cycle of beat 1 were each seen to fail on a link edited for the purpose
(beats taken whatever the link state; beats taken only while the registered
level is high). The locked link checker counts every beat after the cycle of
a fall as a controller fault, so the testbench turns it off in the cycles in
which the model sends a beat after its own drop, and the test checks those
beats itself.

Not produced by the test: a fall two or more cycles before beat 0, a fall
at the beat 0 that follows another burst's beat 1 or while an earlier burst
is still being returned, a fall under R back-pressure, bursts with more than
two waiters, and the controller reset itself placed between the beats (the
model's drop stands in for it). Whether the cut entry's data credit is
freed cannot be seen at the ports, because data credits stop at the error.

Function checks on the mended RTL, from the working checkout (lock compared),
at commit 8167237:

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - bench
     - coverage
     - mutants, all
     - mutants, control
   * - ``rdu_part``
     - 3 of 3
     - 15 of 15
     - 3 of 3
     - 26 of 30 (bar 85%)
     - 19 of 20 (bar 70%)
   * - ``iris_rdu``
     - 3 of 3
     - 16 of 16
     - 3 of 3
     - 28 of 30 (bar 85%)
     - 16 of 20 (bar 70%)

The partition's survivors are those of P12's release run: burst entry 78
never free, the waiter RAM's clock inverted, the two stuck terms of the
burst free list's group search, and the beat 1 index of the landing ring
also loaded on beat 1. None lies in the mended logic. The top's six are in
the waiter list's written-flag clear, the decode's input ready, the
register port (the ``config_ack`` term of the drain cap transfer, and the
idle-and-request term of ``control_write`` inverted), a return crossbar
arbiter's reset value and the fan-out return queue's write pointer. The
``control_write`` mutant is not among the survivors that *Verification*
explains, and no test was added for it, because this change touches no
test outside the link error.

How the build ran
-----------------

``make -j2 signoff NUM_CORES=8 TOP_CORES=6 TOP_ROUTE_CORES=12`` in a fresh
clone with an empty build folder, on this 15-core, 48 GB machine.

.. list-table::
   :header-rows: 1

   * - Time (UTC, 2026-12-26)
     - Commit of the clone
     - What ran
   * - 18:31
     - b3643aa
     - ``make -j2 signoff`` started in an empty build folder, with the link
       mend alone
   * - 18:40
     - 81095e9
     - the make was stopped in the partition's clock stage, to take in the
       fan-out mend, and started again in the same folder. The SRAM views
       and the top's synthesis, whose inputs the fan-out mend does not
       change, were found up to date by their content stamps; the
       partition ran again from synthesis
   * - 19:21
     - 8167237
     - the clone moved on to the testbench with the ``linkbeat`` part and
       the documents, which no stage reads, before the partition's
       ``signoff run``

Partition P13
-------------

The mended partition has 33,881 cells at synthesis (P12: 33,361) and 9,584
flops, 6 more than before. The global route had no overflow, with setup
+12.9 ps and hold +8.0 ps after repair. The detailed route took 90.6 min on
8 threads (P12: 68.0 min), with 20,960 markers after its first iteration,
4,153 after the second, 3,230 after the third (27 min), 189, 3 and none
after the sixth. The ECO stage read setup +21.6 ps and hold
+3.4 ps on its extraction and had nothing to repair (``ECO: nothing to
repair``), so it took 1.9 min.

``make signoff``'s ``signoff run`` of the partition gave ``SIGNOFF PASS
rdu_part: 28 passed``, with ``lock`` not applicable in the clone
(``runs/signoff_p13_rdu_part.txt``). ``signoff run signoff/rdu_part.toml
--release -j 3`` from the working checkout on the same build, at commit
35dd7b0, gave ``SIGNOFF PASS rdu_part: 29 passed``, lock included
(``runs/release_p13_rdu_part.txt``). Its figures against P12's:

.. list-table::
   :header-rows: 1

   * - Figure
     - P12 (release 1.1)
     - P13
   * - setup slack, slow
     - +16.6 ps
     - +19.4 ps (``ret_ready`` to ``u_fanout.ret_data[61]``)
   * - hold slack, worst corner
     - +1.1 ps
     - +3.4 ps
   * - cell area
     - 6,432.6 um2
     - 6,461.0 um2
   * - wire length
     - 297,060 um
     - 295,720 um
   * - power at virus activity (TT)
     - 21.93 mW
     - 22.04 mW
   * - static IR drop, VDD and VSS
     - 0.80 and 0.84 mV
     - 0.80 mV (0.11%) and 0.86 mV (0.12%)
   * - mutants, all and control
     - pass, with the survivors listed above (release run)
     - 26 of 30, 19 of 20, the same survivors
   * - gate-level runs
     - 24 of 24
     - 24 of 24

Top T17
-------

The top's RTL, constraints and flow are those of T16; only the partition's
views changed. Its tree after the global-route stage met the skew goal at
both corners, with every partition pin within 15 ps of its target but
``u_part1`` at fast (15.0 ps), and the stage added 1,547 hold buffers and ended with hold +4.7 ps on its
global routes. The detailed route took 76.7 min on 12 threads at a peak of
24.5 GB (T16: 59.5 min), with 19,516 markers after its first iteration
(T16: 19,946), then 2,539, 1,680, 26, 3, 3 and none. The ECO stage (33.5
min, peak 28.7 GB) added 52 hold buffers and 33 repair buffers, routed 456
changed nets (2,939 markers after the first iteration, then 201, 125, 2 and
none), and ended on its own extraction with::

  Swap ECO after route: setup WNS 5.9 ps, hold WNS 3.2 ps, 2 slew misses
  _33357_/Y                             320.00  333.84  -13.84 (VIOLATED)
  u_return_crossbar.gen_partition[1].u_input_register.out_data[188]$_DFF_P_/SI  320.00  324.99   -4.99 (VIOLATED)
  Swap ECO after route, slew drivers: setup WNS 5.9 ps, hold WNS 3.2 ps, 1 slew misses
  ECO: 71 swaps, SLVT share of the top's cells 5.06%

The slew-driver swap took the second pin under the limit. ``_33357_`` is an
``INVx2`` already in SLVT at (308.4, 114.8) um in the top band, and it
drives the ``req_slot[0]`` pin of ``u_part3``, whose outline begins 160 um
to its right, so no flavour swap can mend it: it needs a larger driver or a buffer, which
means a routed ECO.

From the clock reports (``build/iris_rdu/reports/clock_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree, slow
     - final, slow
     - after the tree, fast
     - final, fast
   * - register latency, mean
     - 572.7 ps
     - 559.3 ps (-13.4)
     - 357.1 ps
     - 347.8 ps (-9.3)
   * - register skew (goal 50 ps)
     - 43.3 ps
     - 46.0 ps
     - 35.1 ps
     - 38.4 ps
   * - registers more than 25 ps from the mean
     - 0
     - 0
     - 0
     - 0
   * - partition pins against target (goal 15 ps)
     - +5.6 to +14.0 ps
     - +11.2 to +31.6 ps (``u_part1`` to ``u_part3`` miss)
     - +7.0 to +15.0 ps
     - +11.1 to +26.2 ps (``u_part1`` to ``u_part3`` miss)
   * - hold buffers (goal 2,800)
     -
     - 1,599
     -
     -

The register skew met its goal after the route for the first time (T16:
60.3 ps at slow), and the detailed route moved the mean 13.4 ps earlier,
within the 15 ps that the plan allows. The partition pins did not follow:
the partitions' own insertion (273.6 ps at slow in P13's routed view) sets
their target, and three of the four ended 21.6 to 31.6 ps late at slow. The
top's hold buffers fell from T16's 2,349 to 1,599, 785 of them in the
ingress and 592 in the crossbar's partition inputs.

Layout picture
--------------

.. image:: iris_rdu_t17.png

T17's final database after its ECO stage, drawn by ``flow/common/picture.tcl``
in make: the top band's logic and its sixteen SRAMs above the four
partitions.

T17's sign-off
--------------

Make's ``signoff run signoff/iris_rdu.toml -j 12`` started at 23:05. It
failed ``electrical`` on the one pin that the ECO stage had left::

  FAIL  electrical   11 of 13 items passed, 2139 s
          fail slew/func/SS: 1 pins over; worst _33357_/Y 0.3338 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst _33357_/Y 0.3338 ns (at most 0.32)

At 00:10, 64 minutes in, it had also passed size, design, equiv, structure,
bench (16 of 16), rtl, coverage, placement, crossings, gatesim (24 of 24),
grid, lvs (7 of 7), mutants (28 of 30 and 16 of 20), macros, parasitics,
slack (39 of 39), corners, power and drc (3 of 3); ``ir``, ``clocks``,
``routing``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``
and ``record`` had not reported, and the run was stopped there with the
session. So T17 has no verdict, and its cell area, power and IR drop were not
read.

Both misses stand in ``signoff/pending`` with their figures.

The project's checks on T17 ran beside that sign-off, from the build's clone
as ``make`` targets, each as soon as its inputs were written (four-state,
SLVT share, channels and scan shift on the final databases and netlists, and
flat timing on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation
     - pass, 17 partition and 50 top outputs; the bad case (``rst_n`` never
       asserted) fails as it must
   * - scan shift
     - pass, partition 8 chains, top 9 chains; the bad case fails
   * - SLVT share
     - partition 16.11%, top own 4.94%, assembled 13.70% (at most 28%)
   * - channels
     - 9.936 um each (at most 10 um)
   * - flat timing, slow
     - setup +6.83 ps, hold +17.94 ps
   * - flat timing, fast
     - setup +168.90 ps, hold **-5.88 ps** (miss)
   * - SRAM power, assembled IR map
     - not run: they read the top's sign-off power and IR results

The flat hold miss at the fast corner lies on 104 endpoints: 84
``land_data`` and 8 ``land_tag`` registers of ``u_part3`` and 12
``land_data`` registers of ``u_part1``, each fed straight from its
controller's input port (``mc3_rd_data[17]`` to
``u_part3/u_mc_link.land_data[17]`` is the worst, -5.88 ps). Those two
partitions have the latest clock pins (26.2 and 20.1 ps after their target
at fast), and the minimum input delay of the controller ports is 0, so the
later partition clock eats the hold of the inputs. Inside each partition the
worst hold is +3.42 ps, as alone. Release 1.0 (T13 with P11) held +2.76 ps
here, with its partition pins within 8.6 ps. Sign-off's slack check, which
times the partitions through their views, passed.

Top T18: the ECO stage again on T17's route
-------------------------------------------

Both of T17's misses were mended in the top's ECO stage (commit 13385f9),
which ran again on T17's routed database and extraction; no stage before it
changed, so the stamps kept T17's route.

* **The slew pin.** The stage split only load pins over the slew limit, and
  a partition's view sets no slew limit on its pins, so ``_33357_`` (its
  only load ``u_part3``'s ``req_slot[0]``, 203 um away) was never split.
  A driver over the limit whose net has one load and no port now counts as
  that load.
* **The flat hold miss.** Sign-off's slack check and the ECO stage time the
  partitions through their views, and flat timing read the partitions'
  inputs worse. At the fast corner, against T17's hand-off view, flat timing
  read the 1,116 controller inputs of the four partitions 4.4 to 11.8 ps
  worse (median 10.5 ps); ``u_part3``'s ``mc_rd_data[17]`` read +4.37 ps in
  the view and -5.88 ps flat. ``write_timing_model`` leaves the
  constraints' derates out of the arcs: a fast view of P13 written from
  constraints without their ``set_timing_derate`` lines was the same file,
  byte for byte, as the hand-off view. On that input, 163.8 ps of clock and
  53.7 ps of data inside the partition give an arc of 104.8 ps without the
  derates, against the view's 105.2 ps and flat timing's 115.4 ps. The
  ECO stage's hold repair now gives the partitions' clock pins 12 ps more
  hold uncertainty than the constraints; 284 partition inputs read under
  15 ps in the view before it, and their setup slack at slow was 362 ps or
  more.

The stage added 46 slew buffers (T17: 40), ``_33357_``'s among them, and 390
hold buffers (T17: 52) for 408 endpoints, and routed 1,132 changed nets
(2,948 markers after the first iteration, then 246, 138, 4 and none). On its
extraction::

  Swap ECO after route: setup WNS 6.2 ps, hold WNS 2.8 ps, 3 slew misses
  ECO after route: partition inputs, hold WNS 15.9 ps, and 3.9 ps with 12 ps more uncertainty
  Swap ECO after route, slew drivers: setup WNS 6.2 ps, hold WNS 2.8 ps, 0 slew misses
  Swap ECO after route hold swap 0, 1 cells to RVT: setup WNS 6.2 ps, hold WNS 3.2 ps, 0 slew misses
  ECO: 68 swaps, SLVT share of the top's cells 5.01%

Flat timing on the stage's own netlist and extraction with P13's sign-off
netlist and extraction (``scripts/flat_timing.sh --top-netlist
build/iris_rdu/final.v --top-spef build/iris_rdu/final.spef --no-alone``):
slow setup +6.87 ps and hold +17.43 ps, fast setup +169.09 ps and hold
+3.16 ps. The SLVT share (4.89% of the top's own cells, 13.68% assembled),
channels and four-state checks passed.

T18's clock report at the typical corner read one register clock pin over
the specification's 60 ps clock slew limit: 63.2 ps at the return
crossbar's ``out_data[167]`` of partition 2, 65 um from its ``BUFx8`` leaf,
which drives four registers across 110 um and a load inverter that the tree
builder added. The same figure comes from T17's routed database, before
either ECO stage, so T17 had it too; T17's sign-off had not reached
``clocks``. A ``BUFx12f`` on the same wires read 53.6 ps. T18's
``signoff run --release`` was stopped after nine checks had passed (lock,
size, design, structure, equiv, bench 16 of 16, coverage, rtl, crossings),
since ``clocks`` would fail, and the stage ran again as T19.

T18 is not signed off and has no verdict.

Top T19: clock leaves sized for their slew
------------------------------------------

The ECO stage got a first step, ``flow/iris_rdu/clock_leaf_slew.tcl``
(commits 26e90b6 and 494a53e): one session at the typical corner on the
routed database lists the leaf driver of every register clock pin over
56 ps with its next size, and the stage swaps them after its hold repair.
The first run swapped them ahead of the slew repair, and ``repair_design``
then stopped at once with EST-0104 (inconsistent parasitics). On T17's route
two ``BUFx8`` leaves of the return crossbar's partition input registers
went to ``BUFx12f`` (worst pins 63.2 and 56.1 ps).

The stage added the same 46 slew and 390 hold buffers as T18's. The larger
leaves took hold from +3.0 to +0.3 ps, and two cells to RVT brought it back
to +3.0 ps. It routed 1,144 changed nets (3,017 markers after the first
iteration, then 222, 141, 2 and none). On its extraction::

  Swap ECO after route: setup WNS 7.5 ps, hold WNS 3.0 ps, 4 slew misses
  ECO after route: partition inputs, hold WNS 16.3 ps, and 4.3 ps with 12 ps more uncertainty
  Swap ECO after route, slew drivers: setup WNS 7.5 ps, hold WNS 3.0 ps, 1 slew misses
  ECO: 70 swaps, SLVT share of the top's cells 5.01%

The clock report read no register clock pin over 60 ps at typical (worst
55.0 ps), register skew 46.0 ps at slow and 38.5 ps at fast, and 1,937 hold
buffers. The slew miss left is the input of a slew buffer that the stage
had put in: ``_32184_`` (an ``INVx2``, SLVT after its swap) drives one pin
of ``u_part3`` 197.5 um away, and the straight line between them runs along
the partitions' top edges, so the first point off a block was in the channel
beside ``u_part3``, 158 um from the driver. The buffer's input read 418.9 ps
against 320 ps after the driver's swap. In T18 the same buffer's input read
367.7 ps before its driver's swap and passed after it; the routes of the
two runs differ. A point on a block now moves straight out across the
block's nearest edge, to 2 um beyond it (commit af99bb1), and the stage ran
again as T20.

``signoff run signoff/iris_rdu.toml --only electrical,clocks,routing,sdc,constrained,exceptions,ir,levels,goals,record -j 3``
on T19, beside T20's ECO stage, failed ``electrical`` on that pin at every
corner (418.9 ps at slow, 371.7 ps at typical, 349.8 ps at fast, against
320 ps) and was stopped there; T19 has no verdict.

Top T20: the ECO stage that signs off
-------------------------------------

T20 is the ECO stage of commit af99bb1 on T17's routed database, run in a
copy of the build folder (T19's stayed for its sign-off). It took 40.4 min
at a peak of 28.4 GB. It added 46 slew buffers and 33 repair buffers,
inserted 390 hold buffers for 408 endpoints, and swapped the same two clock
leaves to ``BUFx12f``. The split of ``_32184_``'s net now stands at
(409.4, 115.8) um, 2 um above the partitions' top edge and halfway to its
load. The stage routed 1,144 changed nets (3,102 markers after the first
iteration, then 207, 133, 3 and none), and on its extraction::

  Swap ECO after route: setup WNS 6.4 ps, hold WNS 3.0 ps, 1 slew misses
  ECO after route: partition inputs, hold WNS 16.3 ps, and 4.3 ps with 12 ps more uncertainty
  Swap ECO after route, slew drivers: setup WNS 6.4 ps, hold WNS 3.0 ps, 0 slew misses
  ECO: 67 swaps, SLVT share of the top's cells 5.00%

From its clock reports (``build/iris_rdu/reports/clock_final_*.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - register latency, mean
     - 559.0 ps
     - 347.6 ps
   * - register skew (goal 50 ps)
     - 46.1 ps
     - 38.6 ps
   * - registers more than 25 ps from the mean
     - 0
     - 0
   * - partition pins against target (goal 15 ps)
     - +11.0 to +31.6 ps (``u_part1`` to ``u_part3`` miss)
     - +10.9 to +26.2 ps (``u_part1`` to ``u_part3`` miss)
   * - hold buffers (goal 2,800)
     - 1,937
     -

At the typical corner no register clock pin is over 60 ps; the worst is
54.8 ps, at the crossbar's ``skid_data[228]`` of partition 0, behind one of
the two larger leaves.

Flat timing on the stage's own netlist and extraction, with P13's sign-off
netlist and extraction (``scripts/flat_timing.sh --top-netlist
build/iris_rdu/final.v --top-spef build/iris_rdu/final.spef --no-alone``),
before the sign-off: slow setup +6.51 ps and hold +17.94 ps, fast setup
+168.43 ps and hold +3.03 ps.

The project's checks on T20 with P13, beside its sign-off: SLVT share
(partition 16.11%, top's own 4.88%, assembled 13.68%), channels (9.936 um),
four-state and scan shift passed, and flat timing on sign-off's extraction
passed with the same figures as above (fast hold +3.03 ps). The SRAM-power
and IR-map checks read the top's sign-off report, which the run writes at
its end; started before it, they stopped on the missing file, and they
passed when run again after it (below).

T20's sign-off
--------------

``signoff run signoff/iris_rdu.toml --release -j 12`` on T20's build, from a
checkout of commit 030412f, ran from 04:18 to 06:11 (113 minutes) and gave
``SIGNOFF PASS iris_rdu: 30 passed; not applicable: frozen, antenna,
rebuilt, faults`` (``runs/release_t20_iris_rdu.txt``). ``signoff/pending``
is empty there: sign-off fails a row under which nothing fails, as a trial
with ``--only size`` in a scratch checkout showed, and a first start at 04:07
with T17's rows still listed was stopped after nine checks. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
   * - setup slack, slow (functional)
     - +6.5 ps
   * - hold slack, fast
     - +3.0 ps
   * - cell area
     - 6,763.4 um2
   * - wire length
     - 630,230 um
   * - power at virus activity (TT)
     - 132.97 mW
   * - static IR drop
     - 7.61 mV (1.09%)
   * - register skew, clock slew (sign-off figures)
     - 46.1 ps, 54.8 ps
   * - port skew
     - 17.8 ps

After it, the SRAM-power check passed (7.0 mW in each partition, 16.0 mW in
the top) and the assembled IR map at 1.25 times virus power passed (VDD
8.73 mV, 1.247%; VSS 9.10 mV, 1.300%; at most 3%).

Stage times
-----------

Wall time and peak memory of each stage, from ``build/stage_times.tsv``
(``scripts/stage_table.py``); times count from 18:31, the first start, so
they include the 9 minutes before the stop:

.. list-table:: Stages of the build (generated by scripts/stage_table.py from
   stage_times.tsv; times from the first stage's start)
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Wall (min)
     - Peak (GB)
   * - kit/fakeram7_64x256.lib
     - 0:00
     - 0:00
     - 0.0
     - 0.0
   * - kit/fakeram_256x64.lib
     - 0:00
     - 0:00
     - 0.0
     - 0.0
   * - kit/fakeram7_256x32.lib
     - 0:00
     - 0:00
     - 0.0
     - 0.0
   * - kit/fakeregfile_64x64.lib
     - 0:00
     - 0:00
     - 0.0
     - 0.0
   * - iris_rdu/synth.v
     - 0:09
     - 0:10
     - 1.2
     - 0.5
   * - rdu_part/synth.v
     - 0:09
     - 0:12
     - 2.5
     - 0.5
   * - rdu_part/floorplan.odb
     - 0:12
     - 0:12
     - 0.2
     - 0.5
   * - rdu_part/scan.odb
     - 0:12
     - 0:13
     - 1.4
     - 0.6
   * - rdu_part/pdn.odb
     - 0:13
     - 0:14
     - 0.8
     - 0.9
   * - rdu_part/placed.odb
     - 0:14
     - 0:16
     - 1.9
     - 1.2
   * - rdu_part/cts.odb
     - 0:16
     - 0:20
     - 4.0
     - 1.8
   * - iris_rdu/abstract_cts/rdu_part_slow.lib
     - 0:20
     - 0:20
     - 0.4
     - 0.8
   * - rdu_part/grt.odb
     - 0:20
     - 0:22
     - 1.6
     - 1.8
   * - iris_rdu/abstract_cts/rdu_part_typical.lib
     - 0:20
     - 0:21
     - 0.4
     - 0.7
   * - iris_rdu/abstract_cts/rdu_part_fast.lib
     - 0:21
     - 0:21
     - 0.4
     - 0.7
   * - iris_rdu/floorplan.odb
     - 0:21
     - 0:21
     - 0.2
     - 0.6
   * - iris_rdu/scan.odb
     - 0:21
     - 0:22
     - 1.1
     - 0.7
   * - rdu_part/routed.odb
     - 0:22
     - 1:52
     - 90.7
     - 17.6
   * - iris_rdu/pdn.odb
     - 0:22
     - 0:26
     - 3.4
     - 2.6
   * - iris_rdu/placed.odb
     - 0:26
     - 0:33
     - 7.1
     - 1.8
   * - iris_rdu/power_sources.toml
     - 0:33
     - 0:33
     - 0.3
     - 0.5
   * - rdu_part/routed.spef
     - 1:52
     - 1:53
     - 0.7
     - 0.9
   * - rdu_part/final.odb
     - 1:53
     - 1:55
     - 1.9
     - 2.5
   * - rdu_part/final.spef
     - 1:55
     - 1:56
     - 1.3
     - 1.9
   * - rdu_part/final.gds
     - 1:56
     - 1:56
     - 0.2
     - 0.7
   * - rdu_part/handoff/rdu_part_slow.lib
     - 1:56
     - 1:57
     - 0.6
     - 1.3
   * - rdu_part/handoff/rdu_part_typical.lib
     - 1:57
     - 1:57
     - 0.5
     - 1.1
   * - rdu_part/handoff/rdu_part_fast.lib
     - 1:57
     - 1:58
     - 0.6
     - 1.1
   * - iris_rdu/cts.odb
     - 1:58
     - 2:11
     - 13.7
     - 3.9
   * - step signoff-rdu_part
     - 1:58
     - 2:13
     - 14.6
     - 
   * - iris_rdu/grt.odb
     - 2:11
     - 2:35
     - 23.2
     - 2.7
   * - iris_rdu/routed.odb
     - 2:35
     - 3:51
     - 76.7
     - 23.9
   * - iris_rdu/routed.spef
     - 3:51
     - 3:52
     - 0.8
     - 1.6
   * - iris_rdu/final.odb
     - 3:52
     - 4:26
     - 33.5
     - 28.0
   * - iris_rdu/final.spef
     - 4:26
     - 4:28
     - 2.3
     - 3.6
   * - iris_rdu/final.gds
     - 4:28
     - 4:29
     - 0.7
     - 1.7
   * - iris_rdu/handoff/iris_rdu_slow.lib
     - 4:28
     - 4:29
     - 1.4
     - 2.3
   * - iris_rdu/handoff/iris_rdu_typical.lib
     - 4:29
     - 4:31
     - 1.3
     - 1.9
   * - iris_rdu/handoff/iris_rdu_fast.lib
     - 4:31
     - 4:32
     - 1.2
     - 1.9

Critical path (272.4 min from the first start to the last end):

- kit/fakeregfile_64x64.lib: 0:00 to 0:00, 0.0 min
- kit/fakeram7_256x32.lib: 0:00 to 0:00, 0.0 min
- kit/fakeram_256x64.lib: 0:00 to 0:00, 0.0 min
- kit/fakeram7_64x256.lib: 0:00 to 0:00, 0.0 min
- rdu_part/synth.v: 0:09 to 0:12, 2.5 min
- rdu_part/floorplan.odb: 0:12 to 0:12, 0.2 min
- rdu_part/scan.odb: 0:12 to 0:13, 1.4 min
- rdu_part/pdn.odb: 0:13 to 0:14, 0.8 min
- rdu_part/placed.odb: 0:14 to 0:16, 1.9 min
- rdu_part/cts.odb: 0:16 to 0:20, 4.0 min
- rdu_part/grt.odb: 0:20 to 0:22, 1.6 min
- rdu_part/routed.odb: 0:22 to 1:52, 90.7 min
- rdu_part/routed.spef: 1:52 to 1:53, 0.7 min
- rdu_part/final.odb: 1:53 to 1:55, 1.9 min
- rdu_part/final.spef: 1:55 to 1:56, 1.3 min
- rdu_part/final.gds: 1:56 to 1:56, 0.2 min
- rdu_part/handoff/rdu_part_slow.lib: 1:56 to 1:57, 0.6 min
- rdu_part/handoff/rdu_part_typical.lib: 1:57 to 1:57, 0.5 min
- rdu_part/handoff/rdu_part_fast.lib: 1:57 to 1:58, 0.6 min
- iris_rdu/cts.odb: 1:58 to 2:11, 13.7 min
- iris_rdu/grt.odb: 2:11 to 2:35, 23.2 min
- iris_rdu/routed.odb: 2:35 to 3:51, 76.7 min
- iris_rdu/routed.spef: 3:51 to 3:52, 0.8 min
- iris_rdu/final.odb: 3:52 to 4:26, 33.5 min
- iris_rdu/final.spef: 4:26 to 4:28, 2.3 min
- iris_rdu/handoff/iris_rdu_slow.lib: 4:28 to 4:29, 1.4 min
- iris_rdu/handoff/iris_rdu_typical.lib: 4:29 to 4:31, 1.3 min
- iris_rdu/handoff/iris_rdu_fast.lib: 4:31 to 4:32, 1.2 min
