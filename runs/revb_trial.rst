Revision B trial on the first full pass
=======================================

The revision B ECO (``flow/scripts/revb_eco.tcl``, built by ``make revb``) ran on
the first full pass's final database to prove the script before the closing
database exists. It finds the designated spare groups by name and distance to
the flops they serve, and rewires them.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare gates used
     - Bound
     - Distance to the flop served
   * - Skip the decay on a repeat hop
     - 2 NOR2x1 (one a lane), driving ``decay_enable_q/D`` from the inverted decay enable and the repeat bit
     - 30
     - 0.9 to 1.3 um
   * - Sticky STATUS[2]
     - 1 AO22x1, the old D of ``status_sat_q`` OR the reset-qualified ``saturation_any_q``
     - 30
     - 0.9 to 1.3 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff`` equiv, on an unrouted copy with the edits
     - PASS, 6 of 6, against the resynthesized patched RTL
   * - ``signoff`` frozen, size, structure, crossings, rtl
     - PASS (placement, base layers, clock tree, pins, outline and ports kept)
   * - Goals: cells added, removed, moved, resized
     - 0 each
   * - Detailed routing of the touched nets
     - stopped after 45 minutes on DRT-1231 at ``g_lane[1].u_lane/base_stored_q[0][62]/SE``, a net the ECO did not touch; a rerun with that net's wires off ended at 30% of its first pass without a result
   * - ``layer_xor.py``, revision A against itself
     - PASS, 16 layers below M1, 79 s
   * - ``layer_xor.py``, one NAND2x1 moved by 0.216 um
     - FAIL on 13 layers, as intended
   * - ``spare_report.py``
     - PASS, 349 spares of each kind, farthest logic cell 15.7 to 16.1 um; FAIL with ``--bound 1``, as intended

Not done
--------

No routed revision B database, GDS or timing exists, so drc, lvs, slack and
electrical are open for it, and the layer comparison has not run on a
revision B GDS. About 200 um of new wire now hangs on
``u_registers/saturation_any_q``, driven by one INVx1, so its slew and setup
must be read on the routed result. The same DRT-1231 at scan-enable pins
stopped the timing ECO's routing (run record Timing ECO trial).
