# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the routed layout of the first full pass (runs/first_full_pass.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

The block is **not signed off**. The first full pass took the frozen RTL to GDS with spare cells and scan, and its whole `signoff` run ends in SIGNOFF FAIL, and every failing item is now a row of `signoff/pending` with the misses listed in `signoff/pending`. The worst is setup at the slow corner, 55.2 ps short. No timing ECO has run on the routed design yet.

## Targets and measured results

Figures marked "first full pass" come from `signoff run signoff/pasodoble_sca.toml --record` on the layout of `make final` at commit 3960ec1 (runs/first_full_pass.rst, runs/signoff.csv).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS -55.2 ps, TNS -360.8 ps (33 endpoints) | signoff slack, first full pass |
| Setup at TT and FF, and in `shift` | met | met: TT +86.6 ps, FF +135.6 ps; `shift` +4,607.6 ps at SS | signoff slack, first full pass |
| Hold at every corner | 8 ps uncertainty, met | SS met; TT -0.7 ps (1 endpoint); FF -4.9 ps (26 endpoints) | signoff slack, first full pass |
| Throughput | at most 264 cycles a vector | 264 | bench workload run |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run |
| Standard cells | about 50,000, ceiling 100,000 | 64,147 after synthesis, 88,725 placed at the end | signoff size and placement, first full pass |
| Outline | 1.6:1, 46% utilization | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), 46.1% at the start | check_utilization, first full pass |
| SLVT share | at most 35% of cells | 0.4% (329 cells) | check_slvt, first full pass |
| Static IR drop | at most 3% per rail | VDD 2.06%, VSS 2.18% at TT, fed over the M9 pins | signoff ir, first full pass |
| Power | | 167.9 (136.7 of it the SRAM macros, an estimate from their typical views) mW on the workload run | signoff power, first full pass |
| DRC | no class of error beyond a stock block's | fails: 230 M6.W.2 and 17 V7.M7.EN.1 markers at the supply grid's M5 to M8 via stacks, in 247 sampled windows | signoff drc, first full pass |
| Routing | clean | 0 router violations, no open or short | signoff routing, first full pass |
| Spare cells | about 2%, each kind within 20 um | 349 groups (1,745 spare cells, 2.5% at placement), farthest cell 16.1 um | check_spares, first full pass |
| SRAM clock skew (review R10) | within 30 ps of the registers' mean | 13 of 17 macros within; 3 at the slow and 4 at the fast corner are 30.4 to 59.0 ps late | check_macro_skew, first full pass |
| Scan | every chain shifts | 8 chains pass (7 of 1,678 or 1,679 flops, 1 of 58) | scan_shift on 6_final.odb |
| Revision B | two ECOs from spare cells | not started; hooks present, 487.7 ps reserve at the tightest point | check_hooks, check_revb_slack |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 100% | signoff mutants |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml`. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement, the revision B hook check, the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`, spare cells, SLVT share and outline) and the revision B slack reserve. The test command. It took 22.7 minutes from a clean clone on this machine, most of it placement. |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells, SLVT share, outline, SRAM clock skew, clock-tree slew, scan shift, the revision B reserve and the four-state simulation. It fails if any of them fails. The first full pass took about 2.5 hours for the flow on 8 threads and about 25 minutes for the checks. |
| `make bench` | The 12 bench runs through `signoff`. |
| `make four-state` | The four-state reset simulation in Icarus. |
| `make model` | The two Murphi models (outside CI, under two minutes). |
| `make synth` ... `make final` | Flow stages (synth, floorplan, place, cts, grt, route, final), rerun when their inputs' content changes. |
| `make check-hooks` | Revision B hooks in the synthesized netlist. |
| `make check-placed` | Placed design against the floorplan, scan plan, constraints, spare-cell reach and outline. |
| `make check-scan` | Scan shift through every chain of the placed design. |
| `make check-revb` | At least 100 ps of setup slack at the revision B insertion points. |

Results go under `build/`, which is not committed. The flow runs on 8 threads, and detailed routing needs about 30 GB of memory, so only one routing run fits on this machine at a time.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, budgets and the protocol models' results.
- `doc/interface.rst`: ports, registers, timing at the ports and what each reset does.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Status

The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree and routing scripts; a first layout through GDS with a whole `signoff` run.

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner (-55.2 ps, 33 endpoints) and hold at the typical and fast corners (-0.7 and -4.9 ps). A trial ECO on a copy of the routed database repaired them to -2.6 ps and +5.0 ps on extracted parasitics, but its detailed routing of the changed nets crashed (runs/first_full_pass.rst), so no ECO is part of the flow yet.
- Slew on the scan enable nets (up to 751 ps against 320 ps at 226 SE pins). The cause on the routed wires is not diagnosed yet.
- Port-register skew: two of 766 port registers are outside the 44.4 ps window, by up to 4.4 ps. The worst is a spare flop at the head of scan chain 4.
- SRAM clock skew (review R10): four macros are up to 59 ps later than their registers' mean, because each macro buffer sits beside a leaf and drives up to 82 um of wire to its pin.
- DRC: the supply grid's via stacks from the M5 straps to the M8 straps break M6.W.2 and V7.M7.EN.1 (247 markers in the sampled windows).
- Revision B has not started.
- The bridge gates `apb_pready` and `apb_pslverr` with the `apb_rst_n` pin as well as with the synchronized reset. The crossing check judges only paths that start or end at a register, so it does not see this input-to-output path, which only the SDC bounds (5,888.9 ps).
- One mutant survives (a lost reset of the tracker's registered slot strobe, which matters only for a strobe in the last internal reset cycle and cannot be placed from the ports). It is listed as a known miss. The mutant score stays above both bars.
- The static drop is computed with the supplies fed over the block's 20 M9 pin shapes of each net, not at the top's bump positions, so it is likely optimistic. The flow's own drop report at the slow corner (0.63 V) reads 18.9% at a hot spot over the lanes, which has not been explained yet.
- The SRAM views are typical only, so paths through the macros and their power are estimates.
