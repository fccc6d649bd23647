# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the final layout of the fourth closure pass (runs/closure_pass4.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

The block is **not signed off**, and neither revision has a SIGNOFF PASS. The fourth closure pass (RTL of d4b50bf) took the block to GDS with the flow of commit 15ce91b (timing ECO of 0c0106f), and `signoff run signoff/pasodoble_sca.toml --record` on it ends in SIGNOFF FAIL with 26 items passing. Setup and hold are met at every corner in both modes, port-register skew is within its limit, DRC finds nothing beyond a stock block's rules, and IR drop is within its limit. What fails in sign-off is clock-pin slew at TT on two spare flops (62.8 ps against 60, one spare flop group's BUFx4 clock buffer); the timing ECO now upsizes such buffers (commit eb4d7d2, not yet run in a flow). Two of the project's own checks also fail: the SRAM clock offset (1 macro off at SS, 3 at FF) and the clock-tree slew against the constraints' 75 ps. Revision B was not run again on this pass.

## Targets and measured results

Figures marked "closure 4" come from `signoff run signoff/pasodoble_sca.toml --record -j 6` on the layout of `python3 flow/scripts/run_flow.py --to final` with the flow of commit 15ce91b and the timing ECO of 0c0106f (runs/closure_pass4.rst, runs/signoff.csv), or from the project's own checks on that layout (`make -f flow/flow.mk flow-final-checks`). Figures marked "closure 3", "closure 2" and "first full pass" come from commits 74ece0f, bca6525 and 3960ec1 (runs/closure_pass3.rst, runs/closure_pass2.rst, runs/first_full_pass.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS +2.6 ps, TNS 0 (first full pass: -55.2 ps) | signoff slack, closure 4 |
| Setup at TT and FF, and in `shift` | met | met: TT +115.8 ps, FF +164.2 ps; `shift` +4,488.3 ps at SS | signoff slack, closure 4 |
| Hold at every corner | 8 ps uncertainty, met | met: FF +2.8 ps, TT +12.1 ps, SS +21.3 ps in both modes (closure 3: -6.7 ps at FF) | signoff slack, closure 4 |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 66,370 after synthesis, 79,859 placed with the 17 macros (taps and fillers left out), 5,476 of them hold buffers (first full pass 88,725 and 16,941; closure 3 had 5,499, published then as 3,318 by a count that missed names inside modules) | signoff size and record, cells named hold<N> in 6_final.def, closure 4 |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.3% at the start | check_utilization, closure 4, and check_floorplan |
| SLVT share | at most 35% of cells | 0.5% (362 of 79,859 standard cells) | check_slvt, closure 4 |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.53% at TT from the 465 planned bump points | signoff ir, closure 4 |
| Power | | 167.5 mW on the workload run (most of it the SRAM macros, an estimate from their typical views) | signoff power, closure 4 |
| DRC | no class of error beyond a stock block's | passes (first full pass: 230 M6.W.2 and 17 V7.M7.EN.1) | signoff drc, closure 4 |
| Routing | clean | 0 router violations, no open or short | signoff routing, closure 4 |
| Slew (Liberty 320 ps) | met | passes (closure 2: 7 spare clock buffer inputs up to 424.6 ps) | signoff electrical, closure 4 |
| Clock-pin slew at TT | at most 60 ps | **fails**: 2 of 12,209 pins, 62.8 ps at spare_sdfh_164/CLK (closure 3: passed, 52.6 ps; closure 2: 72 pins up to 90.6 ps) | signoff clocks, closure 4 |
| Clock-tree slew (constraints) | 75 ps at every pin of the tree, every corner | **fails**: 99 of 15,363 pins at SS (worst 151.6 ps), 78 at FF | check_clock_slew, closure 4 |
| Port-register skew | within 44.4 ps of the mean | met: worst 38.8 ps at FF, 38.5 ps at SS (u_unpack/write_data[120]) (closure 3: 10 of 814 over at SS, 49.5 ps) | signoff clocks, closure 4 |
| Spare cells | about 2%, each kind within 20 um | 1,700 spares and 340 ties (2.13%), farthest logic cell 15.9 um | check_spares, closure 4 |
| SRAM clock offset (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | **fails**: 1 of 17 off at SS (-33.9 ps), 3 at FF (-16.0 to -16.9 ps) (closure 3: 5 and 6) | check_macro_skew, closure 4 |
| Scan | every chain shifts | 8 chains pass | scan_shift on 6_final.odb, closure 4 |
| Revision B | two ECOs from spare cells, at most 30 gates each | 4 and 1 spare gates on the closure 2 database, routed clean; layer comparison below M1 passes; sign-off **failed** slew on the saturation wire (584.6 ps); the ECO now adds spare AO22 repeaters on its two long wires (not yet routed) | make revb and revb-checks on closure 2, run record Revision B trial |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, closure 4 |
| Mutants | 85% of 30, 70% of 20 | passes; survivors 6 and 22, both judged unobservable at the ports | signoff mutants, closure 4 |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check as soon as synthesis is done, then side by side the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`), the layout checks (spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 17.7 minutes (9 of 9 steps passing) from a clean clone at commit 4dc38a3 with an empty HOME on an otherwise idle machine, against an aim of 20 (19.6 at ececc82 held to 7 cores beside a detailed routing, 21.6 at 742742a beside a routing on shared cores). |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation. It fails if any of them fails. The fourth closure pass took 4.0 hours for the flow on 8 threads from global placement (tree 26 min, detailed routing 79 min, the timing ECO 97 min with one routing retry) and 34 minutes for `signoff run` with 6 jobs. |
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

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; four layouts through GDS with whole `signoff` runs. On the fourth closure pass setup, hold and port-register skew are met at every corner (run record Fourth closure pass).

Open, each with its figure in `signoff/pending`:

- Clock-pin slew at TT (2 of 12,209 pins, 62.8 ps against 60): spare_clock_buffer_5, a BUFx4 that the tree step gives eight spare flops over 30 um. Timing repair leaves clock nets alone; the timing ECO now upsizes such own clock buffers on the extracted wires (commit eb4d7d2; on this database BUFx4 to BUFx6f, 86.4 to 63.2 ps at SS in a session of its own), which has not yet run in a flow.
- SRAM clock offset (review R10): 1 of 17 macros off at SS and 3 at FF, from 5 and 6 on the third pass. The ECO retunes each macro's buffer, feed and a chain of delay buffers on extracted wires (all within 9.1 ps there); it misses where a resized feed's long net is routed again.
- `check_clock_slew`: the constraints hold every clock path to 75 ps (sign-off's 60 ps at the register pins at TT, scaled to SS), and 99 tree pins exceed it at SS, worst 151.6 ps: spare and SRAM feeds on long trunk nets, and TritonCTS's trunk nets that drive several BUFx24 leaves over long wires. A trial of the tree stage met 70 ps but grew the latency spread by 53 ps (run record Clock tree slew trial).
- Revision B was not run again on the third or fourth closure pass. On the second pass it routed clean and passed equivalence and the layer comparison, but failed slew on a new 200 um wire; the ECO now splits its long wires with spare AO22 repeaters (151 ps worst in the global-route estimate), which has not been routed.
- Hand-off views: `check_views` passes on the fourth closure pass's layout (revision A, `make -f flow/handoff.mk handoff-a`), every nominal port slack of the Liberty model within 2.1 ps of the block's. Revision B's views were not written.
- The port registers' own clock groups of the tree step were aimed, in the fourth pass, by their late arrival against a mean of midway arrivals, about 20 ps early; commit ececc82 aims them as sign-off measures (within 2.5 ps in the tree step's estimate on the same placement), which has not been routed.
- Two mutants survive: the tracker's registered slot strobe losing its reset (matters only for a strobe in the last internal reset cycle) and the vector buffer's head marker register with bit 1 of its reset value inverted (loaded from the marker array on the first edge after reset, before any vector can be pushed). Neither shows at the ports by this reasoning, which no tool has proved; both are listed as known misses. The mutant score stays above both bars.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- An event in the same cycle as a STATUS[2] clear cannot be told from the ports (a clear-wins design only moves the switch point by one cycle), so only equivalence covers that rule of revision B.
