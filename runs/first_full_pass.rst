First full pass
===============

This run takes the placed two-lane design (RTL c57661d, frozen) through the
clock tree, global and detailed routing, the timing ECO and GDS, with spare
cells and scan, and then runs the whole sign-off on it. The flow ran with
``make final`` (``flow/scripts/run_flow.py``) on 8 threads. A second copy of
the same flow without spare cells ran beside it, one stage ahead, as a check
on each stage and as a fallback database. Its figures are given as "without
spares".

Clock tree
----------

The first tree of the day hung each SRAM clock pin on the nearest leaf of any
tree. Four macros then sat on leaves of the clock-gate tree and were clocked
about 120 ps before the flops around them, and hold repair stopped with a
violation left:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1365 hold buffers.
   worst slack max 0.76
   worst slack min -45.99

Taking only ungated leaves moved those macros onto the register tree but left
hold at -67.3 ps after 1,979 buffers, stalled on the same scan input
(``u_export/read_pointer_q[2]/SI``). Its capturing leaf,
``clkbuf_leaf_153_clk_regs``, stands 128 um from its parent buffer and
arrives 73 ps later than its siblings at the fast corner, so the scan hop from
a gated FIFO flop needs about 70 ps of delay. A separate ``repair_timing
-hold`` on the legalized result fixed every endpoint with 366 buffers, so
``post_cts.tcl`` now runs a second hold pass after legalization.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - Nearest leaf of any tree, one repair pass
     - +0.76
     - -45.99
     - 1,365
   * - Ungated leaves only, one repair pass
     - -5.04
     - -67.31
     - 1,979
   * - Ungated leaves, second hold pass (without spares)
     - -4.97
     - +9.95
     - 2,345
   * - Ungated leaves, second hold pass, with spares
     - +0.77
     - +10.00
     - 4,661

The figures are the flow's own, on placement parasitics at both corners. The
spare flops join the scan chains and add hops between leaves, which is the
likely cause of the extra hold buffers; it was not traced further.

Routing
-------

Global routing had no overflow at 17.7% usage. Its repair took the setup WNS
from -80.7 ps to -18.7 ps and inserted 2,885 hold buffers in 33 minutes,
one endpoint at a time. The worst setup path at that stage ended at the enable
of an export FIFO clock gate, which the tree clocks about 200 ps before the
flops, through four gates from ``cov_tready``.

Detailed routing took 75 minutes on 8 threads and 30 GB, and ended clean with
no antenna violation:

.. code-block:: text

   Completing 100% with 18330 violations.
   Completing 100% with 3184 violations.
   Completing 100% with 2083 violations.
   Completing 100% with 48 violations.
   ...
   Completing 100% with 0 violations.
   [INFO ANT-0002] Found 0 net violations.

The copy of the flow without spare cells reached the same stage and was killed
by the kernel for memory when both routers ran at once (27 GB each), so only
one detailed routing run fits on this machine at a time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (8 threads)
   * - Placement, with spare cells
     - 14.3
   * - Clock tree and repair
     - 7.2
   * - Global route and repair
     - 41.1
   * - Detailed route
     - 75.4
   * - Fill, final report and GDS
     - 7.1

Sign-off
--------

