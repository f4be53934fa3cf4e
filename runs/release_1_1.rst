Release 1.1: causes, and the top closed in one route and one ECO
================================================================

Release 1.0 (runs P11 and T13, commit 0a7c3bf) closed the top by surgery
after the route: four stages each routed all of its 45,000 to 50,000 nets
again, the clock tree was trimmed twice on extracted wires, and the top
ended with 5,719 hold buffers. One ``make signoff`` added up to about 9.1
hours. This record reads the causes on T13's databases, then describes the
flow of release 1.1 and its first runs (T14 and T15, from T13's placement,
with the partition of run P11). Release 1.0 stays buildable from its commit.

Hold buffers by cause
---------------------

Every hold buffer of T13 is a ``BUFx2`` named ``hold*``; no delay cell was
used. Counted by database, stage against stage:

.. list-table:: T13's hold buffers by the stage that added them
   :header-rows: 1

   * - Stage
     - In the database
     - Logged ("Inserted N hold buffers")
   * - clock tree
     - 1,816
     - 1,816
   * - global route
     - 1,700
     - 109
   * - ECO stage
     - 637
     - 637
   * - second trim
     - 1,173
     - 593
   * - repair round
     - 211
     - 211
   * - last ECO
     - 186
     - 186

The log line undercounts when hold repair rolls back an insertion after
setup repair in the same stage: replaying the global-route stage's hold
repair alone inserted 1,689 buffers and logged 1,689. So hold buffers are
counted from the database (the clock report), never from the log. The
2,276 buffers that release 1.0's record could not place are the global-route
stage's 1,700 and the second trim's 580 beyond its log line, less 4 that
setup repair removed.

The classes, on T13's final database and extraction at the fast corner.
The deficit is the hold slack with the buffer chain taken out, negated
(median, 90th percentile), and "needed" counts the buffers that sign-off
still needs:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Deficit (ps)
     - What makes it
     - Needed
   * - A: partition ``ret_*`` to the crossbar's partition input registers
     - 1,585
     - 5.9, 16.6
     - 22.7 ps of derate below the common point (``clock_trunk_2_1`` and
       ``2_2``), 9.8 of it in the partition arc; the last ECO's 0.90 arc
       ratio added 18.6
     - 494
   * - B: crossbar ``data_q`` to the reorder SRAMs' ``wdata_in``
     - 1,601
     - 3.2, 22.3
     - SRAM hold 55 ps; the SRAM clock only 27 ps early at fast
     - 981
   * - C: client ports to the ingress, and 53 other ports
     - 937
     - 22.8, 47.2
     - minimum input delay 0 taken at the reference register's early
       arrival, 24.5 ps before the mean; 36 ps of derate over both trees,
       which share nothing
     - 734
   * - D, E, S: input-register skid to out, input register to crossbar
       client, scan ``QN`` to ``SI``
     - 1,345
     - -20.4 to -4.6 (medians)
     - mostly repair against trees that later moved
     - 360
   * - other and off every worst path
     - 251
     -
     -
     - 38

About 3,100 of the 5,719 are surplus at sign-off. The global-route stage
repaired hold on a routed but untrimmed tree, 70 to 90 ps slower than the
final one (11% of its 1,700 are still needed); both trims moved the SRAM
roots 26 to 53 ps later, which cost class B 1,216 buffers; and the second
trim's far clone cost the repair round 164 that the last ECO's clock buffer
made useless. Against T12 the extra 1,831 are class B (+793), class A
(+571: the global-route repair and the ratio 0.90 against 0.946) and over-
repair elsewhere (+467).

What release 1.1 does about each class:

* No hold repair on a tree that will still move: the clock stage repairs
  setup only, and hold is repaired once, at the global-route stage, after
  the tree is trimmed on its routes (next section).
* Class B: the SRAM clocks are placed 80 ps before the registers at slow,
  about 50 ps at fast, since the 50 ps of release 1.0 was set at slow and
  left 27 ps at fast while the SRAM hold check is the same at both corners.
