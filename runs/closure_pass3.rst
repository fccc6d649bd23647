Third closure pass
==================

The third closure pass rebuilt the block from synthesis through GDS on 8
threads (``python3 flow/scripts/run_flow.py --to final``), with the RTL of
commit d4b50bf as before. The flow is that of commit 74ece0f for every stage
up to the timing ECO's first pass. New since the second closure pass:

* the constraints hold every clock path to 75 ps at every corner (5534f25)
* the spare flops' clock buffers get a BUFx8 feed at taps more than 20 um away
  (97f51e8, 5534f25)
* the tree step aims each SRAM clock at both corners (01bb53b) and moves port
  registers only onto leaves with fewer sinks than the largest (e236055)
* the timing ECO retunes the SRAM clocks and the port registers' clocks on the
  extracted parasitics before its repair (74ece0f)

The first ECO pass left hold at FF failing on its own new wires. A second
pass (bd872b2) then ran on a copy of the results, from the first pass's routed
database, with run_flow's own code (``route_eco``). Sign-off ran on the first
pass's final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 1.6, 1.4, 6.1 and 7.4 min
     - as on the second closure pass
   * - tree
     - 12.4 min
     - setup / hold +2.07 / +10.00 ps after repair; 4,632 hold buffers; 337
       spare flops on 115 buffers, 63 of them fed at the tap (farthest tap
       187.2 um); 11 SRAM clock buffers fed from earlier nets; 268 port
       registers moved, leaves capped at 30 sinks
   * - global route
     - 15.6 min
     - setup WNS +0.03 ps, overflow 0 (17.97% usage), 677 hold buffers
   * - detailed route
     - 90.7 min
     - 0 violations, 1,394,833 um of wire
   * - timing ECO, first pass
     - 66.4 min (routing 60.0)
     - see below
   * - final
     - 8.6 min
     - GDS, SPEF, final report

The tree stage was run again at 4 threads with the shared clock helpers
(374c2ee) on the same placed design, and wrote a database with the same
checksum.

Timing ECO
----------

On the routed database, before the repair::

    eco_timing: before slow max worst -32.03 tns -60.33
    eco_timing: before fast min worst -8.08 tns -63.91
    eco_clock: 14 SRAM clocks outside 6.0 ps or over 65.0 ps of slew try delay chains
    eco_clock: 4 delay buffers at SRAM clock pins
    eco_clock: 12 port registers moved to other leaves, 10 without a leaf in reach
    eco_clock: 10 port registers on port_clock_buffer_0 from clknet_4_15_0_clk_regs, 8.5 ps from the mean

The repair then fixed 9 setup endpoints (u_export's cross1 beat registers,
-32.8 ps) with three cells swapped to a faster threshold voltage, 22 slew nets and 52 hold endpoints (66 hold buffers).
Routing took one attempt. After it, hold at FF read -7.69 ps on the flow's
constraints and -6.67 ps in sign-off, at 6 endpoints: the ten export
registers behind ``cov_tready`` that the retune put on a buffer of their own.
The retune had timed that buffer's new wires without parasitics, and routed
it gives 66.9 ps at FF from its input, which put the group 53 ps after the
mean instead of 8.5 ps::

    66.89  318.47 ^ port_clock_buffer_0/Y (BUFx4_ASAP7_75t_L)
     0.91  319.38 ^ u_export/out_side_q[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
           -7.69   slack (VIOLATED)

The second pass ran on a copy of the results. Its repair found 17 hold
endpoints and inserted 11 hold buffers, and its routing took 54.3 min to 0
violations. On the flow's constraints it then read::

    eco_timing: after slow max worst -13.81 tns -13.81
    eco_timing: after fast min worst 4.81 tns 0.00

Hold at FF is met there, but setup at SS now misses by 13.8 ps; the path was
not read, and the likely cause is the new hold buffers on ``cov_tready``'s
paths, whose 445 ps input budget leaves the export registers little room with
their clock 53 ps off the mean. The session then failed at its end, because
``eco_timing.tcl`` was edited while it ran, and the run was stopped in its
next routing attempt; this database was not signed off and is not kept in
``build/flow``. The port clock buffer of the first pass is the common cause of
the hold and setup misses and of the port skew, so the retune no longer
gives port registers a buffer of their own; a register with no better leaf
within 40 um stays where it is.

SRAM clocks
-----------

.. list-table:: ``check_macro_skew`` on the final databases
   :header-rows: 1

   * - Database
     - Off at SS
     - Off at FF
   * - second closure pass
     - 10 of 17 (-34.3 to -55.8 ps against -25)
     - 7 of 17
   * - third, first ECO pass
     - 5 of 17 (-35.0 to +1.4 ps)
     - 6 of 17 (-7.0 to -14.8 ps)

Where the retune resized a feed, the feed's long net was routed again and the
prediction missed: bank 3's macro 1 was timed at -26.7 ps at SS and came out
at +1.4 ps.

Clock slew
----------

``check_clock_slew`` now has a limit and fails on it: 101 of 15,355 tree pins
exceed 75 ps at SS and 82 at FF. The worst are a spare buffer's input
(152.8 ps), the SRAM and spare feeds that tap ``clknet_1_1_1_clk`` 85 um from
its driver (142 to 145 ps), and TritonCTS's own leaf inputs
(``clkbuf_leaf_4_clk/A`` 142.5 ps). The trial of the tree stage on this pass's
placed design is in the run record Clock tree slew trial. Sign-off's own
clock-pin slew at TT and the electrical item's slew now pass.

Sign-off
--------

``signoff run signoff/pasodoble_sca.toml --record -j 6`` on the first ECO
pass's final database took 41 minutes (drc 2,446 s of it) and ended in
SIGNOFF FAIL with 25 items passing::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row pasodoble_sca:electrical:slew/*: remove the row
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.006673 ns (at least 0), cov_tready to u_export/out_side_q[6]$_SDFFE_PN0P_/D; 6 of 28616 endpoints miss
    FAIL  clocks       15 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row pasodoble_sca:clocks:slew/*/TT: remove the row
            fail port_skew/func/SS/core_clk: 0.049462 ns (at most 0.044445), u_export/skid_valid_q$_SDFF_PP0_/CLK at 0.4447, mean 0.3953; 10 of 814 port registers over

.. list-table:: Worst slack from ``signoff run`` (ps)
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup
     - +1.6
     - +144.4
     - +196.0
   * - func hold
     - +11.3
     - +1.8
     - -6.7
   * - shift setup
     - +4,490.1
     - +4,642.3
     - +4,721.5
   * - shift hold
     - +11.3
     - +1.8
     - -6.7

Compared with the second closure pass, the two rows that no longer fail were
removed from ``signoff/pending``: no pin exceeds Liberty's slew (the spare
clock feeds) and no register clock pin exceeds 60 ps at TT (worst 52.6 ps, the
leaf cap). The port skew at SS is 49.5 ps (60.6 ps before), and TT and FF now
pass. IR drop is 1.01% on VDD and 1.52% on VSS, power 167.5 mW, placed cells
79,825 with 3,318 hold buffers. The project's own checks on the same database:
spare cells, SLVT share (0.4%), utilization and scan shift (8 chains) pass, and
the four-state simulation passes; ``check_macro_skew`` and
``check_clock_slew`` fail as above.
