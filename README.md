# Iris-RDU

Iris-RDU is the read-deduplication and reorder unit of an HBM3 controller, in ASAP7 at 900 MHz. It takes 64-byte AXI4 reads from four clients, merges reads of a line that is already queued or in flight, sends the rest to the four pseudo-channel controllers in row order, and returns the data to each client in request order. One hardened partition, `rdu_part`, serves one pseudo-channel and is placed four times under the top level `iris_rdu`, which holds the client ports, the request switch, the return crossbar, the reorder buffers (16 two-port SRAMs) and the register port.

![iris_rdu after its detailed route](runs/iris_rdu_final.png)

The partition `rdu_part` is signed off: the whole `signoff run signoff/rdu_part.toml` on run P10 ends in `SIGNOFF PASS` (27 checks passed, 7 not applicable). The top `iris_rdu`, and so the design, is **not signed off**. Its last whole sign-off run (T7, `SIGNOFF FAIL`) found its reorder SRAMs hung on gated clock nets. The top's flow is fixed and was rebuilt up to the global route (run T8), but it has not been routed or signed off again, and the picture above is still T7's layout.

## Targets and results

Each figure names the run that made it. Runs P1 to P10 and T1 to T8 are recorded in [runs/runs.rst](runs/runs.rst), each with its commit. Partition figures come from run P10 (scripts of commit 4cb2955) and its whole `signoff run`. Top figures come from run T7 (scripts of commit e739709) and its whole `signoff run`, which read the partition views of run P8, or from T8's global route where the row says so.

| target | specification | measured | run |
|---|---|---|---|
| sustained read bandwidth (workload) | at least 3.8 beats per cycle | 3.8 | P10 sign-off, bench |
| uncontended miss latency | at most 12 cycles | 9 | P10 sign-off, bench |
| line and branch coverage | at least 90% each | pass at both levels | P10 and T7 sign-off, coverage |
| mutants caught | the bars of the limits | pass at both levels | P10 and T7 sign-off, mutants |
| partition cells (planned 22,000, limit 44,000) | | 33,361 synthesized, 38,227 with a signal pin after repair | P10 (sign-off, check-slvt) |
| top own cells (planned 15,000, limit 30,000) | | 35,735 synthesized, 49,322 placed | T7 (check-slvt) |
| partition utilization, outline | 56%, 4:3 | 55.9% of a 142.56 x 106.92 um core, die 144.72 x 109.08 um | P10 |
| channels between partitions | at most 10 um | 9.936 um | T7 (check-channels) |
| partition setup and hold | slack not negative | setup +16.4 ps, hold +2.0 ps, every mode and corner | P10 sign-off |
| top setup and hold, functional mode | slack not negative | setup -76.5 ps (60 endpoints), hold -24.2 ps; at T8's global route -20.6 ps and -39.3 ps | T7 sign-off, T8 |
| top timing, shift mode | slack not negative | setup -4.08 ns from `rst_n` (3,261 endpoints); the shift constraints now hold both resets released, not yet run | T7 sign-off |
| partition routing, DRC, LVS | clean | clean: no router marker, drc on the 36 windows drawn, no short | P10 sign-off |
| top routing, DRC, LVS | clean | 3,015 router markers, 380 deck errors in the 248 windows read, 117 shorts | T7 sign-off |
| equivalence with the RTL | equal | partition equal; top differs on 24 SRAM clock pins | P10, T7 sign-off |
| gate-level simulation | every test passes | partition 24 of 24; top 12 of 24 | P10, T7 sign-off |
| slew and capacitance | within the kit's limits | partition within; top 478 pins over (worst 1.66 ns) | P10, T7 sign-off |
| SLVT share | at most 28% of cells | partition 16.61%; top own 4.32% and assembled block 12.35% (with P8) | P10, T7 (check-slvt) |
| scan shift through every chain | no mismatch | pass on the final netlists: partition 8 chains of 1,197 or 1,198 (P10); top 8 chains of 6,032 to 6,036 and the `reg_clk` chain of 79 (T7) | P10, T7 (scan-shift) |
| four-state reset simulation | no control output unknown after reset | pass, 17 partition and 50 top outputs | CI at f7c471c |
| flat timing of the assembled block | slack not negative | setup -76.6 ps (slow), hold -29.1 ps (slow) and -38.4 ps (fast) on top paths | T7 with P8 (flat-timing) |
| static IR drop at 1.25 x virus power | at most 3% per rail | partition: sign-off's ir passed; top: not run, because the workload failed on T7's netlist | P10, T7 sign-off |
| SRAM power of the power run | 7 mW per partition, 16 mW top | partition 7.0 mW (0.018 mW more from switching of the SRAM output nets); top not measured, because its power run did not run | P10 (check-macro-power) |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (`make model`: no error), the RTL of both levels (frozen), the self-checking testbench with 90% coverage and the mutant bars met at both levels, constraints for the `func` and `shift` modes, the flow scripts of both levels from synthesis to hand-off views with a scan chain description, the partition's sign-off (run P10, `SIGNOFF PASS`), and the project's own checks, each seen to fail on its bad case: floorplan and scan targets, four-state simulation, scan shift, flat timing, SLVT share, channel width, SRAM power and the assembled IR map.

Open, and the next work (each sign-off miss of the top has its row in signoff/pending, from run T7):
- the top must be routed, given its hand-off views and signed off again with the fixed SRAM clocks (run T8 reached the global route). Its detailed route took 2 h 43 min for two iterations in T7, which did not fit in this pass;
- the top's equiv, rtl, gatesim, power and ir misses of T7 follow from the SRAM clock fault, and its structure misses are now listed with reasons (sign-off's structure check passes on T8's database);
- the top's clock tree leaves 120 ps of register skew after the tree (T8, slow corner), and T7's sign-off found 82 ps of port-register skew against 55.6 ps;
- the top's hold repair is balanced to views of the partition's clock-tree database, while sign-off reads the routed views (hold -24.2 ps in T7); its ECO stage should read the routed views;
- the shift constraints now hold `rst_n` and `reg_rst_n` released, and `test_mode` is buffered by repair; neither has been through the top's sign-off yet;
- the top's global-route repair stopped with GRT-0229 in the incremental router (T8), so the top now routes again in full after repair;
- the partition's ECO round on run P9 stopped with DRT-1231 on a pin whose cell had not moved; its cause was not found, and P10 avoided it with a slew margin before the route;
- review items W1 (no lock-up latch between partition chains), W4 (no capture protocol), W5, W6 and V5 are open (doc/design_review.rst);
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