* Class A: the arc ratio is derived (0.945, below) instead of 0.90, and the
  global-route stage uses it too, so the ECO mends only what the route
  moved. Feeding the capture registers from a leaf on the partition feed's
  net was measured first: the capture branch still needs about 200 ps of
  buffers below that point, so it would save about 3 ps of derate and 43
  buffers, and it was not built.
* Class C: the minimum input delay stays 0. The specification's limits
  allow no more, and nothing in the requirements bounds the senders'
  earliest change (section Timing budget of the specification).
* Scan (class S) would gain from stitching each ``SI`` to a flop on the
  same leaf. That changes the top's scan order and was not done.

The clock estimate against the extraction
-----------------------------------------

On T13's global-route and routed databases, every register's clock arrival
was compared with the extraction (``routed.spef``). A difference is estimate
minus extraction:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Corner
     - Mean (ps)
     - Spread (std, ps)
     - Worst (ps)
   * - placement, ``set_wire_rc -clock -layer M5``
     - slow, fast
     - -131.5, -116.3
     - 12.6, 10.4
     - -196.6, -173.6
   * - global route, the platform's layer values
     - slow, fast
     - -6.0, -11.6
     - 9.9, 8.1
     - -39.8, -43.7

The placement estimate, on which release 1.0 balanced the tree, is about
130 ps early; the global-route estimate is within 6 to 12 ps on the mean.
Least squares of each net's extracted R and C on its routed length per
layer give the extraction's layer values: resistance 36% lower than the
platform's on M2, 14% on M3 and 11% on M4, equal above; capacitance within
about 10%. With those values the estimate was 17 ps earlier, not better,
because the global route's clock wire is 33% longer than the routed one
(36,961 against 27,754 um), which the platform's high M2 and M3 resistance
happens to offset. The platform's values are therefore kept. The spread
comes from single nets: the detailed route put 66 um of the trunk's first
net on M2 and 37 um on M3 (17.6 ps on every register path), and one
crossbar leaf net was routed 191 um against its 119 um global route. A tree
balanced perfectly on the global route would leave the detailed route with
about 40 to 50 ps of skew, which the ECO's leaf trim then takes.

The partition's arcs
--------------------

The partition's view has one arc per output, timed on the latest path
without derate. On P11's routed database at the fast corner, with T13's
load on each of the 4 x 324 outputs, the earliest path without derate over
the view's arc is 0.9455 at its lowest (``u_part2`` ``ret_data[26]``, fall),
median 0.955, over 2,592 arcs; with T13's clock slew at the partition pin it
is 0.9549. The ratio 0.945 makes every scaled arc no longer than its flat
early path under the same derate. Release 1.0's 0.90 was found by trial on
flat timing and costs about 8 ps on a 190 ps arc.

DRT-1231
--------

Routing only the changed nets stopped twice in T13 with

::

  [ERROR DRT-1231] Pin u_return_crossbar.gen_partition\[1\].u_input_register.out_data\[203\]$_DFF_P_/SE does not have access point

The state before the repair round's route was made again from T13's
databases (652 changed nets, the same counts of changed nets and access
points as the failing session), and ``scripts/route_clip.tcl`` cuts a
35 x 22 um window around the pin from it and routes it in about 8 minutes
on 2 threads::

  CLIP_DB=repair_preroute.odb CLIP_PIN='u_return_crossbar.gen_partition\[1\].u_input_register.out_data\[203\]$_DFF_P_/SE' \
    CLIP_OUT=before openroad -exit -no_init -threads 2 scripts/route_clip.tcl