``signoff run signoff/pasodoble_sca.toml --record`` on the final layout ended
in SIGNOFF FAIL after 23 minutes. Its failing items are now rows of
``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 226 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7305 ns (at most 0.32), g_l...
   fail slew/func/TT: 177 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7284 ns (at most 0.32), g_l...
   fail slew/func/FF: 201 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7511 ns (at most 0.32), g_l...
   fail slew/shift/SS: 226 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7305 ns (at most 0.32), g_...
   fail slew/shift/TT: 177 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7284 ns (at most 0.32), g_...
   fail slew/shift/FF: 201 pins over; worst g_lane[1].u_lane/u_base_gate/u_icg/SE 0.7511 ns (at most 0.32), g_...
   fail setup/func/SS: -0.05515 ns (at least 0), u_export/gather_count_q[1]$_SDFFE_PP0P_/QN to g_bank[3].u_ban...
   fail hold/func/TT: -0.000678 ns (at least 0), spare_sdfh_128/QN to u_issue/broadcast_data[61]$_DFF_P_/SI; 1...
   fail hold/func/FF: -0.004945 ns (at least 0), g_lane[1].u_lane/g_completed[0].completed_address_q[0]$_DFF_P...
   fail hold/shift/TT: -0.000678 ns (at least 0), spare_sdfh_128/QN to u_issue/broadcast_data[61]$_DFF_P_/SI; ...
   fail hold/shift/FF: -0.004945 ns (at least 0), g_lane[1].u_lane/g_completed[0].completed_address_q[0]$_DFF_...
   fail port_skew/func/SS/core_clk: 0.048805 ns (at most 0.044445), spare_sdfh_8/CLK at 0.4478, mean 0.399; 2 ...
   fail port_skew/func/TT/core_clk: 0.045979 ns (at most 0.044445), spare_sdfh_8/CLK at 0.3598, mean 0.3138; 2...
   fail rule/M6.W.2: 230 of 'Max. vertical width of M6 : 640nm' at (262.75, 135.76) in pasodoble_sca, (262.75,...
   fail rule/V7.M7.EN.1: 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (46.75, 1...

The deck ran on 247 of the die's 1,232 windows. Both DRC rules that fail
are broken only at the supply grid's stacks from the M5 straps to the M8 straps,
where pdngen's M6 and M7 landing pads are as wide as the 1.6 um M8 strap. The
pending rows were written after this run, so the run itself read none of them.

The setup miss is a long path from the export's group counter
(``u_export/gather_count_q``) through the issue unit to bank 3's macro enables,
with two repeaters on wires across the die. The hold misses are scan inputs,
which were repaired on global-route parasitics only. Both call for a timing
ECO on the routed database, which has not run yet. The scan enable nets carry
up to 110 loads on one buffer, and their slew was within the limit on the
flow's estimates. Two port registers are up to 4.4 ps outside the window. The worst is
``spare_sdfh_8``, the first flop of scan chain 4.

The project's own checks on ``6_final.odb`` (``make signoff-checks
four-state``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_spares
     - pass, farthest cell 16.1 um from a spare flop, 0 beyond 20 um
   * - check_slvt
     - pass, 0.4% of 88,725 cells
   * - check_utilization
     - pass, core 435.4 x 271.9 um, 46.07% at the start
   * - check_macro_skew
     - fail, 3 macros at the slow and 4 at the fast corner over 30 ps
       (worst +59.0 ps, ``g_bank[2].u_bank/g_macro[3]``)
   * - check_clock_slew
     - pass, the SDC sets no clock-path limit
   * - scan_shift
     - pass, 8 chains
   * - check_revb_slack
     - pass, 487.7 ps at the tightest point (placed design)
   * - four-state
     - pass, 3,374 clock edges, 0 unknown control outputs

The drop analysis of sign-off feeds each supply over its 20 M9 pin shapes and
reads 2.06% on VDD and 2.18% on VSS. The flow's own report at the slow corner
reads a 119 mV worst drop (18.9%) at a hot spot over the lanes
(``ir_drop.png``), with a 6 mV average. The two analyses differ in corner,
feed and resistances, and the hot spot has not been explained yet.

Timing ECO trial
----------------

A trial ECO script (not committed) was run on a copy of the routed database. It
extracted the routed parasitics, read them at both corners and started from
exactly sign-off's figures (setup -55.15 ps, hold -4.95 ps). Repair then took
setup to -2.6 ps with 27 resized cells (26 of them Vt swaps) and hold to +5.0 ps
with 112 buffers. Detailed routing of the 291 nets whose wires it took off then
stopped:

.. code-block:: text

   Error: checkConnectivity break, net cov_tuser[6]
   Segmentation fault

So the repair itself is within reach, and the routing step of the ECO still
has to be made to work (the nets left with partial wires are the first
suspect). No figure in this record comes from the trial.

Not checked in this pass: a timing ECO, revision B and the drop with the top's
real bump positions.
