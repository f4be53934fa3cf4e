# Iris-RDU

Iris-RDU is the read-deduplication and reorder unit of an HBM3 controller, in ASAP7 at 900 MHz. It takes 64-byte AXI4 reads from four clients, merges reads of a line that is already queued or in flight, sends the rest to the four pseudo-channel controllers in row order, and returns the data to each client in request order. One hardened partition, `rdu_part`, serves one pseudo-channel and is placed four times under the top level `iris_rdu`, which holds the client ports, the request switch, the return crossbar, the reorder buffers (16 two-port SRAMs) and the register port.

![iris_rdu after its ECO stage, run T20](runs/iris_rdu_t20.png)

The design at commit 81095e9 takes a burst whole across a link error. It is built by runs P13 (partition) and T17 (top) of one `make -j2 signoff` from an empty build folder, and by run T20, the top's ECO stage of commit af99bb1 run again on T17's routed database ([Build of the link error mend: runs P13 and T17 to T20](runs/link_mend_build.rst)). Commits after 81095e9 change the testbench (with a second testbench, listed in both sign-off configurations), the documents and the top's ECO stage only; no stage before the ECO stage changed. Every figure below comes from P13 and T20 unless its row names another run. Status at the commit that carries these figures:

- **Partition `rdu_part` (P13): signed off and released.** `make signoff`'s run gave `SIGNOFF PASS rdu_part: 28 passed` ([runs/signoff_p13_rdu_part.txt](runs/signoff_p13_rdu_part.txt)), and `signoff run signoff/rdu_part.toml --release` on the build, at commit 35dd7b0, gave `SIGNOFF PASS rdu_part: 29 passed`, lock included ([runs/release_p13_rdu_part.txt](runs/release_p13_rdu_part.txt)). Setup +19.4 ps, hold +3.4 ps, 6,461.0 um2, 22.04 mW; its route ended with no marker and its ECO stage had nothing to repair.
- **Top `iris_rdu` (T20): signed off.** T20 is the top's ECO stage of commit af99bb1 run again on T17's routed database: it splits the one slew pin that T17 left, repairs hold at the partitions' inputs with 12 ps more uncertainty (the partition's views read that hold about 10 ps better than flat timing, because `write_timing_model` leaves the derates out), and sizes up two clock leaves whose register pins read over 60 ps at typical. `signoff run signoff/iris_rdu.toml --release` on T20, at commit 030412f, gave `SIGNOFF PASS iris_rdu: 30 passed`, lock included ([runs/release_t20_iris_rdu.txt](runs/release_t20_iris_rdu.txt)). Setup +6.5 ps, hold +3.0 ps, 6,763.4 um2, 132.97 mW, IR drop 7.61 mV (1.09%). The project's checks pass on T20 with P13, flat timing among them (fast hold +3.03 ps).

Release 1.0 (runs P11 and T13, commit 0a7c3bf, [Clean build: runs P11 and T13](runs/clean_build.rst)) is the previous release, built from the RTL before the mend, with the fault that the mend removes. The build of release 1.1 (runs P12 and T16, [Clean build of release 1.1](runs/clean_build_1_1.rst)) released its partition; its top never got a sign-off verdict, because the build folder was lost with the machine while its `signoff run` was running.

## Targets and results

Each figure names the run that made it. Runs P1 to P13 and T1 to T20 are recorded in [runs/runs.rst](runs/runs.rst), each with its commit. The current column comes from runs P13 and T20: the partition's whole `signoff run` in `make -j2 signoff` (`SIGNOFF PASS rdu_part: 28 passed`), the top's `signoff run --release` on T20 at commit 030412f (`SIGNOFF PASS iris_rdu: 30 passed`), the stage logs and clock reports of the same builds, and the project's checks on T20 with P13. Release 1.0's column comes from runs P11 and T13 (RTL before the link error mend); release 1.1's figures are in its record.

