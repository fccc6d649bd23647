Timing ECO trial
================

The ECO stage repairs the routed block on its own extracted parasitics and routes the changed nets again. The final stage then reads what it writes. It was run on a copy of the first pass's results. The stamps of the copied stages were written by hand, and the stage ran as

::

    python3 flow/scripts/run_flow.py --to final WORK_HOME=build/eco3/flow NUM_CORES=4 \
        ECO_ROUTE_LOCK=/var/cache/pasodoble/drt.lock

The stage runs three openroad sessions. The extraction session reads 5_3_fillcell.odb, extracts with the platform's rules and writes 5_4_eco_in.spef, and it writes no database. The repair session reads that SPEF at both corners, repairs slew and capacitance, setup and hold, legalizes with every unchanged cell locked, takes the wires off every net whose pins, cells' places or cells' masters changed, and writes 5_4_eco_repair.odb. The routing session runs under the lock. It writes 5_4_eco.odb and copies it to 5_route.odb once detailed routing completes. Each attempt that stops with DRT-1231 or a broken net takes those nets' wires off as well and runs again, three attempts at most.

Result
------

The routing never completed, so no 6_final.odb was written and sign-off was not run on the ECO. The repair itself was done and is shown below. The "after repair" figures are the repair's own estimate on SPEF plus estimated wires for the new nets. They are not extracted values.

.. list-table::
   :header-rows: 1

   * - Item
     - First pass (sign-off)
     - ECO start, own extraction
     - After repair, estimated
   * - Setup WNS, SS
     - -55.2 ps
     - -55.15 ps
     - +0.20 ps
   * - Setup TNS, SS
     -  
     - -381.36 ps
     -  
   * - Hold WNS, FF
     - -4.9 ps
     - -4.95 ps
     - +5.0 ps
   * - Hold TNS, FF
     -  
     - -58.31 ps
     -  
   * - Slew misses
     - SE pins up to 751 ps against 320 ps
     - 43 slew and 1 capacitance
     - 48 buffers in 44 nets

At the start the stage's own extraction gave the same slack as sign-off. The repair session reported the following.

::

    [INFO RSZ-0038] Inserted 48 buffers in 44 nets.
    [INFO RSZ-0051] Resized 17 instances: 1 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    [INFO RSZ-0032] Inserted 162 hold buffers.
    eco_timing: cells new 210 moved 0 of another master 16
    eco_timing: wires taken off 233 nets

Legalization moved only the 226 new and resized cells, with a largest move of 3.0 um.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Ran
     - Outcome
   * - 1
     - pin access 6.7 min, then 32 min of iteration 0
     - DRT-1231 on g_lane[1].u_lane/base_stored_q[0][62]$_DFF_P_/SE
   * - 2
     - iteration 0 31 min (2,475 violations), iteration 1 31 min (338)
     - DRT-1231 in iteration 2 on g_lane[1].u_lane/g_completed[0].completed_q[103]$_DFF_P_/SE
   * - 3
     - stopped by hand in iteration 0
     - released the lock for the main flow's routing

Both pins are scan enables (SE) of lane flops, on nets that the repair did not change (the retry found a wire on each). Taking off one net's wire moved the failure to another pin instead of curing it. Note that every iteration swept the whole block, at about 31 min an iteration at 4 threads, however few nets had changed. A complete ECO route therefore takes one to two hours at 4 threads.

The trial script extracted in the same session as the repair and routing. Its iteration 0 ended with 3.85 million violations, its log showed degenerate segments ("bp.y() >= ep.y()"), and the router then stopped on a broken net. With extraction in a session of its own, iteration 0 ended with 2,475 violations, against 26,635 for the first pass's whole routing. The trial also kept the wires of resized and Vt-swapped cells' nets, which the stage now takes off.

Open items
----------

- The stage has not yet completed a run, so neither the final stage nor sign-off has read its output. The comparison with the first pass (setup SS -55.2, hold FF -4.9, TT -0.7, SE slew) is still to be made.
- DRT-1231 keeps coming back on other SE pins. A retry that takes the wires off every net in the same area, or the scan enable tree that is planned for placement, may clear it. Neither has been tried.
- Iterations 0 and 1 both left 76 Metal Spacing violations on M1. The first pass routed with none, so these must be examined before a result is accepted.
- TT slack was not reported, because only the slow and fast corners are loaded.
