Second closure pass
===================

The second closure pass rebuilt the block through GDS with the flow of commit
bca6525 on 8 threads (``python3 flow/scripts/run_flow.py --to final``), and
then ran ``signoff run signoff/pasodoble_sca.toml --record -j 6`` on the
result. The RTL is that of commit d4b50bf, as in the closure pass. New in the
flow since the closure pass: the spare flops' own clock buffers (ee36239), the
SRAM clock feeds (bca6525), the timing ECO's rerouting of neighbour nets
(4fe42b5) and its last routing attempt from the guides (bca6525). The closure
pass's own detailed routing, started by hand at its global route, was
stopped in its second iteration and left no database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 7.4 min (synthesis, floorplan and global placement reused from the closure pass)
     - setup WNS +16.7 ps at SS on placement parasitics
   * - tree
     - 12.7 min
     - setup / hold WNS -3.32 / +10.01 ps after repair; 5,597 hold buffers;
       337 spare flops on 115 buffers of their own; 7 SRAM clock buffers fed
       from earlier nets; 147 port registers moved to leaves nearer the mean
   * - global route
     - 18.7 min
     - setup WNS +1.76 ps, hold met to the 10 ps margin, overflow 0 (17.96%
       usage), 16 slew misses repaired, 6,643 hold buffers, 80,853 placed cells
   * - detailed route
     - 89.3 min
     - 0 violations after the last iteration, 1,394,645 um of wire
   * - timing ECO
     - 72.9 min
     - see below
   * - final
     - 9.6 min
     - GDS, SPEF, final report
   * - ``signoff run``
     - 42 min (drc 2,493 s of it)
     - SIGNOFF FAIL: slack (only the three pending rows, which no longer
       match a miss), clocks; electrical open

Timing ECO
----------

On the routed database with extracted parasitics, before the repair
(``5_4_eco_repair.log``)::

    eco_timing: before slow max worst 2.97 tns 0.00
    eco_timing: before fast min worst -12.33 tns -49.32
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0038] Inserted 38 buffers in 33 nets.
    [INFO RSZ-0046] Found 50 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 60 hold buffers.
    eco_timing: cells new 98 moved 0 of another master 0
    eco_timing: 732 cells beside a changed cell or in the rows next to it
    eco_timing: wires taken off 1488 nets

The first routing attempt stopped five minutes in on a pin that the ECO had
not touched, as on the first pass::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_completed\[0\].completed_q\[187\]$_DFF_P_/SE does not have access point

The second attempt took that net's wires off too and routed to the end
(7,550 violations after the first iteration, 0 at the last), so the attempt
from the guides was not needed. After it::

    eco_timing: after slow max worst 3.96 tns 0.00
    eco_timing: after fast min worst 3.07 tns 0.00

Sign-off
--------

.. list-table:: Worst slack from ``signoff run`` (ps), every endpoint met
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +4.0
     - +128.4
     - +182.6
     - +11.7
     - +10.9
     - +3.1
   * - shift
     - +4,489.4
     - +4,642.1
     - +4,721.6
     - +11.7
     - +10.9
     - +3.1

.. list-table::
   :header-rows: 1

   * - Item
     - First full pass
     - Second closure pass
   * - Verdict
     - SIGNOFF FAIL: drc, slack, clocks, electrical
     - SIGNOFF FAIL: slack (stale pending rows only), clocks; electrical open
   * - DRC beyond a stock block's rules
     - M6.W.2 230, V7.M7.EN.1 17
     - none (247 sampled windows)
   * - Static IR drop at TT, VDD / VSS
     - 2.06% / 2.18% over the M9 pins
     - 1.01% / 1.52% from the planned bumps
   * - Slew over Liberty's limit
     - 226 scan-enable pins, up to 751 ps
     - 7 spare clock buffer inputs, up to 424.6 ps
   * - Clock slew at TT (limit 60 ps)
     - met
     - 72 register clock pins over, up to 90.6 ps
   * - Port-register skew at SS (limit 44.4 ps)
     - 48.8 ps, 2 of 766
     - 60.6 ps, 16 of 814
   * - Power on the workload run
     - 167.9 mW
     - 167.2 mW
   * - Cell area, wire length
     - 11,588 um2, 1,391,610 um
     - 11,122 um2, 1,394,820 um
   * - Placed cells with the 17 macros (taps and fillers left out)
     - 88,725
     - 80,992
   * - Hold buffers (cells named ``hold*``)
     - 16,941
     - 6,703
   * - Mutant survivors
     - 22
     - 6 and 22

What the new misses come from
-----------------------------

- The 7 slew misses are the inputs of the spare flops' own clock buffers. Each
  buffer taps the nearest net of the ungated tree wherever it lies (up to 77 um
  away at the tree step), and the timing ECO's ``repair_design`` leaves clock
  nets alone.
- The clock slew misses at TT sit on leaves that the port-register move
  overloaded: ``u_unpack/carry_q[48]`` was moved from ``clkbuf_leaf_95`` to
  ``clkbuf_leaf_100`` (``post_cts: est ... moved``), which now drives 47 sinks
  up to 24.9 um away from one BUFx24.
- The worst port register, ``u_export/skid_valid_q`` (the skid register added
  after the freeze), stood +44.6 ps from the mean at the tree with no nearer
  leaf within 25 um, and +60.6 ps at sign-off.
- The new mutant survivor 6 changes the reset value of the vector buffer's
  head marker register. After reset the buffer is empty and the register is
  loaded from the marker array on the next edge, before any vector can be
  pushed, so by this reasoning (not proved by a tool) no port shows the
  difference and no test can kill it. It is listed with survivor 22. The first
  full pass's mutant run did not report it.

The SRAM clock offsets, clock-tree slew, scan shift and the project's other
checks on this database are in the README's table.
