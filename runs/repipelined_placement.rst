Placement of the re-pipelined RTL
=================================

The RTL of commit c57661d, with the commit path, the multiplier and the
accumulate stage re-pipelined (see `first_placement.rst`), was taken through
synthesis, floorplan and placement by ``make ci`` in a clean clone of commit
f19fa9b, on 8 threads. It meets the clock at the slow corner after placement,
from ``place_summary.txt``::

    cells 67805
    cell_area_um2 9499
    flops 11473
    slvt_pct 0.0
    setup_wns_slow_ps 6.4
    setup_tns_slow_ps 0.0
    setup_wns_fast_ps 147.2

.. list-table::
   :header-rows: 1

   * - Figure
     - First two-lane placement (ecf7ff2)
     - Re-pipelined (c57661d)
   * - Cells after synthesis
     - 68,491
     - 64,147
   * - Cells after placement
     - 79,567
     - 67,805
   * - Flops
     - 10,248
     - 11,473
   * - Cell area after placement (um2)
     - 10,375
     - 9,499
   * - WNS / TNS at SS (ps)
     - -417.2 / -324,762
     - +6.4 / 0
   * - Stage times (synthesis, floorplan, placement)
     -
     - 85 s, 64 s, 708 s

The extra pipeline registers cost 1,225 flops. Placement and repair added
3,658 cells to the synthesized netlist, against 11,076 before. The core is 435.4 x 271.9 um (118,381 um2, 1.601:1) and
the synthesized cells and macros fill 46.1% of it. ``check_floorplan`` passed
on this database, and so did ``signoff run --early`` once the scan ports and
the shift mode had their budgets (sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3).

The margin of 6.4 ps is below what the clock tree and routing will take, so
this is a start for the tree, not a closed design. Not measured here: hold,
the revision B insertion points' slack (design-review R5), the clock tree,
routing and IR drop.