The cause is in the kept wires. The previous route stores some M2 wires
split exactly on one of its own worker edges, with a zero-length end there.
On the scan flops these wires run along the pin's own M2 rail, so the
split lies a few nm inside the pin (``net11502`` at x = 256.500 um, 5 nm
inside the rail, whose access points all lie at x = 256.509 and beyond).
Every session uses the same gcell grid, so the changed-net route's third
iteration puts a worker edge on the same line, takes the pin in from the
split end, finds none of its access points inside the worker and stops.
The router's own access data shows no pin without access points and no
neighbour taking one; the clock nets' non-default rule plays no part. A
route of every net starts with no such end, which is why release 1.0's full
reroutes passed. The repair state holds 56 such ends on 55 nets, all on the
M2 ``D``, ``SI`` and ``SE`` pins of ``SDFH`` flops.

``eco_route`` now routes those nets again with the changed ones. On the
clip, with the same window and settings:

.. list-table::
   :header-rows: 1

   * - Clip run
     - Extra nets routed
     - Markers after iterations 0, 1, 2, 3
     - Result
   * - before the fix
     - 0
     - 843, 60, stopped
     - DRT-1231 on ``out_data[203]/SE`` (exit 2)
   * - with the fix
     - 5
     - 904, 99, 40, 0
     - no marker left (exit 0)

The router is at fault in that it takes in a pin whose access points all
lie outside its box and then stops instead of leaving it to the next
worker. The flow avoids the case, so no tool row is kept. The ECO stage's
end (DRT-1231 on ``skid_data[55]/SE``) is explained by the same data only:
three clips of that state routed clean, because no worker at that pin had a
marker in the third iteration.

A trial on T13's routed database with the new ECO stage (ECO_TRIAL) changed
2,213 nets; routing them on 4 threads left 4,175 markers after the first
iteration and 306 after the second, and the third climbed to 12,713 at 70%
before the trial was stopped to free memory for the next run.

The partition's route
---------------------

The partition's detailed route stands on the build's critical path (79
minutes in P11 on 8 threads). Its per-iteration figures from P11's route
log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Wall (min)
     - CPU per wall second
   * - 0
     - 19,260
     - 17.1
     - 7.2
   * - 1
     - 3,872
     - 22.9
     - 7.1
   * - 2
     - 3,223
     - 18.6
     - 7.2
   * - 3
     - 163
     - 11.4
     - 6.8
   * - 4
     - 5
     - 4.0
     - 2.9

The router writes no marker file after iteration 0, so the places were read
after iteration 1 (3,872 markers); a clip of iteration 0 shows the same
layer mix (M2 56%, M3 26%, M4 12%). 98% lie in the standard-cell area at
0.345 per um2; the SRAM halos, channels and the 4 um in front of the SRAM
pins hold 1.0% on 8.4% of the area, and the pin bands 0.9%. So the macro
channels do not cause them. Pin access and congestion do:

* dense multi-input cells draw 9 to 78 markers per 100 instances
  (``AO221x1`` 78, ``AO32x1`` 27, ``OA211x2`` 13), inverters and buffers 1
  to 5, and the scan flops' ``SE`` bar on M2 is touched by 795 markers: the
  scan-enable nets carry 19% of the markers with 6.8% of the pins;
* 61% of the M3 markers name VDD or VSS and lie next to the grid's M2 to M5
  via stacks, at the M5 straps' 2.16 um pitch;
* markers per 5 um bin rise from 1.8 to 21.1 over the quintiles of the
  global route's M2 usage, although the global route has no overflow; the
  densest spot is the open-row table's select logic at 1.38 per um2.

The time barely follows the markers: iterations 0 to 2 rip up every net in
every worker and take 58.6 of the 77 minutes (22.9 minutes with 19,260
markers before, 18.6 with 3,872). On a 28 x 33 um clip, taking the clock
tree's double-spacing rule off for the route cut the clip's route from 852
to 478 s, and M5 straps at 4.32 um or global-route adjustments of 0.45 (M2)
and 0.35 (M3) took off another 6 to 20% of iteration time. None of these was
run on the whole partition, since each changes the signed-off partition
(clock skew and hold with the rule off, IR with the straps); they stay
open for a partition run of their own.

