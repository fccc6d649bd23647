Fourth closure pass
===================

The fourth closure pass rebuilt the block from global placement through GDS
on 8 threads (``python3 flow/scripts/run_flow.py --to place``, then ``--to
cts`` and ``--to final``), with the RTL of commit d4b50bf as before and the
synthesis and floorplan of the third pass (their stamps were current). The
flow is that of commit 15ce91b for every stage up to the tree, and of commit
0c0106f for the timing ECO. New since the third closure pass:

* the scan_out buffers stand at their port pins (ed76ea2)
* the timing ECO reads the constraints after the extracted parasitics
  (f6115d9), and its clock retune builds no port clock buffer of its own
  (8cd62c8)
* the tree step gives the port registers that no nearby leaf brings to the
  clock's mean a clock buffer of their own, fed from the tree net that puts
  the group nearest the mean (15ce91b)
* the timing ECO trims those buffers' sizes on the extracted wires where a
  group stands within 8 ps of sign-off's limit (0c0106f); no group did

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global placement, placement
     - 6.5 and 8.4 min
     - new placement (the scan stitch changed)
   * - tree
     - 26.0 min
     - setup / hold +2.66 / +10.00 ps after repair; 4,694 hold buffers; 337
       spare flops on 111 buffers, 61 fed at the tap; 17 SRAM clock buffers,
       12 fed from earlier nets; 81 port registers moved to nearer leaves;
       4 port clock groups (45 registers)
   * - global route
     - 16.0 min
     - setup WNS +0.79 ps, hold +10.02 ps, overflow 0, 696 hold buffers
   * - detailed route
     - 79.3 min
     - 0 violations, 1,394,213 um of wire
   * - timing ECO, first pass
     - 96.8 min
     - see below; no second pass was needed
   * - final
     - 8.3 min
     - GDS, SPEF, final report

The tree step took twice as long as before because each port group's tap and
sizes are chosen by 18 estimates of the whole design.

Port clock groups
-----------------

On the third pass the export registers behind ``cov_tready`` stood among gated
leaves, and every ungated leaf within 60 um hung from the far end of one long
trunk net (``clknet_4_15_0_clk_regs``, 9 leaves, 46 fF). A comparison of the
placement estimate with the extracted wires on that pass's routed database
(same cells, same tree) showed the leaf's input slew at 57 ps estimated and
106 ps extracted, so the group that the tree step put 22 ps after the mean
was timed 61 to 74 ps after it once routed. The tree step now builds a buffer
at each stranded group's centre with a feed at a tap of the tree::

    post_cts: 16 port registers on port_clock_buffer_0 (BUFx12f_ASAP7_75t_L) fed by port_clock_feed_0 (BUFx12f_ASAP7_75t_L) from clknet_3_2_0_clk_regs: +8.8 ps from the mean, was +61.2
    post_cts: 16 port registers on port_clock_buffer_1 (BUFx12f_ASAP7_75t_L) fed by port_clock_feed_1 (BUFx12f_ASAP7_75t_L) from clknet_3_2_0_clk_regs: +11.4 ps from the mean, was +61.7
    post_cts: 3 port registers on port_clock_buffer_2 (BUFx6f_ASAP7_75t_L) fed by port_clock_feed_2 (BUFx12f_ASAP7_75t_L) from clknet_3_2_0_clk_regs: +4.6 ps from the mean, was +62.7
    post_cts: 10 port registers on port_clock_buffer_3 (BUFx12f_ASAP7_75t_L) fed by port_clock_feed_3 (BUFx12f_ASAP7_75t_L) from clknet_3_7_0_clk_regs: +22.9 ps from the mean, was +83.6

In this run the groups were measured by their late arrival against a mean of
midway arrivals (early and late), and so aimed about 5% of the latency early.
Commit ececc82 measures them as the mean and sign-off do; on this pass's
placed design, in a scratch work area at 4 threads, it puts the four groups at
+1.7, -2.5, -1.3 and -1.8 ps from the mean in the estimate. That version has
not been routed. On the extracted wires before the ECO the groups stood at::

    eco_clock: port_clock_buffer_0 ... carries 16 port registers, worst 21.4 ps from the mean
    eco_clock: port_clock_buffer_1 ... carries 16 port registers, worst 19.9 ps from the mean
    eco_clock: port_clock_buffer_2 ... carries 3 port registers, worst 28.0 ps from the mean
    eco_clock: port_clock_buffer_3 ... carries 10 port registers, worst 4.4 ps from the mean

In sign-off at SS (the ``sink`` arrivals of ``timing/func/SS/sta.tsv`` against
the mean of 394.1 ps) the four groups stand at -21.0, -19.4, -28.8 and -2.9 ps:
the first three early by about the 20 ps that the late-arrival aim put in,
and the export group near the mean. This is the case for ececc82's aim.

Timing ECO
----------

On the routed database, before the repair (flow constraints, extracted)::

    eco_timing: before slow max worst -1.25 tns -1.25
    eco_timing: before fast min worst -0.52 tns -0.88
    eco_clock: 16 SRAM clocks outside 6.0 ps or over 65.0 ps of slew try delay chains
    eco_clock: 4 delay buffers at SRAM clock pins
    eco_clock: 21 port registers moved to other leaves

