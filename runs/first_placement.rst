First synthesis and placement
=============================

The first ORFS synthesis of the complete RTL (commit ecf7ff2) counted the
cells at both lane counts that the specification accepts. Two lanes come
nearer the planned 50,000 placed cells, so the block is built with
``LANES = 2`` (design-review R8). Both placements used the same scripts, the
floorplan of the plan at 46% utilization and 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - Cells after synthesis
     - 100,077
     - 68,491
   * - Standard-cell area after synthesis (um2)
     - 11,955
     - 7,774
   * - Cells after placement and repair
     - 106,310
     - 79,567
   * - Flops
     - 12,912
     - 10,248
   * - Core (um)
     -
     - 436.3 x 272.4
   * - WNS / TNS at SS (ps)
     - -276.9 / -150,181
     - -417.2 / -324,762
   * - SLVT share
     - 0.4%
     - 0.5%
   * - Placement time
     - 24.0 min
     - 19.1 min

The failing endpoints of the two-lane placement, grouped, from
``place_failing_endpoints.txt``::

    -417.23  845 g_lane.u_lane/g_entry.entry_q
    -407.51  788 g_lane.u_lane/g_completed.completed_q
    -266.06   40 u_issue/next_window_q
    -237.35    1 u_issue/next_valid_q
    -134.09  654 g_bank.u_bank/export_data
    -121.47    4 g_lane.u_lane/product_imag_q
    -116.26  645 g_bank.u_bank/read_data
    -107.61  254 u_unpack/write_data
     -99.27    3 u_tracker/trigger_user

The largest groups end where one cycle carried the most logic. The lane's decay, add and
saturation ran in one cycle into the entry registers, the multiplier's
second stage resolved a full carry chain, and the commit decision ran from
the buffer's head markers through the tracker's prediction into the issue
registers. The RTL was re-pipelined at those three places (commit c57661d).
The prediction now reads the vector still finishing, the windows travel with
the vector from commit, the multiplier keeps carry-save rows across its
register, and the accumulate adds decay and product in one row of full
adders with a carry-select split and saturates in the next stage. The issue
delay grew from 8 to 9 cycles and the export latency stayed at 8. The bank
capture paths (``read_data``, ``export_data``) and the unpacker's word
register are placement paths of the two-lane floorplan, where a lane serves
banks ``l`` and ``l + 2``. The placed timing of the re-pipelined RTL is in
the next record.

Not checked in these runs: hold, the clock tree, routing, IR drop.
