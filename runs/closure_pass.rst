Closure pass
============

The closure pass rebuilt the block from synthesis with every fix that the first
full pass's reports called for and that could be judged before routing:
registered export decisions and ports and plain lane registers in the RTL
(commit d4b50bf), the fixed outline, the rebuilt supply grid, the scan enable
tree and spare flops off the chain ends, the scan chains reordered by clock
leaf, the SRAM clock buffers at their pins with a target offset, and port
registers moved to leaves near the clock's mean. Its tree and global-route
stages ran with the flow of commit d0e9fd8, on 8 threads, and this record ends at
global route. Detailed routing was started on the global-route database.

Tree stage
----------

The first try of the tree stage stopped in the tree step's own legalization:

::

    [INFO DPL-0035]  clkbuf_leaf_156_clk_regs
    [INFO DPL-0035]  clkload136
    [ERROR DPL-0036] Detailed placement failed.

The leaf's four sinks were spare flops on both sides of two abutting bank
macros (x = 111.9 and 186.1 um), so the builder put its BUFx24 at x = 149.8 um
on the macros' shared edge, more than 27 um from any row. The spare flops are
now held off the tree while it is built and each joins its nearest leaf
afterwards. The second try stopped in the port-register step
(``invalid command name "clkbuf_3_1__f_apb_clk"``), because the scan reorder,
sourced in the same scope, had overwritten the leaf list; it now runs in a
scope of its own. A third try with the SRAM tap search widened to 150 um
placed two bank 3 macros 143 and 122 ps late and was stopped; the search was
set back to 60 um.

.. list-table:: SRAM clock against the registers' mean, slow corner, placement parasitics (target -25 +/- 8 ps)
   :header-rows: 1

   * - Macros
     - Offset
   * - 11 of 17
     - -32.4 to -6.8 ps (8 of them within the target)
   * - bank 2 macro 2, bank 1 macro 2
     - +44.9, +23.5 ps
   * - bank 3 macros 0 to 2
     - +89.8, +61.7, +89.0 ps
   * - bank 3 macro 3
     - -82.2 ps (tapped from a level-1 net)

No tap within 60 um of bank 3's macros gives an arrival near the target, so
their write pins need more hold buffers and their read paths lose setup slack;
the routed figures decide whether this holds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First full pass
     - Closure pass
   * - Synthesized cells (area with macros)
     - 68,491 (54,018 um2)
     - 66,387 (54,091 um2)
   * - Starting utilization on the fixed outline
     - 46.1%
     - 46.3%
   * - Setup WNS at SS, detailed placement
     - +7.2 ps
     - +16.7 ps (``u_issue`` to ``u_tracker``)
   * - Setup / hold WNS after the tree's repair
     - +0.77 / +10.00 ps
     - +2.76 / +10.02 ps
   * - Hold buffers after the tree (cells named ``hold*``)
     - 14,056
     - 5,848
   * - Hold buffers after global route
     - 16,941
     - 7,123
   * - Setup / hold WNS at global route
     - not recorded
     - +3.68 ps (``u_tracker/strobe_q`` to ``others_fresh_q``) / +6.83 ps (lane to bank 0 macro 2)
   * - Global route overflow, usage
     - 0, 17.7%
     - 0, 18.0%
   * - Slew misses at global route (flow estimate)
     - 3
     - 56
   * - Global route stage time
     - 41 min
     - 21.3 min
   * - Placed cells at global route (without taps)
     - 88,725 at the end
     - 81,221

The repair's own log lines undercount hold buffers: on the first pass they
summed to 7,546 (4,075 + 586 + 2,885) while 16,941 cells named ``hold*`` were
in the database, since the stock flow leaves out the delay cells and each
repair builds a chain of BUFx2.

Cells by kind
-------------

.. list-table:: Placed cells by kind (taps and fillers left out)
   :header-rows: 1

   * - Kind
     - First full pass, final
     - Closure pass, global route
   * - Logic from synthesis, scan flops included
     - 60,103
     - 62,108
   * - Placement and timing repair buffers, port buffers
     - 8,481
     - 8,314
   * - Hold buffers
     - 16,941
     - 7,123
   * - Clock tree buffers and dummy loads
     - 1,081
     - 967
   * - Scan enable tree
     - 8
     - 652
   * - Spare cells and their ties
     - 2,094
     - 2,040
   * - SRAM macros
     - 17
     - 17
   * - Total
     - 88,725
     - 81,221

Not done in this record
-----------------------

Detailed routing, the timing ECO stage, the final stage and a whole sign-off
run had not finished when this record was written, so every routed figure of
the README's target table still comes from the first full pass. The issue-unit
path into the bank macro registers is still decided in one cycle, and it was
the worst path after the first pass's routing. The spare flops hang straight on
their nearest leaf nets, and the global-route report shows one spare flop at
714.7 ps of clock latency against 372.9 ps at the earliest register. On the
global-route database the spare flops stand a median 35 um and up to 197 um
from the leaf buffer they hang on, and one leaf took 49 spares. Many spares
stand where every nearby register is behind a clock gate, and gated leaves are
not offered, so choosing the leaf by its nearest register instead gave up to
189 um, and a cap of three spares a leaf pushed the farthest to 464 um (both
tried on a copy of that database, not kept). The tree step now gives the spares
buffers of their own, one BUFx4 for each group of up to eight within 30 um,
tapped from the nearest net of the ungated tree. On the same copy that gave 115
buffers, every spare within 27 um of its buffer (median 11.7 um) and every tap
within 74.8 um, and the buffers legalized. This pass's routing still carries
the long hookups, so its clock-tree slew decides whether it passes.

The detailed routing started on this pass's global-route database was
stopped in its second iteration and left no database. The second
closure pass (run record Second closure pass) rebuilt the block from this
pass's placement through GDS instead.
