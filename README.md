# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the final layout of the third closure pass after its first timing ECO pass (runs/closure_pass3.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

The block is **not signed off**, and neither revision has a SIGNOFF PASS. The third closure pass (RTL of d4b50bf) took the block to GDS with the flow of commit 74ece0f, and `signoff run signoff/pasodoble_sca.toml --record` on it ends in SIGNOFF FAIL with 25 items passing. Setup is met at every corner, DRC finds nothing beyond a stock block's rules, IR drop is within its limit, and slew and clock-pin slew at TT now pass. What fails is hold at FF at six export endpoints (-6.7 ps, caused by the timing ECO's own port clock buffer), port-register skew at SS (10 of 814, 49.5 ps against 44.4 ps) and two of the project's own checks: the SRAM clock offset and the clock-tree slew against the constraints' 75 ps. A second ECO pass on the first pass's extracted wires met hold but missed setup at SS by 13.8 ps, on a copy of the results, and was not signed off. Revision B was not run again on this pass.

## Targets and measured results

Figures marked "closure 3" come from `signoff run signoff/pasodoble_sca.toml --record -j 6` on the layout of `make final` at commit 74ece0f, after its first timing ECO pass (runs/closure_pass3.rst, runs/signoff.csv), or from the project's own checks on that layout (`make -f flow/flow.mk flow-final-checks`). Figures marked "closure 2" and "first full pass" come from commits bca6525 and 3960ec1 (runs/closure_pass2.rst, runs/first_full_pass.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS +1.6 ps, TNS 0 (first full pass: -55.2 ps) | signoff slack, closure 3 |
| Setup at TT and FF, and in `shift` | met | met: TT +144.4 ps, FF +196.0 ps; `shift` +4,490.1 ps at SS | signoff slack, closure 3 |
| Hold at every corner | 8 ps uncertainty, met | **fails** at FF: -6.7 ps at 6 of 28,616 endpoints in both modes (export registers behind `cov_tready`); SS +11.3 ps, TT +1.8 ps (closure 2: met, FF +3.1 ps) | signoff slack, closure 3 |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 66,370 after synthesis, 79,825 placed with the 17 macros (taps and fillers left out), 3,318 of them hold buffers (first full pass 88,725 and 16,941) | signoff size and record, count of 6_final.odb, closure 3 |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.3% at the start | check_utilization, closure 3, and check_floorplan |
| SLVT share | at most 35% of cells | 0.4% (348 of 79,825 standard cells) | check_slvt, closure 3 |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.52% at TT from the 465 planned bump points | signoff ir, closure 3 |
| Power | | 167.5 mW on the workload run (most of it the SRAM macros, an estimate from their typical views) | signoff power, closure 3 |
| DRC | no class of error beyond a stock block's | passes (first full pass: 230 M6.W.2 and 17 V7.M7.EN.1) | signoff drc, closure 3 |
| Routing | clean | 0 router violations, no open or short | signoff routing, closure 3 |
| Slew (Liberty 320 ps) | met | passes (closure 2: 7 spare clock buffer inputs up to 424.6 ps) | signoff electrical, closure 3 |
| Clock-pin slew at TT | at most 60 ps | passes: worst 52.6 ps (closure 2: 72 pins up to 90.6 ps) | signoff clocks, closure 3 |
| Clock-tree slew (constraints) | 75 ps at every pin of the tree, every corner | **fails**: 101 of 15,355 pins at SS (worst 152.8 ps), 82 at FF | check_clock_slew, closure 3 |
| Port-register skew | within 44.4 ps of the mean | **fails** at SS: 10 of 814, worst 49.5 ps (u_export/skid_valid_q); TT and FF pass (closure 2: 16, 60.6 ps) | signoff clocks, closure 3 |
| Spare cells | about 2%, each kind within 20 um | 1,700 spares and 340 ties (2.13%), farthest logic cell 16.0 um | check_spares, closure 3 |
| SRAM clock offset (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | **fails**: 5 of 17 off at SS (-35.0 to +1.4 ps), 6 at FF (closure 2: 10 and 7) | check_macro_skew, closure 3 |
| Scan | every chain shifts | 8 chains pass | scan_shift on 6_final.odb, closure 3 |
| Revision B | two ECOs from spare cells, at most 30 gates each | 4 and 1 spare gates on the closure 2 database, routed clean; layer comparison below M1 passes; sign-off **failed** slew on the saturation wire (584.6 ps); the ECO now adds spare AO22 repeaters on its two long wires (not yet routed) | make revb and revb-checks on closure 2, run record Revision B trial |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, closure 3 |
| Mutants | 85% of 30, 70% of 20 | passes; survivors 6 and 22, both judged unobservable at the ports | signoff mutants, closure 3 |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check as soon as synthesis is done, then side by side the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`), the layout checks (spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 19.6 minutes (9 of 9 steps passing) from a clean clone at commit ececc82 with an empty HOME, held to 7 of the 15 cores (`taskset -c 8-14`) while a detailed routing ran on the other 8, against an aim of 20 (21.6 at 742742a beside a routing on shared cores); it has not been timed on an idle machine. |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation. It fails if any of them fails. The third closure pass took 4.0 hours for the flow on 8 threads from synthesis (detailed routing 91 min, the timing ECO's first pass 66 min) and 41 minutes for `signoff run` with 6 jobs. |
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

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; three layouts through GDS with whole `signoff` runs. On the third closure pass slew and clock-pin slew pass for the first time (run record Third closure pass).

Open, each with its figure in `signoff/pending`:

- Hold at FF (-6.7 ps at 6 endpoints). The timing ECO's clock retune gave ten export registers a clock buffer of their own, and its repair timed that buffer's new wires without parasitics; routed, the buffer put them 53 ps after the mean at FF. A second ECO pass on the extracted wires met hold at FF (+4.8 ps) but missed setup at SS by 13.8 ps on the same input paths, so the buffer itself is the cause, and the retune no longer builds one. The ECO now also reads the constraints after the parasitics, as sign-off does (commit f6115d9).
- Port-register skew at SS (10 of 814, worst 49.5 ps against 44.4 ps): the same ten export registers. Three attempts have not closed it: spare flops off the chain ends, moves to nearer leaves at the tree step, and the ECO's retune.
- SRAM clock offset (review R10): 5 of 17 macros off at SS and 6 at FF, from 10 and 7. The ECO retunes each macro's buffer, feed and a chain of delay buffers on extracted wires; it misses where a resized feed's long net is routed again.
- `check_clock_slew`: the constraints hold every clock path to 75 ps (sign-off's 60 ps at the register pins at TT, scaled to SS), and 101 tree pins exceed it at SS, worst 152.8 ps: TritonCTS's trunk nets that drive several BUFx24 leaves over long wires, and spare and SRAM feeds at the far end of one trunk net. A trial of the tree stage met 70 ps but grew the latency spread by 53 ps (run record Clock tree slew trial).
- Revision B was not run again on the third closure pass. On the second pass it routed clean and passed equivalence and the layer comparison, but failed slew on a new 200 um wire; the ECO now splits its long wires with spare AO22 repeaters (151 ps worst in the global-route estimate), which has not been routed.
- Hand-off views: after the views learned to time the port wires behind the sign-off driver and load, `check_views` passes on the second closure pass's layout, every arc within 2.1 ps (it failed on 9 arcs up to 16.7 ps). The views of the third closure pass were not written. The scan_out buffers now go to their pins at stitching, from the next run; on the third pass `scan_out_buffer_6` still drives 8.5 kOhm of wire to its pin.
- Two mutants survive: the tracker's registered slot strobe losing its reset (matters only for a strobe in the last internal reset cycle) and the vector buffer's head marker register with bit 1 of its reset value inverted (loaded from the marker array on the first edge after reset, before any vector can be pushed). Neither shows at the ports by this reasoning, which no tool has proved; both are listed as known misses. The mutant score stays above both bars.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- An event in the same cycle as a STATUS[2] clear cannot be told from the ports (a clear-wins design only moves the switch point by one cycle), so only equivalence covers that rule of revision B.
