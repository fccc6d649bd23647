Runs
====

Each row is one flow run at full size, ASAP7, slow corner (SS, 0.63 V,
100 C) for setup, with scan flops, 5% OCV, 27 ps setup uncertainty and the
10% SRAM derate. WNS and TNS are in ps for ``core_clk`` in ``func``, after
detailed placement with repair for the placement runs and from the sign-off
run for a routed one. Hold is the worst hold slack over the corners. Hold,
overflow and DRC are not measured before the clock tree and routing, so those
columns are empty for the placement runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - first_placement_l4
     - ecf7ff2
     - 4
     - detailed placement
     - -276.9
     - -150,181
     -
     -
     -
     - 106,310
     - 13,608
   * - first_placement_l2
     - ecf7ff2
     - 2
     - detailed placement
     - -417.2
     - -324,762
     -
     -
     -
     - 79,567
     - 10,375
   * - repipelined_placement
     - c57661d
     - 2
     - detailed placement
     - +6.4
     - 0
     -
     -
     -
     - 67,805
     - 9,499
   * - placement_diverged
     - after 7e726e5
     - 2
     - global placement failed (GPL-0305)
     -
     -
     -
     -
     -
     -
     -

   * - first_full_pass
     - c57661d
     - 2
     - GDS and a whole sign-off run
     - -55.2
     - -360.8
     - -4.9 (FF)
     - 0
     - 0 router, 247 deck
     - 88,725
     - 11,588
   * - full_pass_without_spares
     - c57661d
     - 2
     - detailed routing, stopped by the kernel's out-of-memory kill
     - -14.6 (global route)
     - -78.3 (global route)
     -
     - 0
     -
     -
     -
   * - power_grid_rebuild
     - d4b50bf
     - 2
     - floorplan deck runs and a drop analysis on the first pass's placement
     -
     -
     -
     -
     - 0 beyond stock (was 249 M6.W.2, 42 V7.M7.EN.1)
     -
     -
   * - eco_stage_trial
     - c57661d
     - 2
     - timing ECO on a copy of the first pass, routing stopped (DRT-1231)
     - +0.20 (estimate after repair)
     -
     - +5.0 (estimate)
     -
     -
     - +210
     -
   * - revb_trial
     - c57661d
     - 2
     - revision B ECO on the first pass, routing unfinished
     -
     -
     -
     -
     -
     - 0 added
     -
   * - closure_pass
     - d4b50bf
     - 2
     - global route; detailed routing started
     - +3.7 (global route)
     - 0
     - +6.8 (global route)
     - 0
     -
     - 81,221
     - 11,127
   * - closure_pass2
     - d4b50bf
     - 2
     - GDS, whole sign-off run (flow bca6525)
     - +4.0
     - 0
     - +3.1
     - 0
     - 0 beyond stock
     - 80,992
     - 11,122
   * - closure_pass3
     - d4b50bf
     - 2
     - GDS after the first ECO pass, whole sign-off run (flow 74ece0f)
     - +1.6
     - 0
     - -6.7
     - 0
     - 0 beyond stock
     - 79,825
     - 11,040
   * - closure_pass4
     - d4b50bf
     - 2
     - GDS after one ECO pass, whole sign-off run (flow 15ce91b, ECO 0c0106f)
     - +2.6
     - 0
     - +2.8
     - 0
     - 0 beyond stock
     - 79,859
     - 11,048
   * - closure_pass5
     - d4b50bf
     - 2
     - GDS after one ECO pass with three routing attempts, whole sign-off run (flow 9ea18ba)
     - +0.8
     - 0
     - +2.6
     - 0
     - 0 beyond stock
     - 79,752
     - 11,039
   * - closure_pass6
     - d4b50bf
     - 2
     - GDS from a fresh clone (flow 73fead1, ECO 4a011ea in one routing attempt), whole sign-off run: SIGNOFF PASS
     - +8.1
     - 0
     - +6.2
     - 0
     - 0 beyond stock
     - 78,426
     - 10,966
   * - closure_pass7
     - d4b50bf
     - 2
     - the timing ECO again on closure_pass6's routing (ECO 1cc20e5, one routing attempt), release run: SIGNOFF PASS
     - +8.0
     - 0
     - +1.5
     - 0
     - 0 beyond stock
     - 78,419
     - 10,966

The records of the runs that decided something are in this folder:
`first_placement.rst` (lane count and the paths that the RTL then
re-pipelined), `placement_diverged.rst`, `repipelined_placement.rst` and
`first_full_pass.rst` (clock tree, routing and the first whole sign-off run),
`power_grid_rebuild.rst`, `eco_stage_trial.rst`, `revb_trial.rst`,
`closure_pass.rst`, `closure_pass2.rst` (the second closure pass through
GDS and its whole sign-off run), `clock_slew_trial.rst` and
`closure_pass3.rst` (the third closure pass, with the timing ECO's clock
retune and second pass), `closure_pass4.rst` (the fourth, with the port
registers' own clock groups), `closure_pass5.rst` (the fifth, with the
groups aimed as sign-off measures), `closure_pass6.rst` (the sixth, from a fresh clone, with
the tree step's slew fix and the cause of DRT-1231 at the ECO's routing) and `closure_pass7.rst`
(the seventh: the timing ECO again on the sixth pass's routing, with the SRAM clock retune
mended), and `release_1_0.rst` (the release run of both revisions on the seventh pass's layout,
with revision B and the hand-off views). ``closure_placement.png`` is the flow's
placement picture of the closure pass.
``placement.png`` is the flow's placement picture of the re-pipelined run
(``flow/scripts/save_images.tcl``). ``closure2_clocks.png`` is the flow's final-report picture of the second
closure pass's clock nets, ``closure3_clocks.png`` that of the third closure pass's first ECO pass,
``closure4_clocks.png`` that of the fourth closure pass, ``closure5_clocks.png`` that of the
fifth, ``closure6_clocks.png`` that of the sixth, ``layout.png`` and ``closure7_clocks.png``
those (all layers, clock nets) of the seventh, and
``congestion.png`` and ``ir_drop.png`` those of the first full pass, each
scaled to 800 pixels wide. ``signoff.csv`` is written by ``signoff run
--record``.