The repair inserted 42 buffers on 35 slew or capacitance nets, swapped one cell
to a faster threshold voltage and inserted 86 hold buffers (132 new cells, 18
of another master, wires taken off 1,945 nets). The first routing attempt
stopped after 30 minutes with DRT-1231 at
``g_lane[0].u_lane/g_result[1].result_q[33]$_DFF_P_/D``, a pin on a net the
ECO had not touched; run_flow took that net's wires off too, and the second
attempt routed to 0 violations. The report step then read::

    eco_timing: after slow max worst 2.63 tns 0.00
    eco_timing: after fast max worst 164.16 tns 0.00
    eco_timing: after slow min worst 20.88 tns 0.00
    eco_timing: after fast min worst 2.82 tns 0.00

Sign-off
--------

``signoff run signoff/pasodoble_sca.toml --record -j 6`` on the final database
took 34 minutes (drc 2,038 s of it) and ended in SIGNOFF FAIL with 26 items
passing::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/*/FF: nothing fails under the pending row pasodoble_sca:slack:hold/*/FF: remove the row
    FAIL  clocks       14 of 17 items passed
            fail slew/func/TT: 62.774 ps (at most 60), spare_sdfh_164/CLK; 2 of 12209 pins over
            fail slew/shift/TT: 62.774 ps (at most 60), spare_sdfh_164/CLK; 2 of 12209 pins over
            fail pending/port_skew/*/*/core_clk: nothing fails under the pending row pasodoble_sca:clocks:port_skew/*/*/core_clk: remove the row

.. list-table:: Worst slack from ``signoff run`` (ps)
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup
     - +2.6
     - +115.8
     - +164.2
   * - func hold
     - +21.3
     - +12.1
     - +2.8
   * - shift setup
     - +4,488.3
     - +4,642.2
     - +4,719.7
   * - shift hold
     - +21.3
     - +12.1
     - +2.8

TNS is 0 everywhere. Hold and the port-register skew are met, so their two
pending rows were removed: the worst port register is now
``u_unpack/write_data[120]`` at 38.5 ps from the mean at SS (37.8 at TT, 38.8
at FF, limit 44.4), and the export group, 49.5 ps on the third pass, is no
longer the worst. The one new failure is clock-pin slew at TT on two spare
flops: ``spare_clock_buffer_5``, a BUFx4 that the tree step gives eight spare
flops spread over 30 um, tapped on ``clknet_1_1_1_clk_regs``, gives
``spare_sdfh_164/CLK`` 62.8 ps against 60. Timing repair leaves clock nets
alone. The timing ECO now upsizes such buffers on the extracted wires
(eb4d7d2); on this database, with its SPEF loaded in a session of its own, only
``spare_clock_buffer_5`` qualifies, BUFx4 to BUFx6f, from 86.4 to 63.2 ps at
the worst loaded corner. That change has not run in a flow; the row
``pasodoble_sca:clocks:slew/*/TT`` in ``signoff/pending`` holds the miss.

With the two rows removed and the slew row added,
``signoff run signoff/pasodoble_sca.toml --only slack,clocks --out
build/signoff_s6_pending -j 6`` on the same database read ``PASS slack 36 of
36`` and ``OPEN clocks 14 of 16`` (only the pending slew row), ending in
SIGNOFF PARTIAL, not signed off. Every other item passed in the whole run,
so one pending row is what stands between this database and a pass; a whole
run against the updated list was not made.

Other figures: DRC passes (0 violations beyond a stock block's rules), IR drop
1.01% on VDD and 1.53% on VSS at TT, power 167.5 mW, 79,859 placed cells,
routing 0 violations, lvs and equivalence pass. The hold buffers number 5,476
(4,694 from the tree step, 696 at global route, 86 in the ECO), counted as the
cells named ``hold<N>`` in ``6_final.def``. The same count on the third pass's
netlist gives 5,499; the 3,318 published for that pass counted only the
top-level names and missed those inside modules.

The project's own checks on the same database (``make -f flow/flow.mk
flow-final-checks``, ``make four-state``): spare cells (2.13%, farthest
logic cell 15.9 um), SLVT share (0.5%), utilization (46.28% at the start) and
scan shift (8 chains) pass, and the four-state simulation passes.
``check_macro_skew`` fails on 1 of 17 macros at SS (bank 3's macro 3, -33.9 ps
against -25 within 8) and 3 at FF (bank 3's macros 0, 2 and 3, -16.0 to
-16.9 ps), against 5 and 6 on the third pass. ``check_clock_slew`` fails on 99
of 15,363 tree pins at SS (worst 151.6 ps at ``spare_clock_buffer_107/A``) and
78 at FF (worst 156.2 ps at ``spare_clock_feed_8/A``).

Hand-off views
--------------

``make -f flow/handoff.mk handoff-a`` on this database wrote revision A's
views and ``check_views.py`` passed: nominal port slacks of the Liberty model
within 2.1 ps of the block's at every corner in both modes (margin 10 ps).
