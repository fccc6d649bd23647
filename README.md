# Pasodoble-SCA

Pasodoble-SCA is one slice of the SRS covariance assembler of a 64T64R massive-MIMO radio unit. It takes 32-antenna channel estimates on a 192-bit AXI4-Stream, adds h·h^H into the 528-entry Hermitian upper triangles of 30 user-subband contexts held in 16 SRAM macros, applies each subband's forgetting factor on the first vector of a hop, and exports a user's five covariances on a 256-bit AXI4-Stream once every subband is fresh. It is built flat in ASAP7 for 1.125 GHz with OpenROAD-flow-scripts, with two multiply-accumulate lanes.

![Routed layout, two lanes](runs/layout.png)

The picture is the final layout of the seventh closure pass (runs/closure_pass7.rst): 16 bank macros in two rows with a lane channel in each bank, the vector buffer macro at the west edge, the logic in the central channel, and the M8 and M9 supply mesh over everything.

**The design is signed off only when one `make signoff` from a clean checkout ends with SIGNOFF PASS for both revisions and every project script passing. No such run exists yet, so neither release is signed off by that definition.**

Release 1.0 (runs/release_1_0.rst) came from three `make` calls in one clean clone. Its two release runs ended in SIGNOFF PASS with nothing open, revision A's at commit eb80be3 (29 items passed) and revision B's at commit 51901b1 (30 items passed), but `make signoff` fails on it, because revision B misses the plan's SRAM clock offset at bank 0's macro 3 (8.2 ps from the target at SS against 8 ps), and hold at FF is met by only 1.5 ps. Its spare flops are also clocked far from the registers around them (249 of 340 outside the core registers' range at SS on its final database).

Release 1.1 is not signed off, and no layout of it has passed `make signoff`. Its changes are in the flow and the bench: the spare flops hang on the registers' own leaves or on buffers beside them aimed at the registers' mean, and the timing ECO brings the far ones into the registers' range on the extracted wires (runs/spare_flop_clocks.rst, *Pasodoble-SCA plan*, section Clock tree); the tree step aims the SRAM clocks after the port groups, with feed buffers of at most BUFx8; the timing ECO routes the retuned clocks before it repairs hold on them and keeps a margin for revision B's routing (*Pasodoble-SCA plan*, section SRAM clock offset); and the bench covers `slot_strobe` across both resets and revision B's age hold. The run record Release 1.1 gives its five clones and what stopped each. The last layout built through sign-off is that of commit 233ae37: its clean `make signoff`, run outside the run records, failed sign-off's clock-pin slew at TT at four spare flops, 73.1 ps at `spare_sdfh_300` against 60 ps, in both modes and both revisions (run record Release 1.1, section Spare flop clock slew). The flow now holds every register clock pin behind its own clock buffers to 56 ps at SS on the wires that go into the layout, and names any pin that the timing ECO's last pass leaves over (*Pasodoble-SCA plan*, section Clock tree). A clean `make signoff SIGNOFF_FLAGS=--record` of commit b3d08db, on 14 threads, has not ended yet (run record Release 1.1, section Clean run of commit b3d08db); until one reads every clock pin at 60 ps or less, `signoff/pending` lists the item, and it is open. The figures below are release 1.0's.

## Targets and measured results

Figures marked "release" come from the release run of revision A, `signoff run signoff/pasodoble_sca.toml --release -j 3` in a fresh clone at commit eb80be3, on the layout of the seventh closure pass (runs/release_1_0.rst, runs/closure_pass7.rst), or from the project's own checks run by `make signoff` in that clone on the same layout. Figures marked "revision B" come from the same clone's `make revb` (commit d91211c) and `signoff run signoff/pasodoble_sca_revb.toml` (runs/release_1_0.rst). Figures marked "closure 6", "closure 5" and "first full pass" come from commits 4a011ea, 9ea18ba and 3960ec1 (runs/closure_pass6.rst, runs/closure_pass5.rst, runs/first_full_pass.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.9 ps | setup WNS +8.0 ps, TNS 0 (closure 6: +8.1 ps; first full pass: -55.2 ps) | signoff slack, release |
| Setup at TT and FF, and in `shift` | met | met: TT +118.5 ps, FF +163.9 ps; `shift` +4,488.1 ps at SS | signoff slack, release |
| Hold at every corner | 8 ps uncertainty, met | met: FF +1.5 ps (bank 0's macro enable into its macro 1), TT +15.4 ps, SS +22.9 ps in both modes (closure 6: FF +6.2 ps) | signoff slack, release |
| Throughput | at most 264 cycles a vector | 264 | bench workload run, release |
| Export latency | at most 9 cycles | 9 (worst over every export of the workload run) | bench workload run, release |
| Standard cells | about 50,000, ceiling 100,000 | 66,370 after synthesis, 78,419 placed with the 17 macros (taps and fillers left out), 3,879 of them hold buffers (first full pass 88,725 and 16,941) | signoff size and placement, cells named hold<N> in 6_final.def, release |
| Outline | 1.6:1, 46% utilization, die at most 121,400 um2 | core 435.4 x 271.9 um (118,381 um2, 1.601:1), die 439.5 x 276.2 um (121,366 um2), held fixed; 46.3% at the start | signoff goals, check_utilization, release |
| SLVT share | at most 35% of cells | 0.5% of 78,419 standard cells | check_slvt, release |
| Static IR drop | at most 3% per rail | VDD 1.01%, VSS 1.52% at TT from the 465 planned bump points | signoff ir, release |
| Power | | 168.4 mW on the workload run (most of it the SRAM macros, an estimate from their typical views) | signoff power, release |
| DRC | no class of error beyond a stock block's | passes (first full pass: 230 M6.W.2 and 17 V7.M7.EN.1) | signoff drc, release |
| Routing | clean | 0 router violations, no open or short | signoff routing, release |
| Slew (Liberty 320 ps) | met | met: worst 289.5 ps at SS (closure 5: 330.7 ps on one 121-load net) | signoff electrical, release |
| Clock-pin slew at TT | at most 60 ps | release 1.0: met, 45.9 ps worst. Release 1.1: open; the layout of commit 233ae37 read 73.1 ps at `spare_sdfh_300`, 4 of 12,209 pins over (its clean `make signoff`); no layout of the current flow has been read | signoff clocks, release; `make signoff` at 233ae37 |
| Clock-tree slew (constraints) | 75 ps at every pin of the tree, every corner | met: 0 of 15,697 pins over, worst 70.2 ps at SS (closure 6: 11 pins, worst 86.7 ps; closure 5: 89 pins) | check_clock_slew, release |
| Port-register skew | within 44.4 ps of the mean | met: worst 31.2 ps at SS (u_export/cov_tdata[171]) | signoff clocks, release |
| Spare cells | about 2%, each kind within 20 um | 1,700 spares and 340 ties (2.17%), farthest logic cell 15.9 um | check_spares, release |
| Spare flop clocks | on existing clock leaves (specification), inside the core registers' range at both corners (plan, Clock tree) | not met in release 1.0: 249 of 340 spare flops outside the registers' 387.2 to 460.3 ps at SS (246 at FF), spare arrivals 142.8 to 677.8 ps, worst 286.1 ps from the registers within 20 um; release 1.1 puts them on the registers' leaves (not yet measured on a final database) | spare_clocks.py on a rebuild of release 1.0 (runs/release_1_1.rst) |
| SRAM clock offset (review R10) | 25 ps ahead of the registers' mean within 8 ps (plan, Clock tree) | met: every macro at both corners, farthest 7.7 ps from the target (bank 0's macro 3 at SS) (closure 6: 3 off at SS, 2 at FF) | check_macro_skew, release |
| Scan | every chain shifts | 8 chains pass | scan_shift on 6_final.odb, release |
| Revision B | two ECOs from spare cells, at most 30 gates each | 7 and 5 spare gates, no cell added, moved or resized; routed clean; 16 layers below M1 identical to revision A; frozen (placement, base layers, clock tree, pins, outline, ports) and goals (no cell added, removed, moved or resized) pass; equivalence proves the final netlist equal to the resynthesized patched RTL (11,901 registers, 300 outputs); setup +8.1 ps at SS, hold +1.5 ps at FF; release run SIGNOFF PASS (30 passed); the project's clock-tree slew and scan shift pass on it, and its SRAM clock offset misses by 0.2 ps at bank 0's macro 3 (8.2 ps against 8 at SS) | revb_eco, layer_xor, spare_report, check_macro_skew, check_clock_slew, scan_shift and signoff --release on revision B, release |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage, release |
| Mutants | 85% of 30, 70% of 20 | passes on both revisions (93.3% and 100%); survivors rows 6 and 22 (revision B: 6 and 23, the same changes), unobservable at the ports by reasoning; revision B's control-logic draw was 95% in release 1.0 (row 96), now killed by its bench patch | signoff mutants, release; signoff --only mutants at 9fddabf |

## Tools

The project needs these installed tools, and nothing from outside its own checkout:

- `signoff`, the sign-off command, configured in `signoff/pasodoble_sca.toml` (revision A) and `signoff/pasodoble_sca_revb.toml` (revision B). Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME`, with its asap7 platform, OpenROAD and Yosys.
- Verilator (the bench), Icarus Verilog (the four-state and scan shift simulations), KLayout's Python module in `$PYTHON_EXE` (the revision B layer comparison), Python 3 with pytest (the reference model's tests), and the Debian package `rumur` for the protocol models.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | What CI runs: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the four-state simulation, the flow through detailed placement (in the background, beside the function checks), the revision B hook check as soon as synthesis is done, then side by side the placed-design checks (floorplan and scan plan, `check_setup`, constraints that match nothing, `signoff run --early`), the layout checks (spare cells, SLVT share and outline) and the revision B slack reserve. The test command. The floorplan check needs legal cells and connected supplies, so the flow cannot stop at global placement. It took 23.6 minutes (9 of 9 steps passing) from a clean clone at commit bf4194f with an empty HOME, beside a sign-off run with 6 jobs, over the aim of 20 (18.0 at 989b7bc beside a tree step, 16.3 at 5f744f2 beside a detailed routing, 18.2 at 970ca1d beside a detailed routing, 18.9 at 4b73330 beside a detailed routing and a tree step, 17.6 at 82144d8 on an otherwise idle machine, 17.6 at 65df09a, 16.5 at 1cc20e5 beside a detailed routing, 17.7 at 4dc38a3, 19.6 at ececc82 held to 7 cores beside a detailed routing, 21.6 at 742742a beside a routing on shared cores). |
| `make signoff` | Builds every stage through GDS (`make final`), then runs the whole `signoff` and the project's own checks on the final layout: spare cells and the spare flops' clocks, SLVT share, outline, SRAM clock skew (revision A within the tolerance less the 2.5 ps routing margin), clock-tree slew, scan shift, the revision B reserve and the four-state simulation, and revision B's build, sign-off and checks. It fails if any of them fails. `SIGNOFF_FLAGS=--release` or `--record` (never both: a release compares its figures with the record that a run of its own wrote) is passed to both whole sign-off runs, which take 6 jobs (`SIGNOFF_JOBS`), since a job of the routing check took up to about 9 GB. The sixth closure pass took 3.1 hours for the flow on 8 threads from a fresh clone (synthesis through placement 14.7 min, tree 19.8, global route 9.9, detailed routing 73.4, the timing ECO 60.5 in one routing attempt, final 7.8) and 38 minutes for `signoff run` with 6 jobs; the seventh's ECO took 59.3 minutes and revision B's 50.6 minutes of routing. |
| `make bench` | The 12 bench runs through `signoff`. |
| `make four-state` | The four-state reset simulation in Icarus. |
| `make model` | The two Murphi models (outside CI, under two minutes). |
| `make synth` ... `make final` | Flow stages (synth, floorplan, gplace, place, cts, grt, route, eco, final), rerun when their inputs' content changes. The eco stage retunes the SRAM and port-register clocks on extracted parasitics and routes the changed clock nets, then corrects the SRAM clocks that this routing moved, repairs timing on its extraction and routes the changed nets, and makes a third pass where timing still fails. |
| `make revb` | Revision B: the RTL patch, its synthesis, and the spare-cell ECO on the final layout, written as the flow variant `revb`. `make signoff` also runs its sign-off and checks (layer comparison below M1, spare report). |
| `make handoff` | Hand-off views of both revisions (GDS, LEF, Liberty and SPEF per corner, netlists, mode SDCs), read back by `check_views.py`. |
| `make check-hooks` | Revision B hooks in the synthesized netlist. |
| `make check-placed` | Placed design against the floorplan, scan plan, constraints, spare-cell reach and outline. |
| `make check-scan` | Scan shift through every chain of the placed design. |
| `make check-revb` | At least 100 ps of setup slack at the revision B insertion points. |
| `flow/checks/spare_clocks.py DB` | Each spare flop's leaf, clock gate and arrival at both corners against the core registers' range (run by `check_spares.py --clocks` and revision B's spare report). |
| `flow/checks/net_wires.py DB... --net NAME` | A routed net's wire by layer in one or more databases. |

Results go under `build/`, which is not committed. The flow runs on 14 threads (`NUM_CORES` in `flow/config.mk`; revision B's `REVB_THREADS`), since detailed routing needed about 30 GB of memory on 8 threads and only one routing run fits on this machine at a time. The runs recorded before that setting used 8 threads.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, budgets and the protocol models' results.
- `doc/interface.rst`: ports, registers, timing at the ports and what each reset does.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: what chip integration needs (pins, clocks, resets, supplies, budgets, scan, views, misses).
- `runs/`: the table of runs and a record of each run that decided something.

## Status

Release 1.0 is the layout of the seventh closure pass, RTL of d4b50bf and flow of commit 1cc20e5, with the figures of the release run at commit eb80be3 (runs/release_1_0.rst). The RTL is frozen (see *Pasodoble-SCA plan*, section RTL freeze), and was changed after the freeze for the five causes that the first pass's reports named (commit d4b50bf). Closed in this state: the specification, reference model and protocol models; the RTL; the self-checking bench (12 runs, all passing, on RTL and on the synthesized and final netlists); coverage and mutants above their bars; the floorplan, power grid, spare cells, scan, clock tree, routing and timing ECO scripts; revision A signed off with every own check passing; revision B signed off, its ECO, layer comparison, spare report, clock-tree slew and scan shift passing; the hand-off views of both revisions. `signoff/pending` lists two items, revision B's SRAM clock offset and the current flow's spare flop clock-pin slew at TT (below).

Weaknesses and misses that stay:

- Revision B misses the plan's SRAM clock offset at bank 0's macro 3 by 0.2 ps at SS (8.2 ps from the target against 8; revision A 7.7 ps), run by hand on its final database and listed in `signoff/pending`. Revision B changes no cell and cannot move the macro's clock; its new routing and extraction move it by 0.5 ps. `make signoff` now runs this check, the clock-tree slew and the scan shift on revision B too (revb-checks).
- Sign-off's clock-pin slew at TT is open for release 1.1: the layout of commit 233ae37 read 73.1 ps at `spare_sdfh_300` against 60 ps (4 of 12,209 pins over, both modes, both revisions), and no layout of the current flow has been read. The current flow's hold on these pins has been measured in parts only: the global routing stage on a rebuilt tree database (worst spare flop pin 50.3 ps at SS on the placement estimate), and the timing ECO's later passes run by hand on a routed rebuild of commit 233ae37, after which the worst spare flop pin read 50.6 ps at SS and 44.2 ps at TT (run record Release 1.1, section Spare flop clock slew). The ECO holds these pins to 56 ps at SS; the 6 ps left at TT rests on a TT to SS ratio of 0.95 to 0.96 read at three routed pins (*Pasodoble-SCA plan*, section Clock tree). The ECO's first pass judges the nets that it changes on an Elmore estimate before it routes them; only the second pass reads them routed. The 56 ps limit leaves the ECO fewer repeater sizes for bringing an early spare group into the registers' range, so more spare flops may stay outside it; `check_spares --clocks` has not been run on a layout of the current flow.
- Hold at FF is met by 1.5 ps in both revisions (bank 0's macro enable register into its macro 1). The ECO repaired hold while the timer read the macros that its retune had rewired without their input wire, so it saw their clocks early; on the routed wires bank 0's macros 1 and 3 came out 6 to 7 ps later than the retune read (run record Seventh closure pass). A top timed flat can read hold inside a block a few picoseconds worse than the block alone, so a top should time this path flat.
- The SRAM clock offset passes with 0.3 ps to spare at bank 0's macro 3 (7.7 ps from the target against 8 ps), for the same cause.
- Revision B's routing and the timing ECO's take the wires off the nets whose wires meet a scan flop's strip pin across a routing-cell line from its access point, which has ended the DRT-1231 stops in three routing runs so far (sixth and seventh passes, revision B). That is three results, not a proof.
- Two mutants survive in both revisions (revision A rows 6 and 22, revision B rows 6 and 23 of `mutants.csv`, the same two changes). Row 22 removes the reset of the tracker's registered slot strobe, so a strobe sampled at the last edge of the internal core reset adds one to every age. After a core reset no context is refreshed and a refresh sets its own age to 0, so no strobe before the first refresh shows at the ports (*Pasodoble-SCA interface*, section Resets). The reset_core run drives the strobe over the release up to each edge around it and passes with and without that mutant. Row 6 resets the vector buffer's head marker register to 0x002; it is loaded from the cleared marker array at the first edge after the internal release, and until then the buffer is empty, so the issue unit commits nothing. Neither shows at the ports by this reasoning, which no tool has proved (signoff's proof for each mutant stops at its 8-frame limit). Revision B's third survivor of release 1.0 (row 96, an age bit of context 2 inverted, 95% on the control-logic draw) is killed by the age-hold check in its bench patch's window run, and that draw now scores 100% on both revisions (`signoff run ... --only mutants`, both revisions, at commit 9fddabf's bench).
- The SRAM views are typical only, so paths through the macros and their power are estimates.
- Every spare flop is on the core clock; none is on `apb_clk`, although the architecture places spare flops on the leaves of both domains. The APB domain has 58 flops, and a metal-only change in it would have no spare flop on its own clock.
- Release 1.1's third tree holds the input port registers within 20 ps of the clock's mean with 7 port groups (release 1.0: 2), and takes 3,721 hold buffers at the tree and global route against release 1.0's 3,700; its setup after the tree's repair is -14.8 ps (release 1.0: -1.1) and at global route before repair -20.3 ps (release 1.0: -18.2) (runs/release_1_1.rst). On its placement estimate, 7 far spare flops read outside the core registers' range at each corner until the timing ECO's spare branch step takes them on the extracted wires; no final database has been measured yet.
- An event in the same cycle as a STATUS[2] clear cannot be shown at the ports. A clear-wins register behaves as the event-wins register with the clear one cycle later, and the specification fixes neither the cycle at which the clear reaches the core (it crosses a synchronizer) nor the cycle of a saturation event within a vector. Revision B's arith run checks that a clear swept over a saturating vector switches the flag once, and only equivalence covers which side wins.
- The release is three `make` calls in one clean clone, not one `make signoff`: `make signoff SIGNOFF_FLAGS="--release --record"` is not a valid call, since a release compares its figures with the record that a run of its own writes. That call ran the project checks; revision A's release run then ran with 3 jobs beside revision B's recording run, and revision B's release run after it (runs/release_1_0.rst). Revision B's SRAM offset, clock-tree slew and scan shift were run by hand on its database and are part of `make signoff` only from commit 09ccf3b on.
