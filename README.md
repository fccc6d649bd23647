# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the final layout of the seventh closure pass (runs/closure_pass7.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

Revision A's sixth closure pass (RTL of d4b50bf, flow of commit 4a011ea, built from a fresh clone) ended its whole `signoff run signoff/pasodoble_sca.toml --record` in **SIGNOFF PASS** (27 items passed; the lock item was not applicable in the clone, which has no locked limits beside it), with setup +8.1 ps and hold +6.2 ps at their worst corners (runs/closure_pass6.rst), while two of the project's own checks failed on it: the SRAM clock offset of the plan and the constraints' 75 ps clock-tree slew. The seventh closure pass ran the timing ECO again on the same routing with the SRAM clock retune mended (commit 1cc20e5): on its final database both own checks pass (every SRAM within 8 ps of the plan's offset, worst 7.7 ps; worst clock-tree pin 70.2 ps), and the ECO's own report reads setup +7.98 ps at SS and hold +1.46 ps at FF. Its whole sign-off run, revision B on it, the hand-off views and the release run (`make signoff SIGNOFF_FLAGS=--release`) had not run when this was written, so the block is not released.

## Targets and measured results

The table below still gives the fifth closure pass's figures; the sixth pass's whole sign-off run (SIGNOFF PASS, setup +8.1 ps at SS, hold +6.2 ps at FF, data slew met, IR 1.52%, power 168.3 mW, 78,426 placed cells) and its own checks are in runs/closure_pass6.rst, and runs/signoff.csv now holds that run. Figures marked "closure 5" come from `signoff run signoff/pasodoble_sca.toml --record -j 6` on the layout of `python3 flow/scripts/run_flow.py --to final` with the flow of commit 9ea18ba (runs/closure_pass5.rst, runs/signoff.csv), or from the project's own checks on that layout (`make -f flow/flow.mk flow-final-checks`). Figures marked "closure 4", "closure 3", "closure 2" and "first full pass" come from commits 15ce91b, 74ece0f, bca6525 and 3960ec1 (runs/closure_pass4.rst, runs/closure_pass3.rst, runs/closure_pass2.rst, runs/first_full_pass.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS +0.8 ps, TNS 0 (closure 4: +2.6 ps; first full pass: -55.2 ps) | signoff slack, closure 5 |
| Setup at TT and FF, and in `shift` | met | met: TT +121.3 ps, FF +172.6 ps; `shift` +4,490.1 ps at SS | signoff slack, closure 5 |
| Hold at every corner | 8 ps uncertainty, met | met: FF +2.6 ps, TT +13.1 ps, SS +22.8 ps in both modes (closure 3: -6.7 ps at FF) | signoff slack, closure 5 |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 66,370 after synthesis, 79,752 placed with the 17 macros (taps and fillers left out), 5,354 of them hold buffers (first full pass 88,725 and 16,941; closure 3 had 5,499, published then as 3,318 by a count that missed names inside modules) | signoff size and record, check_spares, cells named hold<N> in 6_final.def, closure 5 |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.3% at the start | check_utilization, closure 5, and check_floorplan |
| SLVT share | at most 35% of cells | 0.4% (356 of 79,735 standard cells) | check_slvt, closure 5 |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.53% at TT from the 465 planned bump points | signoff ir, closure 5 |
| Power | | 167.5 mW on the workload run (most of it the SRAM macros, an estimate from their typical views) | signoff power, closure 5 |
| DRC | no class of error beyond a stock block's | passes (first full pass: 230 M6.W.2 and 17 V7.M7.EN.1) | signoff drc, closure 5 |
| Routing | clean | 0 router violations, no open or short | signoff routing, closure 5 |
| Slew (Liberty 320 ps) | met | **fails**: one 121-load net in bank 2, 330.7 ps at SS (31 pins), 323.1 at TT, 335.6 at FF (closure 4: passed, 286.4 ps worst) | signoff electrical, closure 5 |
| Clock-pin slew at TT | at most 60 ps | met: 49.1 ps worst (closure 4: 2 pins at 62.8 ps) | signoff clocks, closure 5 |
| Clock-tree slew (constraints) | 75 ps at every pin of the tree, every corner | **fails**: 89 of 15,363 pins at SS (worst 152.7 ps), 77 at FF | check_clock_slew, closure 5 |
| Port-register skew | within 44.4 ps of the mean | met: worst 35.7 ps at FF, 35.0 ps at SS (u_unpack/carry_upper_q[55]) (closure 3: 10 of 814 over at SS, 49.5 ps) | signoff clocks, closure 5 |
| Spare cells | about 2%, each kind within 20 um | 1,700 spares and 340 ties (2.13%), farthest logic cell 15.9 um | check_spares, closure 5 |
| SRAM clock offset (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | **fails**: 1 of 17 off at SS (-16.0 ps), 3 at FF (-10.5 to -16.7 ps) (closure 4: 1 and 3; closure 3: 5 and 6) | check_macro_skew, closure 5 |
| Scan | every chain shifts | 8 chains pass | scan_shift on 6_final.odb, closure 5 |
| Revision B | two ECOs from spare cells, at most 30 gates each | 7 and 5 spare gates (spare AO22 repeaters on both long wires) on the closure 4 database, routed clean; layer comparison below M1 and spare report pass; frozen, slack (+2.3 ps setup, +2.8 ps hold), electrical and drc pass; clocks fails only on closure 4's clock-pin slew at TT; routing, lvs, ir, bench and equivalence not run there | make revb, revb-xor, revb-spares and `signoff run ... --only` on closure 4, run record Revision B trial |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, closure 5 |
| Mutants | 85% of 30, 70% of 20 | passes; survivors 6 and 22, both judged unobservable at the ports | signoff mutants, closure 5 |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check as soon as synthesis is done, then side by side the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`), the layout checks (spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 17.6 minutes (9 of 9 steps passing) from a clean clone at commit 65df09a with an empty HOME on an otherwise idle machine, against an aim of 20 (17.7 at 4dc38a3, 19.6 at ececc82 held to 7 cores beside a detailed routing, 21.6 at 742742a beside a routing on shared cores). |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation, and revision B's build, sign-off and checks. It fails if any of them fails. `SIGNOFF_FLAGS=--release` (or `--record`) is passed to both whole sign-off runs, which take 6 jobs (`SIGNOFF_JOBS`), since a job of the routing check took up to about 9 GB. The fifth closure pass took 5.8 hours for the flow on 8 threads from the tree (tree 32.5 min, global route 19.3, detailed routing 102.1 with 11 min held back, the timing ECO 186.5 with three routing attempts, final 8.5) and 38 minutes for `signoff run` with 6 jobs. |
| `make bench` | The 12 bench runs through `signoff`. |
| `make four-state` | The four-state reset simulation in Icarus. |
| `make model` | The two Murphi models (outside CI, under two minutes). |
| `make synth` ... `make final` | Flow stages (synth, floorplan, gplace, place, cts, grt, route, eco, final), rerun when their inputs' content changes. The eco stage retunes the SRAM and port-register clocks and repairs timing on extracted parasitics, routes the changed nets again, and makes a second pass where timing still fails. |
| `make revb` | Revision B: the RTL patch, its synthesis, and the spare-cell ECO on the final layout, written as the flow variant `revb`. `make signoff` also runs its sign-off and checks (layer comparison below M1, spare report). |
| `make handoff` | Hand-off views of both revisions (GDS, LEF, Liberty and SPEF per corner, netlists, mode SDCs), read back by `check_views.py`. |
| `make check-hooks` | Revision B hooks in the synthesized netlist. |
| `make check-placed` | Placed design against the floorplan, scan plan, constraints, spare-cell reach and outline. |
| `make check-scan` | Scan shift through every chain of the placed design. |
| `make check-revb` | At least 100 ps of setup slack at the revision B insertion points. |

Results go under `build/`, which is not committed. The flow runs on 8 threads, and detailed routing needs about 30 GB of memory, so only one routing run fits on this machine at a time.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, budgets and the protocol models' results.
- `doc/interface.rst`: ports, registers, timing at the ports and what each reset does.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what chip integration needs (pins, clocks, resets, supplies, budgets, scan, views, misses).
- `runs/`: the table of runs and a record of each run that decided something.

## Status

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; five layouts through GDS with whole `signoff` runs. On the fifth closure pass setup, hold, port-register skew and clock-pin slew at TT are met at every corner (run record Fifth closure pass).

Open, each with its figure in `signoff/pending`:

- Data slew (one 121-load net in bank 2, 330.7 ps against 320 at SS): the timing ECO's third routing attempt routed every net again after its slew repair, and its report step read only slack. The ECO now counts data slew and capacitance violations after routing and makes a second pass where any remain (commit 03591bc), which has not yet run in a flow.
- SRAM clock offset (review R10): 1 of 17 macros off at SS and 3 at FF (the same counts as the fourth pass, other macros). The ECO retunes each macro's buffer, feed and a chain of delay buffers on extracted wires; it misses where a feed's net is routed again.
- `check_clock_slew`: the constraints hold every clock path to 75 ps, and 89 tree pins exceed it at SS, worst 152.7 ps: spare and SRAM feeds on long trunk nets, and TritonCTS's trunk nets that drive several BUFx24 leaves over long wires. The tree step of commit 61ccbce fixes the tree builder's slow nets without adding a stage and relays the feeds: 0 pins over 70 ps at SS on the placement estimate, 0 over 75 ps on global-route parasitics (run record Clock tree slew trial). It has not been routed.
- The timing ECO's detailed routing stops on DRT-1231 at scan flop pins (D, SI, SE) on nets whose wires the ECO kept. Read on the databases of five such stops (fifth and sixth passes), a GCELL line ran between where the kept wire met the pin and the pin's access point, so a routing window can see the pin without its access point (run record Sixth closure pass, section DRT-1231 at the ECO's routing). The ECO now takes those nets' wires off before routing (b78dccd, 4a011ea: 2,875 nets on the sixth pass); whether that removes every stop is judged by the sixth pass's routing, still running when this was written.
- Revision B has not run on the fifth closure pass. On the fourth pass's database its ECO with spare AO22 repeaters routed clean and passed frozen, slack, electrical and drc; its whole sign-off and views were not run.
- Hand-off views: `check_views` passes on the fourth closure pass's layout (revision A, `make -f flow/handoff.mk handoff-a`), every nominal port slack of the Liberty model within 2.1 ps of the block's. They were not written for the fifth pass or for revision B.
- The hold margin at FF is 2.6 ps in sign-off. A top timed flat can read hold inside a block a few picoseconds worse than the block alone, so the ECO now repairs hold to 10 ps (commit fd4eca1), not yet run in a flow.
- Two mutants survive: the tracker's registered slot strobe losing its reset (matters only for a strobe in the last internal reset cycle) and the vector buffer's head marker register with bit 1 of its reset value inverted (loaded from the marker array on the first edge after reset, before any vector can be pushed). Neither shows at the ports by this reasoning, which no tool has proved; both are listed as known misses. The mutant score stays above both bars.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- An event in the same cycle as a STATUS[2] clear cannot be told from the ports (a clear-wins design only moves the switch point by one cycle), so only equivalence covers that rule of revision B.
