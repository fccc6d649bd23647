# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the final layout of the second closure pass (runs/closure_pass2.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

The block is **not signed off**, and neither revision has a SIGNOFF PASS. The second closure pass (flow of commit bca6525, RTL of d4b50bf) took the block to GDS, and `signoff run signoff/pasodoble_sca.toml --record` on it ends in SIGNOFF FAIL. Setup and hold are met at every corner in both modes, DRC finds nothing beyond a stock block's rules and IR drop is within its limit; what fails is clock-pin slew at TT, port-register skew and slew at seven spare clock buffer inputs (items clocks and electrical), and the slack item fails only because its three pending rows (from the first pass) no longer match a miss and have since been removed. Revision B on the second closure pass's database is routed, its layers below M1 match revision A's and it passes equivalence, but its sign-off fails slew on one new wire and had not finished when this was written.

## Targets and measured results

Figures marked "closure 2" come from `signoff run signoff/pasodoble_sca.toml --record -j 6` on the layout of `make final` at commit bca6525 (runs/closure_pass2.rst, runs/signoff.csv), or from the project's own checks on that layout (`make -f flow/flow.mk flow-final-checks`). Figures marked "first full pass" come from commit 3960ec1 (runs/first_full_pass.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS +4.0 ps, TNS 0 (first full pass: -55.2 ps) | signoff slack, closure 2 |
| Setup at TT and FF, and in `shift` | met | met: TT +128.4 ps, FF +182.6 ps; `shift` +4,489.4 ps at SS | signoff slack, closure 2 |
| Hold at every corner | 8 ps uncertainty, met | met: SS +11.7 ps, TT +10.9 ps, FF +3.1 ps, both modes (first full pass: -0.7 and -4.9 ps) | signoff slack, closure 2 |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 66,370 after synthesis, 80,992 placed with the 17 macros (taps and fillers left out), 6,703 of them hold buffers (first full pass 88,725 and 16,941) | signoff size and record, count of 6_final.odb, closure 2 |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.3% at the start | check_utilization and check_floorplan, closure 2 |
| SLVT share | at most 35% of cells | 0.5% (395 of 80,975 standard cells) | check_slvt, closure 2 |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.52% at TT from the 465 planned bump points | signoff ir, closure 2 |
| Power | | 167.2 mW on the workload run (most of it the SRAM macros, an estimate from their typical views) | signoff power, closure 2 |
| DRC | no class of error beyond a stock block's | passes: none beyond a stock block's in 247 sampled windows (first full pass: 230 M6.W.2 and 17 V7.M7.EN.1) | signoff drc, closure 2 |
| Routing | clean | 0 router violations, no open or short | signoff routing, closure 2 |
| Slew (Liberty 320 ps) | met | **fails**: 7 spare clock buffer inputs up to 424.6 ps (first full pass: 226 scan-enable pins up to 751 ps) | signoff electrical, closure 2 |
| Clock-pin slew at TT | at most 60 ps | **fails**: 72 of 12,209 register clock pins, up to 90.6 ps | signoff clocks, closure 2 |
| Port-register skew | within 44.4 ps of the mean | **fails**: 16 of 814 at SS, worst 60.6 ps (u_export/skid_valid_q) | signoff clocks, closure 2 |
| Spare cells | about 2%, each kind within 20 um | 1,700 spares and 340 ties (2.10%), farthest logic cell 16.0 um | check_spares, closure 2 |
| SRAM clock offset (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | **fails**: 10 of 17 off at SS (all early, -34.3 to -55.8 ps), 7 at FF | check_macro_skew, closure 2 |
| Scan | every chain shifts | 8 chains pass | scan_shift on 6_final.odb, closure 2 |
| Revision B | two ECOs from spare cells, at most 30 gates each | 4 and 1 spare gates on the closure 2 database, routed clean; layer comparison below M1 passes (16 layers identical); sign-off passes equivalence, frozen, bench and slack, **fails** slew on the saturation wire (584.6 ps) and revision A's clock items; lvs passes; drc not finished | make revb and revb-checks, revision B signoff (partial), run record Revision B trial |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, closure 2 |
| Mutants | 85% of 30, 70% of 20 | passes; survivors 6 and 22, both judged unobservable at the ports | signoff mutants, closure 2 |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check as soon as synthesis is done, then side by side the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`), the layout checks (spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 19.7 minutes from a clean clone at commit 518e4d1 while revision B's routing and GDS ran on the same machine (21.4 at 80c6654 beside the flow's tree and global route), against an aim of 20; it has not been timed on an idle machine. |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation. It fails if any of them fails. The second closure pass took 3.5 hours for the flow on 8 threads from placement (detailed routing 89 min, timing ECO 73 min) and 42 minutes for `signoff run` with 6 jobs. |
| `make bench` | The 12 bench runs through `signoff`. |
| `make four-state` | The four-state reset simulation in Icarus. |
| `make model` | The two Murphi models (outside CI, under two minutes). |
| `make synth` ... `make final` | Flow stages (synth, floorplan, gplace, place, cts, grt, route, eco, final), rerun when their inputs' content changes. The eco stage repairs timing on extracted parasitics and routes the changed nets again. |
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

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; a first layout through GDS with a whole `signoff` run; a second closure pass through GDS that meets setup and hold at every corner, routes clean and passes DRC and IR drop (run record Second closure pass).

Open, each with its figure in `signoff/pending`:

- Clock-pin slew at TT (72 pins up to 90.6 ps against 60 ps). The tree step moves port registers onto leaves nearer the clock's mean (147 moved), and some leaves took too many (one BUFx24 leaf drives 47 sinks up to 24.9 um away). The move has no cap on a leaf's load.
- Port-register skew (16 of 814 at SS, worst 60.6 ps against 44.4 ps). The worst, the skid register behind `cov_tready`, had no leaf nearer the mean within 25 um at the tree step.
- Slew at the inputs of 7 of the spare flops' own clock buffers (up to 424.6 ps against 320 ps). Each buffer taps the nearest ungated tree net wherever it lies, up to 77 um away, and the ECO's repair leaves clock nets alone. The scan-enable slew of the first pass is gone.
- SRAM clock offset (review R10): 10 of 17 macros miss at SS, all early (-34.3 to -55.8 ps), and 7 at FF. The tree step tunes the taps on placement estimates and at the slow corner only; routed, the long feed wires are faster than estimated. A version that aims at both corners is written but has not run in a flow.
- `check_clock_slew` fails: the flow's constraints set no clock-path slew limit, so it has nothing to check (it used to pass with nothing checked).
- Hand-off views of both revisions from the second closure pass (`make handoff`; revision A shown): GDS, LEF, Liberty and early Liberty per corner, SPEF per corner, netlists and mode SDCs were written, but `check_views` fails on 9 arcs at two scan ports (scan_in[4] up to 16.7 ps and scan_out[6] up to 10.8 ps between the Liberty model and the block, against a 10 ps margin); the cause is not diagnosed.
- The timing ECO's detailed routing stops once on a pin without access (DRT-1231) at a scan-enable pin of a flop it did not touch; its second attempt, with that net's wires taken off too, routed clean on the second closure pass.
- Revision B on the second closure pass: the ECO used 4 spare gates for the decay gating and 1 for the sticky flag and routed clean in 52.8 min; the layer comparison below M1 and the spare report pass; its sign-off passes equivalence, frozen, bench, slack and lvs but fails slew where `saturation_any_q` drives about 200 um to the status register's spare AO22 (584.6 ps at SS), and revision A's clock slew and port skew, which it keeps; routing and ir pass, and its drc item had not finished when this was written. Its hand-off views are written (`make -f flow/handoff.mk handoff-b`), and `check_views` fails on the same 9 scan-port arcs as revision A's.
- Two mutants survive: the tracker's registered slot strobe losing its reset (matters only for a strobe in the last internal reset cycle) and the vector buffer's head marker register with bit 1 of its reset value inverted (loaded from the marker array on the first edge after reset, before any vector can be pushed). Neither shows at the ports by this reasoning, which no tool has proved; both are listed as known misses. The mutant score stays above both bars.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- An event in the same cycle as a STATUS[2] clear cannot be told from the ports (a clear-wins design only moves the switch point by one cycle), so only equivalence covers that rule of revision B.
