Release 1.1
===========

Release 1.1 is built by one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone, then the two release runs and ``make handoff`` on the same databases.
This record gives that sequence as far as it has run, and the measurements on
release 1.0 that its changes answer.

Sequence
--------

The clone was made from commit e548605 into a new folder under /var/cache, with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` started there
with ``ECO_ROUTE_LOCK`` and ``REVB_ROUTE_LOCK`` naming one lock file, so that its
detailed routings wait for the rebuild of release 1.0 routing beside it. During
the placement stage, before the tree step read its scripts, the clone was moved
forward to commit 5397cd4 by ``git pull --ff-only``; that commit changed only
the tree step's hookup of the far spare flops (run record Spare flop clocks),
and synthesis through placement have the same inputs in both commits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.4 min
     -
   * - floorplan
     - 1.2 min
     -
   * - global placement
     - 5.4 min
     -
   * - placement
     - 6.3 min
     -
   * - tree
     - 86.7 min
     - 172 spare flops on existing leaves, 165 on 55 buffers beside leaves;
       4,399 hold buffers, setup -33.90 ps after the tree's repair (run record
       Spare flop clocks)
   * - global route
     - 10.5 min
     - setup -31.50 ps before repair and +1.33 ps after, 541 hold buffers,
       overflow 0
   * - detailed route
     - running when this record was written
     -

The clone was moved forward again, to commit ddd8886, during the tree step;
that commit changed only documents, CI's installer and the timing ECO's routing
margin and retune aim, none of them an input of the tree step. The flow's stage
table stamps each stage by the content of its inputs, so a later ``make
signoff`` in this clone resumes at the first stage that has not finished.

Release 1.0, rebuilt
--------------------

A fresh clone of commit 4ab0e97 rebuilt release 1.0 (``make final`` and
``make revb``, 8 threads). Its stages took 1.4, 1.2, 5.0 and 6.5 minutes
through placement, 20.9 for the tree, 10.3 for global routing, 78.9 for
detailed routing, 61.4 for the timing ECO and 7.9 for the final stage, and
they reproduced the run records: 3,351 hold buffers at the tree step and 349
at global routing, setup +1.76 ps at global routing, and after the ECO +7.98 ps
of setup at SS and +1.46 ps of hold at FF, with no data slew or capacitance
violation.

Spare flops
~~~~~~~~~~~

``flow/checks/spare_clocks.py`` on the rebuild's final database and SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core registers
     - Spare flops
     - Outside the registers' range
     - Worst from their neighbours
   * - SS
     - 387.2 to 460.3 ps, mean 420.0
     - 142.8 to 677.8 ps, median 476.2
     - 249 of 340
     - -286.1 ps (``spare_sdfh_141``)
   * - FF
     - 251.8 to 309.6 ps, mean 278.9
     -
     - 246 of 340
     - -188.7 ps (``spare_sdfh_141``)

The neighbours are the registers within 20 um, or the nearest register where
none is that close.

SRAM clocks after the timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 0's macros 1 and 3 take their clock buffers from the tree net
``clknet_3_0_0_clk_regs``. The ECO's retune put a delay buffer ahead of each
buffer, so that net's pins changed and the ECO took its wires off and routed it
again. ``flow/checks/net_wires.py`` on the databases before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire of ``clknet_3_0_0_clk_regs``
     - M4
     - M5
     - M6
   * - before the ECO (``5_3_fillcell.odb``)
     - 122.3 um, 37 vias
     - 40.5 um
     - 39.0 um
     - 41.9 um
   * - final (``6_final.odb``)
     - 122.1 um, 37 vias
     - 81.6 um
     - 38.3 um
     - 0.5 um

The new route has the same length, but 41 um of it moved from M6 to M4, which
has 1.7 times the resistance a micron (20.3 against 11.9 ohms in the
extraction's layer table). The macros' own buffer nets kept their shape (2.8
and 3.2 um). ``check_macro_skew`` on the ECO's input extraction read bank 0's
macros 1 and 3 at -19.4 and -18.1 ps from the target at SS; the retune timed
its settings at +0.7 and +0.3 ps; the final database reads +7.1 and +7.7 ps.
The new route is therefore the cause of the 6.4 and 7.4 ps that the retune did
not see: the retune timed the net with its old wire, and the router laid the
net again on a slower layer. The timing ECO of release 1.1 routes the retuned
clock nets in a pass of its own and reads them again before it repairs hold
and corrects any SRAM that moved (*Pasodoble-SCA plan*, section SRAM clock
offset).

``check_macro_skew --keep-margin`` holds revision A to the 8 ps tolerance less
the routing margin. It was first run with a margin of 1.5 ps, against 6.5 ps,
and on the rebuild's final database it failed, as it should: bank 0's macros 1
and 3 at 7.1 and 7.7 ps and bank 2's macro 1 at 6.5 ps at SS, and bank 0's
macro 3 and bank 3's macro 1 at 6.7 and 6.5 ps at FF. The margin is now 2.5 ps
(next section), so revision A is held to 5.5 ps; the check was not run again
on that database with the new margin.

Revision B's routing and the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild's ``make revb`` (60.5 minutes, routed clean) gave revision B of
release 1.0 again. ``check_macro_skew`` on both final databases, each on its own
SPEF, reads these offsets from the target (17 macros at two corners, 34
readings):

.. list-table::
   :header-rows: 1

   * - Corner
     - Revision A, farthest
     - Revision B, farthest
   * - SS
     - 7.7 ps (bank 0's macro 3)
     - 8.2 ps (bank 0's macro 3), fails
   * - FF
     - 6.7 ps
     - 7.2 ps

From revision A to revision B an offset moved by 0.7 ps on average and by
1.9 ps at most: all four of bank 1's macros came 1.8 to 1.9 ps later at SS and
1.5 ps later at FF. The plan's routing margin of 2.5 ps (section SRAM clock
offset) is that largest shift with 0.6 ps to spare.
