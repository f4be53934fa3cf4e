# Iris-RDU

Iris-RDU is the read-deduplication and reorder unit of an HBM3 controller, in ASAP7 at 900 MHz. It takes 64-byte AXI4 reads from four clients, merges reads of a line that is already queued or in flight, sends the rest to the four pseudo-channel controllers in row order, and returns the data to each client in request order. One hardened partition, `rdu_part`, serves one pseudo-channel and is placed four times under the top level `iris_rdu`, which holds the client ports, the request switch, the return crossbar, the reorder buffers (16 two-port SRAMs) and the register port.

![iris_rdu after its detailed route](runs/iris_rdu_final.png)

The design is **not signed off**. The RTL is frozen (see below). In the first full pass both levels were routed, filled, streamed to GDS and given hand-off views, and `signoff run` completed whole on each: `SIGNOFF FAIL` on both. The detailed route of this pass stops after its second iteration, so both layouts still hold the router's markers (4,236 in the partition, 3,015 in the top), and with them shorts and deck errors. The top also has a clock-tree fault: 12 of its 16 reorder SRAMs were hung on gated clock nets, which changes the function. The flow script is fixed, but the top's layout has not been rebuilt with the fix yet.

## Targets and results

Each figure names the run that made it. Runs P1 to P8 and T1 to T7 are recorded in [runs/runs.rst](runs/runs.rst), each with its commit. The layout figures of this pass come from P8 and T7, both built with the scripts of commit e739709, and from the whole `signoff run` of each level on those databases. The top's flow read partition views from the partition's clock-tree database, while its sign-off read P8's hand-off views. Bench figures come from the same sign-off runs.

| target | specification | measured | run |
|---|---|---|---|
| sustained read bandwidth (workload) | at least 3.8 beats per cycle | 3.8 | P8 sign-off, bench |
| uncontended miss latency | at most 12 cycles | 9 | P8 sign-off, bench |
| line and branch coverage | at least 90% each | pass at both levels | P8 and T7 sign-off, coverage |
| mutants caught | the bars of the limits | pass at both levels | P8 and T7 sign-off, mutants |
| partition cells (planned 22,000, limit 44,000) | | 33,361 synthesized, 42,309 placed after hold repair | P8 |
| top own cells (planned 15,000, limit 30,000) | | 35,735 synthesized, 49,322 placed | T7 (check-slvt) |
| partition utilization, outline | 56%, 4:3 | 55.9% of a 142.56 x 106.92 um core, die 144.72 x 109.08 um | P5 |
| channels between partitions | at most 10 um | 9.936 um | T7 (check-channels) |
| partition setup and hold | slack not negative | setup +26.0 ps, hold +1.9 ps, every mode and corner | P8 sign-off |
| top setup and hold, functional mode | slack not negative | setup -76.5 ps (60 endpoints), hold -11.7 ps slow, -24.2 ps fast | T7 sign-off |
| top timing, shift mode | slack not negative | setup -4.08 ns from `rst_n` (3,261 endpoints) | T7 sign-off |
| partition routing, DRC, LVS | clean | 4,236 router markers, 138 deck errors, 178 shorts | P8 sign-off |
| top routing, DRC, LVS | clean | 3,015 router markers, 380 deck errors in the 248 windows read, 117 shorts | T7 sign-off |
| equivalence with the RTL | equal | partition equal; top differs on 24 SRAM clock pins | P8, T7 sign-off |
| gate-level simulation | every test passes | partition 24 of 24; top 12 of 24 | P8, T7 sign-off |
| slew and capacitance | within the kit's limits | partition 40 pins over (worst 0.333 ns); top 478 pins over (worst 1.66 ns) | P8, T7 sign-off |
| SLVT share | at most 28% of cells | partition 14.69%, top own 4.32%, assembled block 12.35% | P8, T7 (check-slvt) |
| scan shift through every chain | no mismatch | pass on the routed netlists: partition 8 chains of 1,197 or 1,198; top 8 chains of 6,032 to 6,036 and the `reg_clk` chain of 79 | P8, T7 (scan-shift) |
| four-state reset simulation | no control output unknown after reset | pass, 17 partition and 50 top outputs | four-state at da15dad |
| flat timing of the assembled block | slack not negative | setup -76.6 ps (slow), hold -29.1 ps (slow) and -38.4 ps (fast) on top paths; inside each partition hold +18.7 ps (slow) and +1.9 ps (fast), as alone | T7 (flat-timing) |
| static IR drop at 1.25 x virus power | at most 3% per rail | partition: sign-off's ir passed; top: not run, because the workload fails on the top's netlist | P8, T7 sign-off |
| SRAM power of the power run | 7 mW per partition, 16 mW top | partition 14.69 mW, since the kit's Liberty adds 2.56 mW to each SRAM; top not measured, because its power run did not run | P8, T7 (check-macro-power) |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (`make model`: no error), the RTL of both levels (frozen), the self-checking testbench with 90% coverage and the mutant bars met at both levels, constraints for the `func` and `shift` modes, the flow scripts of both levels from synthesis to hand-off views, and the project's own checks, each seen to fail on its bad case: floorplan and scan targets, four-state simulation, scan shift, flat timing, SLVT share, channel width, SRAM power and the assembled IR map. Sign-off passed at the partition in every check but routing, drc, lvs and electrical.

Open, and the next work (each sign-off miss has its row in signoff/pending):
- the top's reorder SRAMs must be hung on the ungated tree again, which takes the top's clock tree, route and hand-off once more (the fixed procedure in flow/common/clock.tcl has not run yet); the top's equiv, rtl, gatesim, power and ir misses follow from this fault;
- both detailed routes must run to the end (P7 reached 9 markers by iteration 5 in 3.5 hours), and the ECO repair round must run, for the slew misses;
- the partition's placement buffers no ports (14 ports fail the port-buffer rule);
- the sign-off configurations name no Liberty view for the SRAMs, so the power run adds the kit's internal and leakage power to their specified figure (check-macro-power);
- the top's clock tree leaves 82 ps of skew among its port registers and 125 ps of clock slew on 58 pins;
- the top's hold misses sit on partition return-data inputs, because the top's tree was balanced to views of the partition's clock-tree database, not the routed one;
- in the shift mode, `rst_n` reaches thousands of registers within the scan port budget, and misses by up to 4 ns;
- the top's structure check names 4 constant outputs (`axiN_rresp[0]`, which is 0 for both OKAY and SLVERR) and 156 unread inputs (among them `axiN_araddr[63:32]`, which the specification leaves undecoded); both need entries with their reasons;
- the partition's 4,798 scan-input hold buffers (clock-gate-grouped stitching, as at the top), the spread of the partitions' clock pins at the top, and review items U2, U4, V1 and V5;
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
