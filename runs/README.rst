Runs
====

Each row is one flow run at full size, ASAP7, slow corner (SS, 0.63 V,
100 C) for setup, with scan flops, 5% OCV, 27 ps setup uncertainty and the
10% SRAM derate. WNS and TNS are in ps for ``core_clk`` in ``func`` after
detailed placement with repair. Hold, overflow and DRC are not measured
before the clock tree and routing, so those columns are empty.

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

The records of the runs that decided something are in this folder:
`first_placement.rst` (lane count and the paths that the RTL then
re-pipelined), `placement_diverged.rst` and `repipelined_placement.rst`.
The layout picture ``placement.png`` is the flow's own placement picture
(``flow/scripts/save_images.tcl``) of the re-pipelined run, scaled to 640
pixels wide.