Runs T14 and T15: the tree trimmed on its global routes
-------------------------------------------------------

Both runs start from T13's placement with P11's hand-off views, at the
README's thread counts. The clock stage now repairs setup only. The
global-route stage routes every net, splits slow clock nets, trims the tree
twice, repairs, and routes again. The register latency at the slow corner,
on the global-route estimate, after each step (T14: every net routed again
after each step; T15: every net routed once, then only the changed nets,
commit e3f3897):

.. list-table::
   :header-rows: 1

   * - Step
     - T14 (ps)
     - T15 (ps)
   * - after the first global route
     - 589.3 to 690.6
     - 589.3 to 690.6
   * - after the structure repair
     - 577.9 to 758.1
     - 543.0 to 644.6
   * - after the first trim
     - 530.8 to 663.5
     - 550.9 to 633.7
   * - after the second trim
     - 601.3 to 678.5
     - 574.0 to 626.5
   * - after setup and hold repair
     - 615.3 to 718.7
     - 573.9 to 619.3

T14's final global route rerouted the clock nets around the repair's new
cells and undid the trims (review item K1); it was stopped at the start of
its detailed route. T15 routes again only what each step changed, and its
tree kept its shape through the repair. The global-route stage took 15.4
minutes on 6 threads in T15 (30.7 in T14). The same stage on 4 threads in a
separate folder gave the same figures at every step.

