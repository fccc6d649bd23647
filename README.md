# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the routed layout of the first full pass (runs/first_full_pass.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

The block is **not signed off**, and neither revision has a SIGNOFF PASS. The first full pass took the frozen RTL to GDS, and its whole `signoff` run ends in SIGNOFF FAIL, with every failing item a row of `signoff/pending`. The closure pass rebuilt the block from synthesis with the fixes that the first pass's reports called for (RTL, supply grid, scan, clock tree) and has reached global route with setup and hold met on the flow's estimates (+3.7 and +6.8 ps), 7,123 hold buffers against 16,941 and no overflow (run record Closure pass). Its detailed routing, timing ECO and sign-off run are still to come, so every routed figure below is still the first pass's. Revision B is scripted and proved equivalent on the unrouted first-pass database, but not routed.

## Targets and measured results

Figures marked "first full pass" come from `signoff run signoff/pasodoble_sca.toml --record` on the layout of `make final` at commit 3960ec1 (runs/first_full_pass.rst, runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS -55.2 ps, TNS -360.8 ps (33 endpoints) | signoff slack, first full pass |
| Setup at TT and FF, and in `shift` | met | met: TT +86.6 ps, FF +135.6 ps; `shift` +4,607.6 ps at SS | signoff slack, first full pass |
| Hold at every corner | 8 ps uncertainty, met | SS met; TT -0.7 ps (1 endpoint); FF -4.9 ps (26 endpoints) | signoff slack, first full pass |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 64,147 after synthesis, 88,725 placed at the end; closure pass 66,387 after synthesis, 81,221 placed at global route | signoff size and placement, first full pass; run record Closure pass |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.1% at the start (closure pass 46.3%) | check_utilization and check_floorplan, first full pass and closure pass |
| SLVT share | at most 35% of cells | 0.4% (329 cells) | check_slvt, first full pass |
| Static IR drop | at most 3% per rail | VDD 2.06%, VSS 2.18% at TT, fed over the M9 pins (first full pass); with the rebuilt grid on that placement 0.74% and 0.72%, and 1.06% and 1.46% from the top's bumps | signoff ir, first full pass; run record Power grid rebuild |
| Power | | 167.9 (136.7 of it the SRAM macros, an estimate from their typical views) mW on the workload run | signoff power, first full pass |
| DRC | no class of error beyond a stock block's | first full pass fails: 230 M6.W.2 and 17 V7.M7.EN.1 markers at the supply grid's M5 to M8 via stacks, in 247 sampled windows; the rebuilt grid reads 0 beyond stock on a floorplan database | signoff drc, first full pass; run record Power grid rebuild |
| Routing | clean | 0 router violations, no open or short | signoff routing, first full pass |
| Spare cells | about 2%, each kind within 20 um | 349 groups (1,745 spare cells, 2.5% at placement), farthest cell 16.1 um | check_spares, first full pass |
| SRAM clock skew (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | all 17 miss (7 to 55 ps late) on the first pass; 8 of 17 within at the closure pass's tree, bank 3 up to 90 ps late | check_macro_skew, first full pass; run record Closure pass |
| Scan | every chain shifts | 8 chains pass (7 of 1,678 or 1,679 flops, 1 of 58) | scan_shift on 6_final.odb |
| Revision B | two ECOs from spare cells, at most 30 gates each | 2 and 1 spare gates; equivalence passes on the unrouted first-pass database; not routed; 478.8 ps reserve at the tightest point | run record Revision B trial, check_revb_slack on the closure pass |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 100% | signoff mutants |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check, the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`, spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 24.6 minutes from a clean clone at commit 62ceceb (placement 15.5 of them) while a detailed routing ran on the same machine, against an aim of 20. |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation. It fails if any of them fails. The first full pass took about 2.5 hours for the flow on 8 threads and about 25 minutes for the checks. |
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

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; a first layout through GDS with a whole `signoff` run.

Open, each with its figure in `signoff/pending`:

- Routed timing. The first pass missed setup at the slow corner by 55.2 ps and hold by 0.7 and 4.9 ps at the typical and fast corners. The closure pass meets both at global route, but the path from the issue unit's bank-port scheduling into the bank macro registers is still decided in one cycle, and it was the worst path after the first pass's routing.
- The timing ECO stage is part of the flow, but on the first pass its detailed routing stopped on DRT-1231 at scan-enable pins of flops it had not touched, twice, so it has not yet produced a database (run record Timing ECO trial).
- Slew on the scan enable nets (first pass: up to 751 ps against 320 ps). The closure pass builds a buffer tree by region (134.7 ps worst on a placement estimate); the routed figure is not read yet.
- Port-register skew (first pass: 48.8 ps against 44.4 ps, a spare flop heading chain 4). Spare flops are now kept off chain ends.
- SRAM clock offset (review R10): bank 3's macros stay up to 90 ps late at the closure pass's tree, because no tap within 60 um is early enough.
- Spare flops hang straight on the nearest ungated leaf, up to 197 um away (one leaf took 49 of them, and one spare shows 714.7 ps of clock latency at global route), because many stand where every nearby register is behind a clock gate. The tree step now gives them buffers of their own (on a copy: every spare within 27 um of its buffer), but the closure pass's routing still carries the long hookups, so its clock-tree slew must be read.
- Revision B: no routed database, GDS, timing or layer comparison yet.
- Sign-off now reads the drop from the planned bump positions (465 feed points, written by `flow/scripts/power_sources.py`); the 1.06% and 1.46% figures come from the first pass's placement with the grid rebuilt, and the closure pass's routed figure is not read yet.
- One mutant survives (a lost reset of the tracker's registered slot strobe, which matters only for a strobe in the last internal reset cycle and cannot be placed from the ports). It is listed as a known miss. The mutant score stays above both bars.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- An event in the same cycle as a STATUS[2] clear cannot be told from the ports (a clear-wins design only moves the switch point by one cycle), so only equivalence covers that rule of revision B.
