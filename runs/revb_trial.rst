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

On the second closure pass
--------------------------

``make revb`` then ran on the second closure pass's final database (flow of
commit bca6525, revision B scripts of commit db43d46, 8 threads). A
first try beside revision A's sign-off run was killed for memory (exit 137)
and was started again alone. The ECO found its spares by query::

    revb_eco: decay gating uses 4 spare gates in 2 lanes
    revb_eco: sticky saturation uses 1 spare gates
    revb_eco: wires taken off 7 of 13 touched nets
    revb_eco: detailed routing took 52.8 min
    revb_eco: done, 5 spare gates

Each lane's decay gate is now an INVx1 and a NOR2x1 (0.4 to 1.7 um from its
``decay_enable_q``), and the sticky flag one AO22x1 (1.9 um). The first routing
attempt met no pin without access this time, and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layer_xor.py``, revision A's GDS against revision B's
     - PASS, 16 layers below M1 identical
   * - ``spare_report.py``
     - PASS, decay 4 spare gates and status 1, bound 30 each
   * - ``revb_rtl.py --check``
     - PASS, the patch applies
   * - ``signoff run signoff/pasodoble_sca_revb.toml`` (items finished when work landed)
     - PASS lock, size, structure, placement, crossings, equiv (6 of 6 against the resynthesized patched RTL), design, coverage, frozen (placement, base layers, pins, outline and ports kept), grid, parasitics, corners; bench 16 of 16 runs pass (the item fails only on its stale pending row); slack met at every corner (likewise); lvs 7 of 7 (likewise); macros, mutants, rtl, exceptions, constrained, sdc, power and gatesim pass; electrical fails on slew; clocks fails on revision A's clock-pin slew and port skew, which revision B keeps

The saturation flag's new wire is the slew miss that the first trial
predicted: ``u_registers/saturation_any_q`` drives about 200 um to the status
register's AO22 spare, 584.6 ps at ``spare_revb_status_ao22/B2`` and 498 ps at
the driving gate's output at SS, against 320 ps. Revision A's seven spare clock
buffer inputs are the other slew misses. Routing (0 violations, no open or short) and ir pass as well. The drc item was
still running when work landed, so revision B has no verdict yet. ``make
-f flow/handoff.mk handoff-b`` wrote its views; ``check_views`` fails on the
same 9 scan-port arcs as revision A's (up to 16.7 ps against 10 ps).

On the fourth closure pass
--------------------------

``make -f flow/revb.mk revb`` ran on a copy of the fourth closure pass's final
database (revision B scripts of commit dc9e0c6, 8 threads), with its new
wires split by free spare AO22 cells wired as buffers. The ECO found its
spares by query::

    revb_eco: spare_ao22_75 buffers issue_repeat, 48.6 um from u_issue/_1295_
    revb_eco: 3 buffers on the repeat0 wire, last segment 28.7 um
    revb_eco: decay gating uses 7 spare gates in 2 lanes
    revb_eco: 4 buffers on the saturation wire, last segment 16.1 um
    revb_eco: sticky saturation uses 5 spare gates
    revb_eco: wires taken off 14 of 27 touched nets
    revb_eco: detailed routing took 62.5 min
    revb_eco: done, 12 spare gates

The first routing attempt routed to 0 violations. Parts of sign-off then ran
on the result with ``--only``, beside revision A's detailed routing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layer_xor.py``, revision A's GDS against revision B's
     - PASS, 16 layers below M1 identical
   * - ``spare_report.py``
     - PASS, decay 7 spare gates and status 5, bound 30 each
   * - frozen
     - PASS, 6 of 6
   * - slack
     - PASS, 36 of 36: setup +2.3 ps at SS, hold +2.8 ps at FF
   * - electrical
     - every slew and capacitance item passes (worst slew 286.4 ps at SS,
       against 320); the item fails only on its stale pending row
   * - clocks
     - port skew met (the pending row is stale); clock-pin slew at TT
       62.8 ps at ``spare_sdfh_164/CLK``, revision A's miss, which revision B
       keeps
   * - routing
     - not judged: the tile run was killed for memory beside revision A's
       detailed routing (exit -9)
   * - drc
     - no violation: 258 rules on 247 of the die's 1,232 windows, the GDS
       equal to the database (wires and cells), 4,002 s at 2 jobs; the item
       fails only on its stale pending row

Revision B's two long wires now meet the slew limit, and its drc item ran to
the end for the first time. The pending rows for revision B's electrical,
drc and port-skew items are removed. Routing, lvs, ir, the bench, equivalence
and the other items were not run on this database, and revision B has not
run on the fifth closure pass yet.
