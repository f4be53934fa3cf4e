# Iris-RDU

Iris-RDU is the read-deduplication and reorder unit of an HBM3 controller, in ASAP7 at 900 MHz. It takes 64-byte AXI4 reads from four clients, merges reads of a line that is already queued or in flight, sends the rest to the four pseudo-channel controllers in row order, and returns the data to each client in request order. One hardened partition, `rdu_part`, serves one pseudo-channel and is placed four times under the top level `iris_rdu`, which holds the client ports, the request switch, the return crossbar, the reorder buffers (16 two-port SRAMs) and the register port.

![iris_rdu after its last ECO, run T13 (the clean build)](runs/iris_rdu_final.png)

Release 1.0 of the block is runs P11 (partition) and T13 (top) of one clean `make -j2 signoff` from an empty build folder ([Clean build: runs P11 and T13](runs/clean_build.rst)), judged at commit 0a7c3bf; its flow is that commit's, so `git checkout 0a7c3bf` followed by `make signoff` rebuilds it. Release 1.1, which closes the top in one route and one ECO, is being built: the clean build of runs P12 and T16 started from an empty folder at commit 2f28bdc and goes on from its stage stamps at commit 72acf34 ([Clean build of release 1.1: runs P12 and T16](runs/clean_build_1_1.rst), [Release 1.1](runs/release_1_1.rst)). Status at the commit that carries these figures:

- **Partition `rdu_part`: signed off and released (1.1, run P12).** `make signoff`'s run gave `SIGNOFF PASS rdu_part: 28 passed` in each of the build's makes that reached it, and `signoff run signoff/rdu_part.toml --release` on the build, at commit ab517aa, gave `SIGNOFF PASS rdu_part: 29 passed`, lock included ([runs/release_1_1_rdu_part.txt](runs/release_1_1_rdu_part.txt)). Its figures equal P11's (release 1.0, [runs/release_rdu_part.txt](runs/release_rdu_part.txt)); the commits after ab517aa change no input of its stages apart from the GDS merge script, which folds nothing in its DEF.
- **Top `iris_rdu`: release 1.0 stands (T13); release 1.1 (T16) is not signed off.** T16's tree and global route came out as T15's, its route left no marker, and its ECO stage ended at setup +3.0 ps, hold +3.3 ps and no slew miss on its own extraction, with 2,349 hold buffers and 6,793.8 um2 of cell area. Its sign-off in make passed 17 checks, slack (39 items), electrical and the function checks among them, and failed `lvs` and `drc`: three GDS slivers where KLayout drew a router's short wire end 6 nm shorter than the database, and 31,000 DRC misses from wires that the ECO stage's own extraction had rewritten before it saved the database. Both causes are fixed at a04e608 (a GDS merged with the fix passed `signoff run --only lvs`), and the ECO stage and all after it were running again, in the checkout of 72acf34, when these figures were written: its ECO stage ended as before (+3.0 ps, +3.3 ps, no slew miss) with the router's own wires in its DEF, and its GDS was merged. Its `signoff run`, 18 minutes in, had passed 14 checks, `lvs` among them (7 of 7), and had not yet ended; the top's `--release` run ran beside it. T15's sign-off (`SIGNOFF FAIL`, setup -41.1 ps, hold -58.0 ps with the old ECO's clock edits) is the last whole sign-off of a 1.1 top.

## Targets and results