The clock report of T15 after the tree (``grt.odb`` with its global-route
estimate) and after the detailed route (``routed.odb`` with its extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree, slow
     - After the route, slow
     - After the tree, fast
     - After the route, fast
   * - register latency, mean
     - 591.6 ps
     - 571.3 ps
     - 373.1 ps
     - 359.1 ps
   * - register skew (goal 50 ps)
     - 44.8 ps
     - 65.1 ps
     - 49.0 ps
     - 40.2 ps
   * - registers more than 25 ps from the mean
     - 0
     - 117
     - 3
     - 0
   * - partition pins against target (goal 15 ps)
     - -7.1 to +13.8 ps
     - +1.3 to +25.4 ps
     - -2.7 to +9.3 ps
     - +4.9 to +16.5 ps

The route moved the whole tree 20.3 ps earlier at slow (14.0 ps at fast),
which the estimate's mean bias on T13 predicted (6 to 12 ps), and spread it
by 20 ps at slow. The detailed route took 52.2 minutes on 12 threads (peak
25.5 GB), with 19,906 markers after its first iteration, 2,632 after the
second, and none at the end.

Hold buffers after T15's global-route stage: 2,294 (clock report), of which
1,203 in front of the crossbar's partition input registers, 847 in the
ingress, 104 at the crossbar's client registers and 79 in the reorder
buffers (T13: 1,846 there at the end, 1,601 of them in front of the SRAMs).

Run T15: the ECO stage
----------------------

On T15's routed database and extraction, before any edit, the functional
paths (those from ``scan_en`` left out) stood at setup -23.9 ps (slow) and
hold -9.0 ps (fast), with 175 pins over the slew limit.

The stage's first try trimmed against the target that the global-route
stage had balanced to. The route had moved the whole tree 20 ps earlier, so
it padded 641 of 797 leaves; it was stopped there. The trim now aims at
the registers' median, and the stage ran to its end (27.4 minutes on 12
threads, peak 28.1 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Edits
     - Functional setup, hold (ps), in the stage's estimate
   * - clock structure and trim
     - 12 clock nets split, 124 leaves padded or unpadded (181 clock nets
       changed), one partition feed and one SRAM root moved
     -
   * - slew
     - 35 buffers on long wires
     - -21.5, -21.3
   * - hold, arcs scaled by 0.95 x 0.945
     - 202 buffers
     - -21.5, +3.0
   * - swaps and sizing
     - 46 swaps, 7 cells sized
     - +4.4, +3.0
   * - route of the changed nets
     - 869 nets, 185 of them clock nets, with the nets that end on a
       worker edge inside their own pins
     - markers 4,192, 215, 129, 2, 0; no DRT-1231

On the stage's own extraction afterwards the functional paths stood at
setup -41.1 ps and hold -58.0 ps, with 7 slew misses (up to 106 ps over),
and the register latency at slow spread from 555.0 to 667.6 ps (112.6 ps,
against 65.1 ps before the stage). The worst leaf,
``clkbuf_leaf_12_u_return_crossbar.gen_partition[2].u_input_register.main_clk``,
went from 570.1 to 665.3 ps. The stage estimates every net that it changes
from placement, and on T13 the placement estimate of a clock path was
132 ps early on the mean; its clock edits and the repairs that it made
against them did not hold after their route. The one changed-net route
itself worked: 869 nets with no marker, where release 1.0 needed a route of
every net.

A second try estimated the changed nets from their incremental global
routes instead. It stopped in its slew repair with

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43240_/Y' and net '_26954_' at grid (409545, 177555): found route to 1 pins, expected 2

because a session that starts from the routed database has no global
route of every net. The next try of the stage needs either a full global
route at its start, for the estimates alone, or no clock edits at all in
the ECO, leaving the tree as the global-route stage built it (review item
K3). T15's hand-off and sign-off below come from the first complete ECO.

.. image:: iris_rdu_t15.png

After the ECO (``final.odb`` with ``final.spef``), the clock report reads a
register skew of 112.6 ps at slow with 539 registers more than 25 ps from
the mean, the partition pins within -1.1 to +7.3 ps of their target at slow
and +1.6 to +9.3 ps at fast, no register clock pin over 60 ps of slew at the
typical corner (worst 55.8 ps), and 2,496 hold buffers: 1,292 in front of
the crossbar's partition input registers, 932 in the ingress, 109 at the
crossbar's client registers, 97 in the reorder buffers and 66 elsewhere.

Run T15: hand-off and sign-off
------------------------------

``make top`` wrote T15's hand-off from that ECO's database, and
``scripts/signoff.sh top`` ran the top's ``signoff run`` (-j 12, 60 minutes,
against 66 minutes at -j 8 for T13) and the project's checks, with P11's
sign-off verdict for the levels check::

  SIGNOFF FAIL iris_rdu (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - T13 (release 1.0)
     - T15
     - Target of release 1.1
   * - setup WNS, sign-off
     - +6.0 ps
     - -41.1 ps (2 endpoints, ``gen_partition[2]`` ``out_data`` to a client ``data_q``)
     - not negative
   * - hold WNS, sign-off
     - +3.7 ps
     - -58.0 ps at FF (30 endpoints, scan ``SI`` pins behind the leaf that the ECO made late)
     - not negative
   * - slew
     - within limits
     - 3 to 7 pins over 320 ps (worst 426.5 ps at ``place10073/A``)
     - within limits
   * - hold buffers (clock report)
     - 5,719
     - 2,496
     - at most 2,800
   * - top cell area
     - 7,081.9 um2
     - 6,810.5 um2
     - at most 6,900 um2
   * - power at virus activity
     - 133.7 mW
     - 132.9 mW
     - not above 133.7 mW
   * - register skew at slow (clock report)
     - 79.7 ps
     - 112.6 ps
     - at most 50 ps
   * - assembled IR at 1.25 times, VDD and VSS
     - 1.23%, 1.30%
     - 1.20%, 1.27%
     - at most 3%
   * - SLVT share, top's own and assembled
     - 5.11%, 13.90%
     - 4.79%, 13.98%
     - at most 28%

DRC, LVS, routing, clocks, ir and power passed. The record item failed on
cell area, setup and hold against T13's recorded figures. Of the project's
checks, four-state, scan shift, SLVT share, channels, SRAM power and the IR
map passed; flat timing failed with the same misses (setup -41.07 ps at slow,
hold -58.01 ps at fast). Hold buffers, cell area and power are within their
targets, but on a database whose timing is not closed, so they are not
results of release 1.1.

The ECO stage without clock edits
---------------------------------

The ECO stage now leaves the clock tree as the detailed route made it
(review item K3). A trial of it on T15's routed database and extraction, in
a folder of its own on 4 threads beside T15's sign-off (commit of this
record), repaired slew with 35 buffers and hold with 54, made 71 swaps and
sized 12 cells, and routed its 460 changed nets (4 of them clock nets, from
the slew buffers) to no marker, no DRT-1231. On its own extraction
afterwards::

  Clock tree: clk reaches 9955 registers, latency 540.0 to 601.8 ps, mean 571.7 ps
  Swap ECO after: setup WNS -2.4 ps, hold WNS 3.3 ps, 0 slew misses