| target | specification | current design (P13, T20) | release 1.0 (P11, T13) |
|---|---|---|---|
| sustained read bandwidth (workload) | at least 3.8 beats per cycle | 3.8 (P13 and T20 sign-off, bench) | 3.8 |
| uncontended miss latency | at most 12 cycles | 9 (P13 and T20 sign-off, bench) | 9 |
| line and branch coverage | at least 90% each | pass at both levels (P13, T20 sign-off) | pass at both levels |
| mutants caught | the bars of the limits | pass at both levels: partition 26 of 30 and 19 of 20 (P13 sign-off); top pass (`mutants`: 2 of 2 items) (T20 sign-off) | pass at both levels |
| partition cells (planned 22,000, limit 44,000) | | 33,881 synthesized, 9,584 flops (P13) | 33,361 synthesized |
| top own cells (planned 15,000, limit 30,000) | | 35,715 synthesized (T17, the synthesis of T20) | 35,715 synthesized |
| partition utilization, outline | 56%, 4:3; die at most 15,800 um2 | 142.56 x 106.92 um core, die 144.72 x 109.08 um (15,786 um2), as before (P13 sign-off) | the same |
| top outline | die at most 120,400 um2 | 619.06 x 194.40 um (120,345 um2) (T20 sign-off, goals) | the same |
| channels between partitions | at most 10 um | 9.936 um each (T20, check-channels) | 9.936 um |
| partition setup and hold | slack not negative | setup +19.4 ps, hold +3.4 ps, every mode and corner (P13 sign-off) | setup +16.4 ps, hold +1.1 ps |
| top clock skew between its registers | at most 50 ps | after the tree 43.3 ps slow and 35.1 ps fast (T17); final 46.1 ps slow and 38.6 ps fast, no register more than 25 ps from the mean (T20 clock reports) | 79.7 ps slow, 56.1 ps fast |
| top partition clock pins against target | within 15 ps | after the tree +5.6 to +14.0 ps slow and +7.0 to +15.0 ps fast (T17); final +11.0 to +31.6 ps slow and +10.9 to +26.2 ps fast, `u_part1` to `u_part3` missing (T20 clock reports) | -4.1 to +7.5 ps slow, -0.9 to +8.6 ps fast |
| top setup and hold | slack not negative | setup +6.5 ps, hold +3.0 ps; slack passed, 39 of 39 items, both modes, every corner (T20 sign-off); the ECO stage's extraction: setup +6.4 ps, hold +3.0 ps | setup +6.0 ps, hold +3.7 ps |
| routing, DRC, LVS | clean | partition: 0 router markers, routing, drc and lvs pass (P13 sign-off); top: 0 router markers in T17's route and in T20's changed-net route (1,144 nets); routing, drc (3 of 3) and lvs (7 of 7) pass (T20 sign-off) | pass at both levels |
| equivalence with the RTL | equal | both levels equal (`equiv`, `rtl`: P13 and T20 sign-off) | both levels equal |
| gate-level simulation | every test passes | partition 24 of 24 (P13); top 24 of 24 (T20 sign-off) | 24 of 24 at both levels |
| slew and capacitance | within the kit's limits | partition within, clock slew 46.2 ps at most against 60 ps (P13); top within: electrical 13 of 13 items (T20 sign-off); register clock slew at typical 54.8 ps at most against 60 ps (T20 clock report) | both levels within |
| SLVT share | at most 28% of cells | partition 16.11%, top own 4.88%, assembled block 13.68% (check-slvt, T20) | partition 16.61%, top own 5.11%, assembled 13.90% |
| scan shift through every chain | no mismatch | pass on the final netlists: partition 8 chains, top 9 (8 and the `reg_clk` chain) (scan-shift, T20) | pass |
| four-state reset simulation | no control output unknown after reset | pass at both levels, and fails with `rst_n` never asserted (four-state) | pass |
| flat timing of the assembled block | slack not negative | slow: setup +6.51 ps, hold +17.94 ps; fast: setup +168.43 ps, hold +3.03 ps (flat-timing on sign-off's extraction, T20 with P13) | slow: setup +5.99 ps, hold +18.35 ps; fast: setup +157.57 ps, hold +2.76 ps |
| static IR drop at virus power, by level | top 1.8%, partition 0.6% per rail | partition VDD 0.80 mV (0.11%), VSS 0.86 mV (0.12%) (P13 sign-off); top 7.61 mV (1.09%) (T20 sign-off) | top 1.05% and 1.08%; partition 0.11% and 0.12% |
| static IR drop at 1.25 x virus power, assembled | at most 3% per rail | VDD 1.247%, VSS 1.300% (`scripts/ir_map.py`, T20 with P13) | 1.23% and 1.30% (T13 with P11, commit b05e019) |
| power at virus activity | | partition 22.04 mW (P13 sign-off); top 132.97 mW (T20 sign-off) | partition 21.93 mW, top 133.7 mW |
| SRAM power of the power run | 7 mW per partition, 16 mW top | 7.0 mW and 16.0 mW (check-macro-power, T20 with P13) | 7.0 mW and 16.0 mW |
| top hold buffers | at most 2,800 (half of T13's) | 1,937 (T20 clock report) | 5,719 |
| top cell area | at most 6,900 um2 | 6,763.4 um2 (T20 sign-off) | 7,081.9 um2 |
| one `make -j2 signoff` from an empty folder | within 6 hours, unattended | not met: the build of P13 and T17 was stopped once, 9 minutes in, and the top's hand-off came 4 h 32 min after the first start; the top then needed three more ECO stages (T18 to T20, 40 to 45 min each) and a sign-off of 113 min at 12 threads | about 9.1 hours laid end to end |

## What is closed and what is open

Closed: the specification and interface (doc/), the protocol models (`make model`: no error, run before the link error mend, see *Protocol models*), the RTL of both levels, the self-checking testbench with 90% coverage and the mutant bars met at both levels, constraints for the `func` and `shift` modes, the flow scripts of both levels from synthesis to hand-off views with a scan chain description, and the project's own checks, each seen to fail on its bad case: four-state simulation, scan shift, flat timing at both corners, SLVT share, channel width, SRAM power and the assembled IR map, with the floorplan and scan targets in CI. Each hand-off folder has GDS, LEF, Liberty at three corners, netlist, SPEF under each corner's name, SDC per mode, the scan chain description, the final timing report and a manifest, and the top's has the assembled IR map. signoff/pending is empty.

Done for the link error mend ([Build of the link error mend](runs/link_mend_build.rst)):
- a burst whose beat 0 is taken before a link error is taken whole, and a ring entry is returned only once its beat 1 has landed, so no beat that the partition did not take from `mc_rd_*` reaches a client (*Interface*, Controller link);
- the `linkerr` run's `linkbeat` part lowers `mc_ctrl_up` with beat 0 (beat 1 following, or cut), one cycle before beat 0 and with beat 1, and checks every beat that reaches a client; it fails on the RTL before the mend;
- a review of the changed link rule, whose findings and their coverage are in *Design review*, Review of the link error rule;
- both levels built again from an empty folder (P13 and T17); the partition signed off and released (P13);
- the top's ECO stage mended for T17's misses and run again on T17's routed database (T18 to T20): a slew driver with one load is split like its load, a split's point that falls on a partition moves out of it, the partitions' inputs are repaired with 12 ps more hold uncertainty, and clock leaves whose register pins read over 56 ps at typical are sized up; flat timing passes on T20 (fast hold +3.03 ps), and signoff/pending is empty;
- the top signed off: `signoff run --release` on T20 gave `SIGNOFF PASS iris_rdu: 30 passed`, and the SRAM-power and IR-map checks pass on it.

Open, and the next work:
- P13 and T20 are each signed off with `--release`, but no release record of their own beyond runs/link_mend_build.rst was written, and CI was not run locally on these commits;
- the 6-hour goal for one unattended `make -j2 signoff` is not met as stated: the build of P13 and T17 was stopped once, 9 minutes in, to take in the fan-out mend; the top's hand-off came 4 h 32 min after the first start, the top then needed three more ECO stages (T18 to T20, 40 to 45 minutes each), and its sign-off ran 113 minutes at 12 threads;
- register skew after the detailed route: met in T20 (46.1 ps slow, 38.6 ps fast), but the partitions' clock pins end 21.3 to 31.6 ps late at slow against 15 ps (`u_part1` to `u_part3`), because T17's route moved the top's registers 13.4 ps earlier and left the partition feeds;
- the partition's Liberty views (and the top's) carry no derate: `write_timing_model` leaves `set_timing_derate` out, so the top reads hold at a partition input about 10 ps better than flat timing (4.4 to 11.8 ps over the 1,116 controller inputs of T17). The top's ECO stage repairs those inputs with a fixed 12 ps more hold uncertainty, taken from T17's measurement, and flat timing checks the result; the views themselves were not mended, and a chip-level check through the top's views has the same kind of gap at the block's inputs (*Integration notes*, Estimates);
- the partition's route (90.6 minutes in P13, 68.0 in P12) is set by pin access and the grid's via stacks in the dense logic; taking the clock tree's double-spacing rule off for the route cut a clip's route time by 44%, and it has not been tried on the whole partition;
- the top's scan order could stitch each scan input to a flop on the same clock leaf, which would take about 300 hold buffers out; not done;
- the power virus does not reach the burst-list SRAM of each partition, which the requirements' virus should access every cycle; its power is counted at the specified 2 mW all the same ([Power and static IR drop](runs/power_ir.rst));
- the `linkbeat` part does not produce a fall two or more cycles before beat 0, a fall at a beat 0 that follows another burst's beat 1, a fall under R back-pressure, or a controller reset between the beats (the model's drop stands in for it), and the protocol models were not run again with the rule that a burst is taken whole;
- the rates of the skid registers at the ports are checked by a second testbench, `iris_rdu_rate_tb` (*Verification*, Rates), because `tb/iris_rdu_tb.sv` must equal the locked copy and already has twelve runs. It catches a skid register whose ready drops for a cycle after each transfer, which passes every run of `iris_rdu_tb`. Sign-off runs it only in its mutants and coverage checks, so CI's function steps catch that fault, but the bench check, gate-level simulation and a `--release` run do not run it; it has not been run on any netlist;
- the assertion of `rdu_free_list` that a take never exceeds the queue is checked from the first `clk` edge, before the reset has reached the partition's reset register, so from some random starts it fails there (`latency` with `+verilator+rand+reset+2 +verilator+seed+7`, in `u_part2.u_burst_free` at the first edge); sign-off's random-start run uses seed 1 and passes, and the assertion was not changed;
- the top's mutant that inverts the idle-and-request term of the register port's `control_write` survives, and *Verification* names it but does not explain it;
- review items K1 (partly), K4, K7 and K10 of the 1.1 clock plan, R2, R7 to R12 of the clock review, C1, C3, C4 and C8 of the trim review, R2-2, R2-3, R2-4 and R2-8, E-1, E-2 and E-6, G2 to G4 and G6 of the grid review, W1 (no lock-up latch between partition chains), W4 (a capture protocol is written in the integration notes, not tried) and V5 are open; W5 and W6 are accepted with their reasons, and L2 of the link error review is outside the controller's beats rule (doc/design_review.rst);
- `duplicates` lists the top's clock stage and the partition's as sharing their repair sequence (flow/iris_rdu/cts.tcl and flow/common/cts.tcl), and the top's global-route stage as repeating the set-up lines of the partition's global-route and ECO stages (flow/iris_rdu/grt.tcl, flow/common/global_route.tcl and flow/common/eco.tcl);
- the system rules of the interface (write ordering, controller reset only with `rst_n`) cannot be checked by the testbench, which has no write path and no second reset source.

## RTL freeze

The RTL was frozen at commit 30a527f. Measured at synthesis then: `rdu_part` had 33,364 cells (5,165.3 um2, plus 698.2 um2 for scan) and three SRAMs (2,609.5 um2), which at 56% give a core of 142.56 x 106.92 um and a die of 144.72 x 109.08 um; the top's own logic has 35,735 cells (5,273.7 um2) and sixteen SRAMs (3,745.3 um2), on a die that is now 619.06 x 194.40 um (the top band grew from 50 to 80 um after the freeze, run T6). The one RTL change since is the link error mend (commits b3643aa and 81095e9), from a failing test. An RTL change needs a reason from a report, a review or a failing test ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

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