Each figure names the run that made it. Runs P1 to P12 and T1 to T16 are recorded in [runs/runs.rst](runs/runs.rst), each with its commit. Release 1.0's figures come from its clean build: run P11 (the partition, flow of commit 263b19e, built from an empty folder) and run T13 (the top, last flow commit a6d3ac4), with `make signoff`'s whole `signoff run` of each level and the project's checks in the same make, read from its logs; T13's sign-off figures are those of a run that failed only its record item. Release 1.1's figures come from runs P12 and T16 of the clean build of 1.1 (commits 2f28bdc to a04e608): P12's from its whole `signoff run`, T16's from its ECO stage's log, its clock reports and its `signoff run` that was stopped after 42 minutes (T16's ECO stage of commit e0e53b3); the checks that run did not reach say "not yet run".

| target | specification | release 1.1 (P12, T16) | release 1.0 measured | 1.0 run |
|---|---|---|---|---|
| sustained read bandwidth (workload) | at least 3.8 beats per cycle | 3.8 (P12 sign-off; T16's bench passed) | 3.8 | P11 and T13 sign-off, bench |
| uncontended miss latency | at most 12 cycles | 9 (P12 sign-off; T16's bench passed) | 9 | P11 and T13 sign-off, bench |
| line and branch coverage | at least 90% each | pass (P12 sign-off, T16's stopped run) | pass at both levels | P11 and T13 sign-off, coverage |
| mutants caught | the bars of the limits | pass (P12 sign-off, T16's stopped run) | pass at both levels | P11 and T13 sign-off, mutants |
| partition cells (planned 22,000, limit 44,000) | | 33,361 synthesized (P12) | 33,361 synthesized, 38,227 with a signal pin after repair | P11 (sign-off, check-slvt) |
| top own cells (planned 15,000, limit 30,000) | | 35,715 synthesized (T16) | 35,715 synthesized, 47,052 with a signal pin after the closure stages | T13 sign-off, check-slvt |
| partition utilization, outline | 56%, 4:3; die at most 15,800 um2 | as 1.0 (P12) | 55.9% of a 142.56 x 106.92 um core, die 144.72 x 109.08 um (15,786 um2) | P11 |
| top outline | die at most 120,400 um2 | as 1.0 (T16) | 619.06 x 194.40 um (120,345 um2) | T13 sign-off, goals |
| channels between partitions | at most 10 um | same floorplan; the check was not run on T16 | 9.936 um | T13 (check-channels) |
| partition setup and hold | slack not negative | setup +16.6 ps, hold +1.1 ps (P12 sign-off) | setup +16.4 ps, hold +1.1 ps, every mode and corner | P11 sign-off |
| top clock skew between its registers | at most 50 ps | after the tree 44.8 ps slow, 49.0 ps fast; final 60.3 ps slow (miss), 42.5 ps fast (T16 clock reports) | 79.7 ps slow and 56.1 ps fast; 75 of 9,955 registers lie more than 25 ps from the mean at slow (sign-off's port-register skew passes, 29.8 ps against 55.6 ps) | T13 (clock report, sign-off clocks) |
| top partition clock pins against target | within 15 ps | after the tree -7.1 to +13.8 ps slow; final +0.5 to +25.0 ps slow and +4.4 to +16.3 ps fast, `u_part3` missing (T16 clock reports) | -4.1 to +7.5 ps slow, -0.9 to +8.6 ps fast | T13 (clock report) |
| top setup and hold | slack not negative | +3.0 ps and +3.3 ps on the ECO stage's extraction; sign-off's slack check passed in the stopped run (T16) | setup +6.0 ps (slow), hold +3.7 ps (fast), both modes, every corner | T13 sign-off |
| top routing, DRC, LVS | clean | 0 router markers; drc and lvs failed (T16's stopped run; causes fixed at a04e608, not yet run) | 0 router markers; routing, drc and lvs pass | T13 sign-off |
| equivalence with the RTL | equal | both levels equal (P12, T16's stopped run) | both levels equal (`equiv`, `rtl`) | P11, T13 sign-off |
| gate-level simulation | every test passes | 24 of 24 at both levels (P12, T16's stopped run) | partition 24 of 24; top 24 of 24 | P11, T13 sign-off |
| slew and capacitance | within the kit's limits | within at both levels (P12 sign-off, T16's stopped run) | both levels within; clock slew 57.8 ps at most (typical, against 60 ps) | P11, T13 sign-off |
| SLVT share | at most 28% of cells | partition 16.61% (P11's database, unchanged); top own 4.99% (T16 ECO stage); assembled not yet run | partition 16.61%; top own 5.11% and assembled block 13.90% | P11, T13 (check-slvt) |
| scan shift through every chain | no mismatch | not yet run on T16 | pass on the final netlists: partition 8 chains, top 8 chains and the `reg_clk` chain | P11, T13 (scan-shift) |
| four-state reset simulation | no control output unknown after reset | not yet run on T16 | pass | T13 make signoff (four-state) |
| flat timing of the assembled block | slack not negative | not yet run on T16 | slow: setup +5.99 ps, hold +18.35 ps; fast: setup +157.57 ps, hold +2.76 ps | T13 with P11 (flat-timing) |
| static IR drop at virus power, by level | top 1.8%, partition 0.6% per rail | partition as 1.0 (P12 sign-off); top not yet run | top VDD 7.34 mV (1.05%) at the `u_part0` pins, VSS 7.59 mV (1.08%) at the `u_part1` pins; partition VDD 0.80 mV (0.11%), VSS 0.84 mV (0.12%) | T13, P11 sign-off (ir) |
| static IR drop at 1.25 x virus power, assembled | at most 3% per rail | not yet run on T16 | VDD 8.60 mV (1.23%) and VSS 9.08 mV (1.30%), both at top cells in the band's middle, with each partition's current fed at its own supply vias; 10.18 mV (1.45%) and 10.55 mV (1.51%) with each partition's pins joined into one node, release 1.0's method | T13 with P11 (`scripts/ir_map.py` at commit b05e019) |
| power at virus activity | | top 133.7 mW with the four partitions at 21.93 mW each; partition 21.93 mW | partition 21.93 mW (P12); top not yet run | T13, P11 sign-off (power) |
| SRAM power of the power run | 7 mW per partition, 16 mW top | not yet run on T16 | partition 7.0 mW; top 16.0 mW (0.37 mW more from switching of the SRAM output nets) | P11, T13 (check-macro-power) |
| top hold buffers | at most 2,800 (half of T13's) | 2,349 (T16 clock report) | 5,719 | T13 clock report |
| top cell area | at most 6,900 um2 | 6,793.8 um2 (T16, sign-off placement) | 7,081.9 um2 | T13 sign-off |
| power at virus activity, top | not above T13's 133.7 mW | not yet run on T16 | 133.7 mW | T13 sign-off |
| one `make -j2 signoff` from an empty folder | within 6 hours, unattended | not met: T16's build was stopped twice; to the top's hand-off views in 4 h 04 min of wall time with one restart; about 4 h 50 min laid end to end | about 9.1 hours laid end to end | P11, T13 |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (`make model`: no error), the RTL of both levels (frozen), the self-checking testbench with 90% coverage and the mutant bars met at both levels (the testbench now equals the locked copy that `signoff run` compares), constraints for the `func` and `shift` modes, the flow scripts of both levels from synthesis to hand-off views with a scan chain description, one clean build of both levels from an empty folder (runs P11 and T13), the sign-off and release 1.0 of both levels, and the project's own checks on that build, each seen to fail on its bad case: four-state simulation, scan shift, flat timing at both corners, SLVT share, channel width, SRAM power and the assembled IR map, with the floorplan and scan targets in CI. Each hand-off folder has GDS, LEF, Liberty at three corners, netlist, SPEF under each corner's name, SDC per mode, the scan chain description, the final timing report and a manifest, and the top's has the assembled IR map. signoff/pending is empty.

Done for release 1.1, with its records in [Release 1.1](runs/release_1_1.rst):
- the top's 5,719 hold buffers of T13 are accounted for by stage and class (about 3,100 were repairs against trees that later moved, 1,601 stood in front of SRAMs whose clock was only 27 ps early at the fast corner), and the flow now repairs hold once, after the tree is trimmed, with the SRAM clocks 80 ps early at slow and the partition arcs scaled by a derived 0.945;
- the top's clock estimate was measured against the extraction: the placement estimate is 132 ps early at slow on the mean, the global-route estimate 6 ps (9.9 ps spread), so the tree is now balanced on its global routes, and only the nets that each step changes are routed again (run T15: 44.8 ps skew at slow, 49.0 ps at fast after the tree);
- DRT-1231: a kept wire split by the previous route on a router worker's edge inside one of its own pins; `eco_route` now routes those nets again, and `scripts/route_clip.tcl` shows the stop on a clip in 8 minutes and its absence with the fix. T15's ECO routed 869 changed nets with no marker;
- the assembled IR map now feeds each partition's current at its own supply vias (review item G1): 1.23% (VDD) and 1.30% (VSS) on T13, within 3%;
- the minimum input and output delays stay 0 with their reasoning in the specification's timing budget, and are stated as a requirement on the senders in the integration notes;
- the top's closure stages are one ECO stage on one set-up (flow/iris_rdu/closure.tcl) and one changed-net route (flow/common/eco_route.tcl); the second trim, repair round, swap and last ECO stages are gone with their full reroutes.

Done for release 1.1 since, with its records in [Clean build of release 1.1: runs P12 and T16](runs/clean_build_1_1.rst):
- the top's ECO stage makes no clock edit, and runs its setup, clock-gate, slew-driver and hold swaps once more on its own extraction after the route (a swap needs no route); on a trial of T15's routed database that took the worst setup path from -2.4 to +3.4 ps, and in T16 it ended at +3.0 ps setup, +3.3 ps hold and no slew miss;
- the clean build of 1.1 from an empty folder ran to the top's hand-off: P12 signed off and released, T16 with 2,349 hold buffers (target 2,800) and 6,793.8 um2 of top cell area (target 6,900); each stage's wall time and peak memory, and the critical path through the two levels, are recorded (`scripts/stage_table.py` tabulates build/stage_times.tsv);
- the top's ECO stage saves its database before extracting, and the GDS merge folds router end stubs shorter than half a wire's width (`flow/common/def_stub_ends.py`), the two causes of T16's failed `lvs` and `drc`.

Open, and the next work:
- the top of release 1.1 is not signed off: the clean build's third make (started at a04e608, its checkout at 72acf34 before its GDS stages) was running its ECO stage, and after it the top's hand-off, `signoff run` and the project's checks, when this README was written. Its `signoff run --release` and the README's 1.1 figures follow it. Release 1.0 stands for the top until then;
- the 6-hour goal for one unattended `make -j2 signoff` is not met: the build of 1.1 was stopped twice and went on from its stage stamps. Laid end to end its stages come to about 4 h 50 min (3 h 36 min to the top's hand-off, T15's 60 min of sign-off, T13's 10 min of checks);
- register skew after the detailed route is above the 50 ps goal at slow (60.3 ps in T16, 65.1 in T15, 79.7 in T13, three runs), and `u_part3`'s clock pin ends 25.0 ps late at slow against 15 ps: the detailed route moves the tree's mean 19 ps earlier than its global routes, more than the 15 ps that the plan allows, and spreads the leaves;
- the partition's route (68 minutes in P12) is set by pin access and the grid's via stacks in the dense logic, not by the SRAM channels; taking the clock tree's double-spacing rule off for the route cut a clip's route time by 44%, and it has not been tried on the whole partition;
- the top's scan order could stitch each scan input to a flop on the same clock leaf, which would take about 300 hold buffers out; not done;
- the power virus does not reach the burst-list SRAM of each partition, which the requirements' virus should access every cycle; its power is counted at the specified 2 mW all the same ([Power and static IR drop](runs/power_ir.rst));
- review items K1 (partly), K4, K7 and K10 of the 1.1 clock plan, R2, R7 to R12 of the clock review, C1, C3, C4 and C8 of the trim review, R2-2, R2-3, R2-4 and R2-8, E-1, E-2 and E-6, G2 to G4 and G6 of the grid review, W1 (no lock-up latch between partition chains), W4 (a capture protocol is written in the integration notes, not tried) and V5 are open; W5 and W6 are accepted with their reasons (doc/design_review.rst);
- `duplicates` lists the top's clock stage and the partition's as sharing their repair sequence (flow/iris_rdu/cts.tcl and flow/common/cts.tcl), and the top's global-route stage as repeating the set-up lines of the partition's global-route and ECO stages (flow/iris_rdu/grt.tcl, flow/common/global_route.tcl and flow/common/eco.tcl);
- the system rules of the interface (write ordering, controller reset only with `rst_n`) cannot be checked by the testbench, which has no write path and no second reset source.

## RTL freeze

The RTL is frozen at commit 30a527f. Measured at synthesis: `rdu_part` has 33,364 cells (5,165.3 um2, plus 698.2 um2 for scan) and three SRAMs (2,609.5 um2), which at 56% give a core of 142.56 x 106.92 um and a die of 144.72 x 109.08 um; the top's own logic has 35,735 cells (5,273.7 um2) and sixteen SRAMs (3,745.3 um2), on a die that is now 619.06 x 194.40 um (the top band grew from 50 to 80 um after the freeze, run T6). From here on an RTL change needs a reason from a report, a review or a failing test ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

## Tools

The project needs the machine's sign-off command `signoff` (1.6 or later), which is its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run` installs the packages first): `signoff run --only lock,design,bench,mutants,coverage` on both levels, the partition flow through global placement with the floorplan and scan check and its failing case, the partition views, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the four-state simulation with its failing case |
| `make handoff-part`, `make handoff-top` | a level from synthesis to GDS and its hand-off views under build/LEVEL/handoff, each stage saved under build/LEVEL |
| `make -j2 signoff` | both levels to hand-off, the partition's `signoff run` beside the top's stages, then the top's `signoff run` and the project's checks (scripts/signoff.sh), and the hand-off manifests and IR map; it takes hours, and each stage's wall time and peak memory go to build/stage_times.tsv, which `scripts/stage_table.py build [make log]` tabulates with the critical path |
| `make four-state scan-shift flat-timing check-slvt check-channels check-macro-power ir-map` | the project's own checks; each has a `-bad` target that must fail on its bad case |
| `make grid-plan` | the grid plan of each level from its sign-off power and final placement, under build/grid |
| `make model` | the Murphi models (about 8 minutes, outside CI) |

`build/` holds everything that is built. Make it a link to a folder outside the checkout if you like; nothing under it is committed. A stage reruns when the content of an input or its command line changes, so give every run of a level the same `NUM_CORES` (8), `TOP_CORES` (6) and `TOP_ROUTE_CORES` (12, the top's detailed route, its ECO stage and its `signoff run`).
