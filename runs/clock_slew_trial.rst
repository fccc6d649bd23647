Clock tree slew trial
=====================

The constraints hold every clock path to 75 ps at every corner from commit
5534f25 on (sign-off's 60 ps at the register clock pins at TT, times the slow
corner's 1.25). On the third closure pass's tree, 81 tree pins exceed 75 ps at
SS on placement estimates, the worst 161.7 ps, for three causes:

* TritonCTS's own trunk nets: ``clknet_4_7_0_clk_regs``, one BUFx24 driving
  nine BUFx24 leaf inputs over 60 um, reads 106 to 109 ps at the far leaves,
  and ``clkbuf_leaf_4_clk/A`` 137.1 ps (182 ps routed on the second closure
  pass).
* The spare flops' feeds. Eleven BUFx8 feeds and two spare buffers tap the far
  end of ``clknet_1_1_1_clk``, 85 um from its driver (128 to 140 ps there).
* SRAM clock buffers sized BUFx2 on the 25 fF macro pin (161.7 ps at
  ``macro_clock_buffer_15/Y``).

Four trials of the tree stage ran on that pass's placed design, at 4 threads
each, with changed copies of ``post_cts.tcl`` and ``macro_clock_feed.tcl``
and TritonCTS's leaf buffer set to BUFx12 (``CTS_ARGS=-sink_clustering_enable
-repair_clock_nets -sink_clustering_buffer BUFx12_ASAP7_75t_L``). The copies
split a slow net's loads and give the far half a buffer of its own, tap the
spares only on leaf nets that drive registers (two to a net, with a BUFx8 feed
every 60 um), and keep SRAM clock buffers at BUFx6f or larger.

.. list-table:: Slow corner, placement estimates
   :header-rows: 1

   * - Tree
     - Pins over 75 / 70 ps, worst
     - SRAMs off at SS / FF
     - Register latency at SS, spread
     - Setup / hold after the step (ps)
   * - pass as built
     - 81 / not counted, 161.7 ps
     - 3 / 6
     - 372 to 449 ps, 76.6 ps
     - +2.07 / +10.00
   * - trial 1: all three changes
     - 0 / 0, 58.7 ps
     - 5 / 12
     - 353 to 483 ps, 129.3 ps
     - +3.41 / +10.01
   * - trial 2: a copy of the driver in place of a new stage
     - 6 / 8, 120.6 ps
     - 6 / 13
     - 358 to 445 ps, 86.9 ps
     - +0.26 / +10.02
   * - trial 3: spares on any net, two to a net
     - 1 / 3, 75.2 ps
     - 6 / 7
     - 355 to 489 ps, 133.7 ps
     - +2.23 / +10.01
   * - trial 4: trial 3 with spares on leaf nets
     - 0 / 0, 64.8 ps
     - 5 / 10
     - 353 to 483 ps, 129.3 ps
     - +3.92 / +10.01

Trial 4 meets the slew limit but is not taken into the flow. Each split adds a
stage under a net that TritonCTS had balanced, so the latest registers (the
lane 1 completed registers' gated trees, split two or three times) end 40 ps
later, the latency spread grows by 53 ps, and more SRAMs miss their offset,
bank 3 by up to 54 ps. Trial 2's copies of the driver kept the spread but
pushed their long wires onto the net above, which then needed splitting in
turn. No port register moved in any trial, and the spare flops' clocks reach
637 ps at SS behind up to six feeds. The fast corner, shift mode and routed
slews were not measured. A fix must rebalance after the splits, or place a
driver's copy partway along the net so that the net above settles.