against -41.1 ps, -58.0 ps and 7 slew misses after the ECO with clock edits.
That puts the top at 2,348 hold buffers. The trial's database was not
signed off, so setup is 2.4 ps short in the flow's view and not judged by
sign-off; its figures are the stage's own.

Flavour swaps after the ECO route
---------------------------------

The worst functional setup path of that trial, read on its final database
and extraction (OpenROAD on 4 threads, commit 2f28bdc's procedures), ran
from ``axi3_araddr[1]`` to the enable of
``gen_client[3].u_ingress.u_ingress_register.u_skid_gate.u_icg``, an
``ICGx2`` clocked 145 ps before the port's reference. It held the RVT hold
buffer ``hold14674`` (35.9 ps), placed at global route, and its changed nets
had cost it 5.8 ps between the placement estimate before the ECO route
(+3.4 ps) and the extraction after it (-2.4 ps).

A cell's three flavours share one footprint and one set of pins in the
kit, so a flavour swap needs no route and leaves the extraction valid. The
ECO stage (commit 2f28bdc) now runs its setup swaps, its clock-gate swaps and
its hold swaps once more on its own extraction after the route, with the
same floors and the partition arcs scaled as in its hold repair, and saves
the database again. A setup swap whose SLVT twin takes the cell's output
under the hold floor now tries the LVT twin, before and after the route.
Those steps run on the trial's final database and extraction, outside make
(4 threads)::

  Swap ECO after route: setup WNS -2.4 ps, hold WNS 3.3 ps, 0 slew misses
  Swap ECO after route setup swap 0, 1 cells: setup WNS 3.4 ps, hold WNS 3.3 ps, 0 slew misses
  Swap ECO after route hold swap 0, 0 cells to RVT: setup WNS 3.4 ps, hold WNS 3.3 ps, 0 slew misses
  ECO: 1 flavour swaps after the route

The one swap was ``hold14674`` to SLVT. The stage's steps before the route,
with the LVT fall-back, ran on T15's routed database up to the trial's stop
(``ECO_TRIAL=1``): 59 setup swaps against 55, and the same +3.4 ps setup
after sizing, with hold at +2.5 ps. Neither database was signed off.

The sign-off record of the top's cell area (``runs/signoff.csv``) was
renewed from that final database with ``signoff run --only placement
--record``: 6,794.0 um2, against T13's 7,081.9 um2. Its other figures
(wire length 639,092 um on T15 against the recorded 630,558 um, power, and
slack against 2% of the period) lie within the record's 2% band on T15's
sign-off, apart from slack, which the trial brings back within it.

The clean build
---------------

The clean build of release 1.1 (runs P12 and T16) is recorded in [Clean
build of release 1.1: runs P12 and T16]. Its partition is signed off and
released. Its top's ECO stage, run in make on 12 threads, needed the
slew-driver swap after the route (e0e53b3), and its first sign-off failed
``lvs`` and ``drc`` on the GDS (a04e608 fixes both causes); the top of
release 1.1 is not signed off at the commit of this record.
