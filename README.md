# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Placed layout, two lanes](runs/placement.png)

The picture is the placement of the re-pipelined RTL (runs/repipelined_placement.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, and the logic in the central channel.

The block is **not signed off**. The layout has been taken through detailed placement only, where it meets the clock at the slow corner by 6.4 ps. Everything listed as open here is open.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | WNS +6.4 ps, TNS 0 after placement (RTL c57661d); no clock tree or routing yet | runs/repipelined_placement.rst |
| Throughput | at most 264 cycles a vector | 264 | bench workload run, commit 4387e57 |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run, commit 4387e57 |
| Standard cells | about 50,000, ceiling 100,000 | 64,147 after synthesis, 67,805 after placement | runs/repipelined_placement.rst |
| Outline | 1.6:1, 46% utilization | 435.4 x 271.9 um core (1.601:1), 46.1% | check_floorplan, runs/repipelined_placement.rst |
| SLVT share | at most 35% of cells | 0.0% after placement | runs/repipelined_placement.rst |
| Hold at FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| Static IR drop | at most 3% per rail | not measured | |
| Spare cells | about 2%, each kind within 20 um | not inserted yet | |
| Revision B | two ECOs from spare cells | not started; revision A hooks present (check_hooks) | |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, commit c57661d |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 100% | signoff mutants, commit c57661d |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml`. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the flow through detailed placement, the revision B hook check, the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`) and the revision B slack reserve. The test command. It took about 21 minutes from a clean clone on this machine's 15 cores, most of it placement. |
| `make bench` | The 12 bench runs through `signoff`. |
| `make model` | The two Murphi models (outside CI, under two minutes). |
| `make synth`, `make place` | Flow stages, rerun when their inputs' content changes. |
| `make check-hooks` | Revision B hooks in the synthesized netlist. |
| `make check-placed` | Placed design against the floorplan, scan plan and constraints. |
| `make check-revb` | At least 100 ps of setup slack at the revision B insertion points. |

Results go under `build/`, which is not committed. The flow runs on 8 threads.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, budgets and the protocol models' results.
- `doc/interface.rst`: ports, registers, timing at the ports and what each reset does.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Status

Closed in this state: the specification, reference model and protocol models; the complete RTL at full size; the self-checking bench (12 runs, all passing); coverage and mutants above their bars; the floorplan, pin, power-grid and scan scripts; placement at full size.

Open:

- Timing after the clock tree and routing. Placement meets the clock by only 6.4 ps, which the tree and the wires will use up.
- Clock tree, routing, GDS, spare cells, revision B, and the whole `signoff` run. No check of the layout groups, timing group, logic group or decks has run, so none of them has a figure yet.
- Design-review R10 (macro clock skew against the lane flops) has no check yet. R5 is held by `make check-revb` on the placed design (487.9 ps at the tightest point), with no spares placed yet.
- The bridge gates `apb_pready` and `apb_pslverr` with the `apb_rst_n` pin as well as with the synchronized reset, so the raw reset reaches logic other than its synchronizer. The SDC bounds that path, but sign-off's crossing check is likely to reject it, and it has not run yet.
- One mutant survives (a lost reset of the tracker's registered slot strobe, which matters only for a strobe in the last internal reset cycle and cannot be placed from the ports).
- `make signoff` runs the command on what the flow has built; the flow's stages after the clock tree are not scripted yet, so it does not yet rebuild to GDS.
