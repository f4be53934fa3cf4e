Runs
====

One row per run that decided something. Stage is the last stage reached.
Slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 35 ps setup
uncertainty), with ideal clocks and wires estimated from placement up to P5
and T3, and with the built clock tree and wires estimated from global routes
(P6) or placement (T4) after that, so every figure is an estimate until
extraction. From P8 and T7 on, a figure marked sign-off is from the whole
``signoff run`` of that level on the routed and extracted database. Hold is at the fast corner. Area is the placed standard-cell
area, macros left out. Cell counts are from synthesis
(flow/common/synth_cells.py) unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - Cells (flops)
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - P1
     - rdu_part
     - 8bf37b5 (RTL, ``ROW_SLOTS`` 4)
     - synthesis
     - 46,068 (11,046)
     -
     -
     -
     -
     -
     -
     - :doc:`first_synthesis`
   * - P2
     - rdu_part
     - 2499ff8 (``ROW_SLOTS`` 3, size cuts)
     - synthesis
     - 32,525 (9,312)
     -
     -
     -
     -
     -
     -
     - :doc:`first_synthesis`
   * - P3
     - rdu_part
     - e56ef67
     - global placement
     - 32,525 (9,312)
     - -94.3
     - -540.7
     -
     -
     -
     -
     - :doc:`partition_placement`
   * - P4
     - rdu_part
     - 30a527f (return register pair)
     - global placement
     - 33,364 (9,577)
     - -72.6
     - -2,871.4
     -
     -
     -
     -
     - :doc:`partition_placement`
   * - P5
     - rdu_part
     - b4c4bb7 (setup repair at placement)
     - global placement
     - 33,364 (9,577)
     - -0.1
     - -0.2
     -
     -
     -
     - 56.6% of a 142.6 x 106.9 um core
     - :doc:`partition_placement`
   * - T1
     - iris_rdu
     - 8bf37b5
     - synthesis
     - 41,460 (10,056)
     -
     -
     -
     -
     -
     -
     - :doc:`first_synthesis`
   * - T2
     - iris_rdu
     - d151469
     - global placement
     - 35,715 (10,036)
     - -18.7
     - -130
     - +10
     -
     -
     - 6,530
     - :doc:`top_placement`
   * - T3
     - iris_rdu
     - 2f1dbd4 (views of P5)
     - global placement
     - 35,735 (10,036)
     - +12
     - 0
     - +9
     -
     -
     - 6,516
     - :doc:`top_placement`
   * - P6
     - rdu_part
     - 06f7fa6 (flow to hand-off)
     - detailed route, unfinished
     - 42,309 placed after repair
     - +10.1 (global route)
     - 0
     - +8.0 (global route)
     - 0
     - 6 after iteration 6 (20,480 after 0)
     - 56% core, plus 6.1% of hold buffers
     - :doc:`partition_route`
   * - T4
     - iris_rdu
     - 510444f (views of P6's clock tree)
     - global route, overflow
     - 35,735 (10,036), and 12,237 hold buffers
     - -136.6 (clock tree)
     - -7,367
     - +3.3
     - stopped at extra iteration 22 of 50
     -
     -
     - :doc:`top_route`
   * - T5
     - iris_rdu
     - ea50317 (scan order, density 0.5)
     - global route, overflow
     - 35,735 (10,036), and 7,256 hold buffers
     - -74.4 (clock tree)
     - -6,160
     -
     - 91,190 (probe)
     -
     -
     - :doc:`top_route`
   * - T6
     - iris_rdu
     - 083b2ac (80 um band)
     - global route
     - 35,735 (10,036), and 8,632 hold buffers
     - -135.0 (global route, from ``scan_en``)
     - -10,002
     - +4.4
     - 0
     -
     -
     - :doc:`top_route`
   * - P7
     - rdu_part
     - 23b5268 (marker report each iteration)
     - detailed route, lost at fill
     - 42,309 placed after repair
     - +10.1 (global route)
     - 0
     - +8.0 (global route)
     - 0
     - 9 after iteration 5
     -
     - :doc:`partition_route`
   * - P8
     - rdu_part
     - e739709 (route stopped after iteration 1)
     - hand-off, whole sign-off run
     - 42,309 placed, 33,361 synthesized (sign-off)
     - +26.0 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 4,236 router markers, 138 deck errors, 178 shorts
     - 6,751.2 (sign-off)
     - :doc:`partition_route`
   * - T7
     - iris_rdu
     - e739709 (route stopped after iteration 1)
     - hand-off, whole sign-off run
     - 49,322 placed (own)
     - -76.5 (sign-off)
     - -1,234
     - -24.2 (sign-off)
     - 0
     - 3,015 router markers, 380 deck errors (248 windows), 117 shorts
     - 7,180.9 (sign-off)
     - :doc:`top_route`
   * - P9
     - rdu_part
     - bea8a23 (chains by clock gate, port buffers)
     - detailed route; ECO round stopped (DRT-1231)
     - 3,133 hold buffers after global route
     - +7.2 (extracted, ECO stage)
     - 0
     - +2.1 (extracted, ECO stage)
     - 0
     - 0 router markers
     -
     - :doc:`partition_route`
   * - T8
     - iris_rdu
     - d703c00 (SRAM clock buffers, views of P9's tree)
     - global route
     - 8,717 hold buffers after the tree
     - -20.6 functional, -106.4 from ``scan_en`` (global route)
     - -7,487
     - -39.3 (global route)
     - 0
     -
     -
     - :doc:`top_route`
   * - P10
     - rdu_part
     - d703c00, ECO stage of 4cb2955 (balanced chains, slew margin)
     - hand-off, ``SIGNOFF PASS``
     - 33,361 synthesized (sign-off), 38,227 after repair
     - +16.4 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0 router markers, drc and lvs clean (sign-off)
     - 6,432.6 (sign-off)
     - :doc:`partition_route`
   * - T8 probe
     - iris_rdu
     - d703c00 (T8's database)
     - one detailed-route iteration
     -
     -
     -
     -
     -
     - 20,415 router markers after iteration 0 (25 min 20 s on 6 threads)
     -
     - :doc:`top_route`
   * - T9
     - iris_rdu
     - bbdc2af (designed clock distribution, cell padding, P10's routed views)
     - detailed route, partial sign-off
     - 1,583 hold buffers after the tree
     - -108.2 (sign-off)
     -
     - -114.6 (sign-off)
     - 0
     - 0 router markers after iteration 7 (63.5 min on 12 threads, peak 24.7 GB); routing and lvs pass, drc not run
     - 6,754 (sign-off)
     - :doc:`top_route`
   * - T10
     - iris_rdu
     - ff48bcf (ECO stage with the clock trim, on T9's routed database)
     - ECO (clock trim, repair round, full reroute), timing sign-off
     - 2,594 hold buffers (clock report)
     - -98.1 (sign-off, timing group)
     - -349.3
     - -31.8 (sign-off, 449 endpoints)
     - 0
     - 0 router markers (44.9 min on 12 threads, peak 27.1 GB); tries a and b stopped with DRT-1231; 111 slew misses at SS; clocks pass
     -
     - :doc:`top_route`
   * - T11
     - iris_rdu
     - cb672d0 (second trim pass, repair round with the clock wires kept, flavour swap; on T10's database)
     - closure stages, hand-off, whole sign-off
     - 3,823 hold buffers (clock report); 45,110 own cells with a signal pin
     - -7.4 (sign-off, 2 endpoints)
     - -10.6
     - passes (sign-off, both modes, every corner)
     - 0
     - 0 router markers (repair round 77.1 min on 12 threads, peak 27.7 GB); drc and lvs pass; one slew miss
     -
     - :doc:`top_route`
   * - T12
     - iris_rdu
     - 5bbc50e (last ECO stage after the swap; on T11's database)
     - last ECO, hand-off, whole sign-off
     - 3,888 hold buffers (clock report); 45,176 own cells with a signal pin
     - +3.7 (sign-off)
     - 0
     - +4.5 (sign-off, both modes, every corner)
     - 0
     - ``SIGNOFF PASS`` (29 passed); 0 router markers (stage 24.9 min on 12 threads, peak 24.8 GB); flat timing misses hold by 1.83 ps at fast on one endpoint
     -
     - :doc:`top_route`
   * - P11
     - rdu_part
     - 263b19e (clean build; ECO routes only its changed nets)
     - hand-off, whole sign-off, release run at c56f0bc (``SIGNOFF PASS``, 29 passed)
     - 33,361 synthesized; 38,227 placed
     - +16.4 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - ``SIGNOFF PASS`` (28 passed); 0 router markers (route 79 min, ECO 15 min on 8 threads)
     - 6,432.6 (sign-off)
     - :doc:`clean_build`
   * - T13
     - iris_rdu
     - 58d4e37 to a6d3ac4 (clean build; SRAM clock buffers on strap pairs, M8 at 5.2 um; every ECO stage routes every net)
     - whole flow from an empty folder, hand-off, whole sign-off, project checks
     - 5,719 hold buffers (clock report); 47,052 own cells with a signal pin
     - +6.0 (sign-off)
     - 0
     - +3.7 (sign-off, both modes, every corner)
     - 0
     - make signoff's run: ``SIGNOFF FAIL`` on the record item alone (28 passed; cell area 2.005% over T12's record, renewed at 0a7c3bf); release run after it: ``SIGNOFF PASS`` (30 passed), release 1.0; 0 router markers in every route; drc and lvs pass; flat timing passes at both corners; DRT-1231 stopped the ECO stage's and repair round's first runs
     - 7,081.9 (sign-off)
     - :doc:`clean_build`
   * - T14
     - iris_rdu
     - e3f3897's flow with every net globally routed again after each step (not committed)
     - global route, stopped at the start of its detailed route
     - 2,839 hold buffers after the global-route stage (clock report)
     - -343.9 (flow's view, global route)
     - -27,207
     - -49.9 (flow's view)
     - 0
     -
     - 
     - :doc:`release_1_1`; register skew after the tree 103.0 ps slow, 86.9 ps fast
   * - T15
     - iris_rdu
     - e3f3897 (tree trimmed on its global routes, routed again only where changed), ECO stage with the median target (commit of this record)
     - ECO stage, hand-off, whole sign-off: ``SIGNOFF FAIL`` (27 passed; slack, electrical, record failed), top cell area 6,810.5 um2, 132.9 mW
     - 2,294 hold buffers after the global-route stage, 2,496 after the ECO (clock report)
     - -41.1 (functional, ECO's extraction)
     -
     - -58.0 (functional, ECO's extraction)
     - 0
     - 0 router markers in the route and in the ECO's changed-net route (869 nets), no DRT-1231
     -
     - :doc:`release_1_1`; register skew 44.8 ps slow and 49.0 ps fast after the tree, 65.1 and 40.2 ps after the route, 112.6 ps slow after the ECO
   * - P12
     - rdu_part
     - 2f28bdc to e0e53b3 (clean build of release 1.1; ECO stage also routes the nets of DRT-1231's cause)
     - hand-off, whole sign-off, release run at ab517aa (``SIGNOFF PASS``, 29 passed)
     - 33,361 synthesized
     - +16.6 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - ``SIGNOFF PASS`` (28 passed) in both makes of the build; 0 router markers (route 68.0 min, ECO 14.4 min with 87 changed nets, on 8 threads)
     - 6,432.6 (sign-off)
     - :doc:`clean_build_1_1`
   * - T16
     - iris_rdu
     - 2f28bdc to a04e608 (clean build of release 1.1: no clock edit in the ECO stage, flavour swaps on its extraction after the route)
     - second ECO stage, hand-off, ``signoff run`` stopped after 42 min with ``lvs`` and ``drc`` failed; a third ECO stage and hand-off, whose ``signoff run`` had passed 14 checks, ``lvs`` among them, when the build folder was lost with the machine (no verdict)
     - 2,349 hold buffers (clock report); 6,793.8 um2 top cell area (sign-off placement)
     - +3.0 (functional, ECO's extraction); slack passed in sign-off
     -
     - +3.3 (functional, ECO's extraction)
     - 0
     - 0 router markers in the route and in the ECO's changed-net route (458 nets); sign-off drc: 27,428 V1 enclosure, 3,242 corner-spacing and 4 spacing misses from wires that the extraction had rewritten before the save, and 3 GDS slivers (fixed at a04e608)
     - 6,793.8 (sign-off placement)
     - :doc:`clean_build_1_1`; register skew 44.8 / 49.0 ps after the tree, 60.3 / 42.5 ps final (slow / fast)
   * - P13
     - rdu_part
     - 81095e9 (link error mend: a burst whose beat 0 is taken is taken whole, a ring entry returned only once its beat 1 has landed); clone at 8167237 for the sign-off
     - hand-off, whole sign-off in make (``SIGNOFF PASS``, 28 passed, ``lock`` not applicable in the clone)
     - 33,881 (9,584)
     - +19.4 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0 router markers (route 90.6 min on 8 threads: 20,960 after iteration 0, 0 at the end); ECO with nothing to repair
     - 6,461.0 (sign-off)
     - :doc:`link_mend_build`
   * - T17
     - iris_rdu
     - 81095e9 (flow of T16, with P13's views); clone at 8167237 for the sign-off
     - ECO stage, hand-off; ``signoff run`` not ended after 64 min (20 passed, ``electrical`` failed on one slew pin, 9 not reported)
     - 35,715 synthesized; 1,599 hold buffers (clock report)
     - +5.9 (functional, ECO's extraction); slack passed in sign-off
     -
     - +3.2 (functional, ECO's extraction); flat timing at fast -5.88
     - 0
     - 0 router markers in the route (76.7 min on 12 threads) and in the ECO's changed-net route (456 nets); drc and lvs pass
     -
     - :doc:`link_mend_build`; register skew 43.3 / 35.1 ps after the tree, 46.0 / 38.4 ps final (slow / fast)
   * - T18
     - iris_rdu
     - 13385f9 (ECO stage on T17's route: a slew driver with one load split, partition inputs repaired with 12 ps more hold uncertainty)
     - ECO stage, hand-off; ``signoff run --release`` stopped after nine checks had passed, since its clock slew pin would fail ``clocks``
     - 390 ECO hold buffers, 1,937 in all (clock report)
     - +6.2 (functional, ECO's extraction)
     -
     - +3.2 (functional, ECO's extraction); flat timing on the ECO's extraction: fast +3.16
     - 0
     - 0 router markers in the ECO's changed-net route (1,132 nets)
     - 6,763.2 (standard cells from the final database, fill, decap and taps left out)
     - :doc:`link_mend_build`; one register clock pin at 63.2 ps against 60 ps at typical (also in T17's routed database)
   * - T19
     - iris_rdu
     - 494a53e (T18's stage with clock leaf drivers sized for their slew at typical)
     - ECO stage, hand-off; ``signoff run --only`` failed ``electrical`` on one pin and was stopped
     - 390 ECO hold buffers, 1,937 in all (clock report)
     - +7.5 (functional, ECO's extraction)
     -
     - +3.0 (functional, ECO's extraction)
     - 0
     - 0 router markers in the ECO's changed-net route (1,144 nets)
     -
     - :doc:`link_mend_build`; a slew buffer's input at 418.9 ps against 320 ps (the buffer 158 um from its driver)
   * - T20
     - iris_rdu
     - af99bb1 (T19's stage with a split's point moved off the partitions); sign-off at 030412f
     - ECO stage, hand-off, ``signoff run --release``: ``SIGNOFF PASS``, 30 passed, lock included
     - 390 ECO hold buffers, 1,937 in all (clock report)
     - +6.4 (functional, ECO's extraction); slack passed in sign-off
     -
     - +3.0 (functional, ECO's extraction); slack passed in sign-off; flat timing at fast +3.03
     - 0
     - 0 router markers in the ECO's changed-net route (1,144 nets); drc and lvs pass
     - 6,763.4 (sign-off)
     - :doc:`link_mend_build`; register skew 46.1 / 38.6 ps (slow / fast), clock slew at typical 54.8 ps at most

Continuous integration
----------------------

``bash .ci/run`` in a clean worktree of commit 3292a8e, with an empty build
folder and an empty HOME, passed all nine steps in about 22 minutes at the
lowest priority, beside the clean build's partition route; the top's
function checks took 1,308 s. ``.ci/run`` now also installs ``time``, which
the stage runner uses.

``bash .ci/run`` in a clean worktree of commit 1af183c, with an empty build
folder and an empty HOME, passed all nine steps in about 37 minutes at low
priority, beside the top's stage checks; the top's function checks took
1,225 s.


``bash .ci/run`` in a clean worktree of commit 6c8917b, with an empty build
folder and an empty HOME, passed all nine steps in about 22 minutes at low
priority on an idle machine; the top's function checks took 1,163 s.


``bash .ci/run`` in a clean checkout of commit f7c471c, with an empty build
folder and an empty HOME, passed all nine steps in about 22 minutes while the
partition's detailed route (run P10) ran beside it at normal priority and CI
at the lowest. The SRAM views (``make kit-libs``) are now the first step. The
function checks took 407 s for ``rdu_part`` and 1,230 s for ``iris_rdu``, and
the partition flow through placement 410 s.

The record before it: ``bash .ci/run`` on a clean clone of commit 510444f, with an empty build
folder and an empty HOME, passed all eight steps in about 24 minutes while the
partition's detailed route ran beside it: the function checks, mutants and
coverage of ``rdu_part`` (590 s) and of ``iris_rdu`` (1,434 s), the partition
flow through placement with the floorplan check (528 s), the partition views
(81 s), the early sign-off of the placed partition (103 s), the top's
synthesis (111 s) and the early sign-off of its netlist (112 s), and the
four-state simulation with its failing case (154 s).

The previous record, on commit 061b862 with seven steps, took about 21
minutes.
