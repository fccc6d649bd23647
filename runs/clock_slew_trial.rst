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

Slew at the tree step, second attempt
-------------------------------------

On the fourth closure pass's final layout ``check_clock_slew`` still read 99
tree pins over 75 ps at SS (worst 151.6 ps) and 78 at FF. The same placed
design, taken through the tree step again in a scratch work area at 4
threads, had 103 pins over 70 ps at SS on the placement estimate, for four
causes:

* TritonCTS's last H-tree level drives up to 15 clusters. Its leaf buffers sit
  where the macros pushed them, so one BUFx24 drives 7 to 27 BUFx24 inputs
  over 70 to 220 um of M5 (54 pins; ``clkbuf_leaf_4_clk/A`` 140.1 ps on
  ``clknet_1_1_1_clk``). The bare tree alone has 53 pins over 70 ps.
* The spare flops' BUFx8 feeds drive up to 188 um alone (33 pins;
  ``spare_clock_buffer_110/A`` 162.2 ps).
* SRAM clocks delayed with weak buffers and long feed wires (15 pins; a BUFx2
  output at 161.7 ps).
* One clock gate input, ``u_out_gate/u_icg/CLK``, at 81.4 ps.

No TritonCTS option alone clears the first cause on the bare tree: BUFx12
leaf buffers left 22 pins over 70 ps (worst 112.3 ps), ``-distance_between_buffers
40`` 36, ``-max_slew 60e-12`` with BUFx12 leaves 22, and smaller clusters
(size 10, diameter 30) 28 to 82 with the register latency spread at 111 to
144 ps.

The tree step now fixes the tree builder's slow nets without adding a stage
(``flow/scripts/tree_slew.tcl``): each net over 62 ps tries its driver moved
toward its loads, or a copy of the driver on the same input net that takes
the far group of loads, and keeps the fix that moves its loads' arrival
least. The spare flop groups tap the nearest tree net with slew to spare (two
groups a net at most), and long feeds, SRAM feeds and port-group feeds reach
their buffer through BUFx8 repeaters at most 40 um apart. SRAM clocks that
are still early get BUFx4 delay buffers in front of their clock buffer
instead of weak buffers, and every SRAM and port-group setting over 62 ps is
ranked behind every setting within it. The port groups are aimed at both
corners, each against its own mean, with a reach of 160 um and BUFx4 delay
buffers where no tap comes within 5 ps.

.. list-table:: Tree step, placement estimate, SS / FF
   :header-rows: 1

   * - Figure
     - As built (fourth pass's flow)
     - Slew fix (t3)
     - With port groups (t5)
   * - Tree pins over 75 ps
     - 86 / 65
     - 0 / 0
     - 0 / 0
   * - Tree pins over 70 ps
     - 103 / 74
     - 0 / 0
     - 0 / 0
   * - Worst tree slew (ps)
     - 162.2 / 148.9
     - 61.1 / 59.0
     - 61.1 / 59.0
   * - Register latency spread (ps)
     - 87.6 / 69.9
     - 72.8 / 50.3
     - 72.8 / 50.3
   * - SRAMs off their offset
     - 2 / 3
     - 2 / 2
     - 2 / 2
   * - Worst SRAM offset error (ps)
     - 9.6 / 11.6
     - 11.5 / 9.2
     - 11.5 / 9.2
   * - Port groups built
     - 4
     - 1
     - 2
   * - Farthest ``cov`` port register from the mean (ps)
     - -14.0 at SS
     - +34.4 / +27.2
     - -16.4 / -10.8
   * - Setup / hold after the step (ps)
     - +2.66 / +10.00
     - +3.42 / +10.02
     - -1.08 / +10.01
   * - Hold buffers
     - 4,623
     - 3,280
     - 3,353

Trial t3 built only one port group: every tree net within 80 um of the
export registers put them between +46 and +94 ps late or over 100 ps early,
and a relayed wire costs about 0.8 ps a micron at SS. In t5 the export group
taps ``clknet_copy_36`` 36 um away through a BUFx12f feed and five BUFx4
delay buffers into a BUFx24, +0.6 ps from the mean at SS and +0.2 ps at FF.
Its setup miss after the step is a half-cycle path from the core reset
synchronizer's falling-edge flop to ``u_export/cov_tvalid``, which lost about
30 ps once that register was clocked at the mean rather than 30 ps late;
global routing's repair recovers it.

Two other trials failed. BUFx12 leaf buffers with a strict 62 ps limit and
no repeaters (t1) met the slew but left 9 SRAMs off their offset at SS and 14
at FF, and relaxing the tap limits to 66 ps (t4) left 2 pins over 75 ps. Trial
t2, t3 without the SRAM delay buffers, left bank 3's macro 3 72.1 ps early.

Global routing on t5 (4 threads, 14.3 min) ended with setup WNS +1.76 ps,
hold +10.02 ps, overflow 0 and 349 more hold buffers (651 on the fifth
closure pass's tree). On global-route parasitics the worst tree pin reads
72.5 ps at SS (``clkbuf_leaf_0_clk/A``), 0 over 75 ps and 4 over 70, and
63.4 ps at FF. The SRAM offsets do not move: bank 1's macro 3 (-33.1 ps) and
bank 3's macro 0 (-36.5 ps) are off at SS, bank 3's macro 0 and the buffer
macro at FF, for the timing ECO's retune to take up.

Not measured: shift mode, the slews on routed and extracted wires, and a
sign-off run. Each stranded port group costs several minutes of the tree step
(the step's script took 1,619 s in t5).
