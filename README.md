# Iris-RDU

Iris-RDU is the read-deduplication and reorder unit of an HBM3 controller, in ASAP7 at 900 MHz. It takes 64-byte AXI4 reads from four clients, merges reads of a line that is already queued or in flight, sends the rest to the four pseudo-channel controllers in row order, and returns the data to each client in request order. One hardened partition, `rdu_part`, serves one pseudo-channel and is placed four times under the top level `iris_rdu`, which holds the client ports, the request switch, the return crossbar, the reorder buffers (16 two-port SRAMs) and the register port.

![iris_rdu after global placement](runs/iris_rdu_placed.png)

The design is **not signed off**. The RTL is frozen (see below). The first full pass took the partition through clock tree and global route into a detailed route that had not finished (6 markers left), and the top through its clock tree to a global route that overflowed. No whole `signoff run` has completed on either level, and there is no GDS yet.

## Targets and results

Each figure names the run that made it; runs P1 to P6 and T1 to T4, each with its commit, are recorded in [runs/runs.rst](runs/runs.rst). The flow figures of this pass come from P6 (scripts of commit 06f7fa6) and T4 (commit 510444f). Bench figures come from `signoff run --only lock,design,bench,mutants,coverage` at commit 2efc907. Figures of the top rest on partition views from the partition's clock-tree database, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained read bandwidth (workload) | at least 3.8 beats per cycle | 3.8 | bench, test=workload |
| uncontended miss latency | at most 12 cycles | 9 | bench, test=latency |
| line and branch coverage | at least 90% each | top 100% and 98.9%, partition 100% and 99.6% | bench at 2efc907 |
| mutants caught (bars 26 of 30 and 14 of 20) | | top 28 and 15, partition 26 and 18 | bench at 2efc907 |
| partition cells (planned 22,000, limit 44,000) | nearest 22,000 with `ROW_SLOTS` 3 to 4 | 33,364 synthesized, 42,309 after hold repair | P5, P6 |
| top own cells (planned 15,000, limit 30,000) | | 35,735 synthesized | T3 |
| partition utilization, outline | 56%, 4:3 | 55.9% of a 142.56 x 106.92 um core, die 144.72 x 109.08 um | P5 |
| channels between partitions | at most 10 um | 9.94 um | T4 (check-channels) |
| partition setup and hold, after global route | slack not negative | setup +10.1 ps (slow), hold +8.0 ps (fast), estimated wires | P6 |
| partition routing | no overflow, no DRC marker | overflow 0; 6 router markers after iteration 6, route unfinished | P6 |
| top setup and hold, after the clock tree | slack not negative | setup -136.6 ps, hold +3.3 ps, estimated wires | T4 |
| top routing | no overflow | overflow; global route stopped | T4 |
| top clock skew between its registers | | 197.8 ps slow, 116.5 ps fast | T4 |
| SLVT share | at most 28% of cells | partition 14.5%, assembled block 12.0% (clock-tree databases) | P6, T4 (check-slvt) |
| scan shift through every chain | no mismatch | pass on the placed netlists (8 chains of 1,197 or 1,198; 9 at the top) | scan-shift at 5a38a03 |
| four-state reset simulation | no control output unknown after reset | pass, 17 partition and 50 top outputs | four-state at da15dad |
| flat timing of the assembled block | slack not negative | setup -175 ps, hold -54 ps on clock-tree databases | flat-timing, T4 |
| static IR drop at 1.25 x virus power | at most 3% per rail | not run (needs routed databases) | |
| SRAM power of the power run | 7 mW per partition, 16 mW top | not run (needs routed databases) | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (`make model`: no error), the RTL of both levels (frozen), the self-checking testbench with 90% coverage and the mutant bars met at both levels, constraints for the `func` and `shift` modes, the flow scripts of both levels from synthesis to hand-off views (clock tree, global route, detailed route, ECO, outputs, GDS, timing views one corner a session), and the project's own checks, each seen to fail on its bad case: floorplan and scan targets, four-state simulation, scan shift, flat timing, SLVT share, channel width, SRAM power and the assembled IR map.

Open, and the next work:
- the partition's detailed route converges slowly (20,480 markers after iteration 0, 6 after iteration 6, at 10 to 50 minutes an iteration); its ECO, GDS, hand-off views and whole sign-off follow it;
- the top's clock tree has 198 ps of skew between gated and free branches, which costs 12,237 hold buffers, and its global route overflows in the band (runs/top_route.rst);
- the top's scan chains end in the partition farthest from `scan_out`, which misses the functional-mode output budget by 137 ps;
- IR drop, power, DRC, LVS and the whole `signoff run` of both levels have not run, so signoff/pending lists no sign-off item yet;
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
| `make signoff` | both levels to hand-off, then `signoff run` on each and the project's checks (scripts/signoff.sh); it takes hours |
| `make four-state scan-shift flat-timing check-slvt check-channels check-macro-power ir-map` | the project's own checks; each has a `-bad` target that must fail on its bad case |
| `make model` | the Murphi models (about 8 minutes, outside CI) |

`build/` holds everything that is built. Make it a link to a folder outside the checkout if you like; nothing under it is committed. A stage reruns when the content of an input or its command line changes, so give every run of a level the same `NUM_CORES` (and `TOP_CORES` for the top).
