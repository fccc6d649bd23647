Fifth closure pass
==================

The fifth closure pass rebuilt the block from the clock tree through GDS on 8
threads (``python3 flow/scripts/run_flow.py --to final``), with the RTL of
commit d4b50bf and the synthesis, floorplan and placement of the fourth pass
(their stamps were current). The flow is that of commit 9ea18ba. New since the
fourth closure pass:

* the tree step aims the port clock groups with the registers' midway
  arrivals, as sign-off measures them (ececc82)
* the timing ECO steps up the own clock buffers of spare flops and port
  groups whose registers see more than 70 ps of clock slew (eb4d7d2)

Revision B's ECO ran on a copy of the fourth pass's final database beside the
tree and global-route stages (run record Revision B trial), and held this
pass's detailed routing back for 11 minutes so that the two routers did not
run at once.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree
     - 32.5 min
     - setup / hold +2.66 / +10.00 ps after repair; 4,621 hold buffers; 337
       spare flops on 111 buffers, 61 fed at the tap; 17 SRAM clock buffers,
       12 kept a feed; 81 port registers moved to nearer leaves; 4 port clock
       groups at +1.7, -2.5, -1.3 and -1.8 ps from the mean
   * - global route
     - 19.3 min
     - setup WNS +0.69 ps, hold met at +10 ps, overflow 0, 651 hold buffers
   * - detailed route
     - 102.1 min (11 min of it held)
     - 0 violations, 1,394,244 um of wire
   * - timing ECO
     - 186.5 min
     - see below
   * - final
     - 8.5 min
     - GDS, SPEF, final report

Timing ECO
----------

On the routed database, before the repair (flow constraints, extracted)::

    eco_timing: before slow max worst 4.70 tns 0.00
    eco_timing: before fast min worst -2.92 tns -5.89
    eco_clock: 16 SRAM clocks outside 6.0 ps or over 65.0 ps of slew try delay chains
    eco_clock: 4 delay buffers at SRAM clock pins
    eco_clock: 9 port registers moved to other leaves
    eco_clock: 1 own clock buffers upsized for slew over 70.0 ps

The repair inserted 39 buffers on 31 slew or capacitance nets and 82 hold
buffers (125 new cells, 18 of another master, wires taken off 1,910 nets).
The first routing attempt stopped after 50 minutes with DRT-1231 at
``g_bank[2].u_bank/read_data[25]$_DFF_P_/SE`` and the second after 30 with
DRT-1231 at ``g_lane[0].u_lane/base_shifted_q[41]$_DFF_P_/SE``, both on
scan-enable nets that the ECO had left routed. The second flop has no new or
moved cell within 2 um, so the neighbour rule cannot have caught it. The third
attempt took the wires off every net and routed the whole design again from
its guides, as the stage allows.

The report step then read::

    eco_timing: after slow max worst 0.79 tns 0.00
    eco_timing: after fast max worst 172.56 tns 0.00
    eco_timing: after slow min worst 22.75 tns 0.00
    eco_timing: after fast min worst 2.57 tns 0.00

Every slack was met, so no second pass ran. The stage took 186.5 minutes, 83
of them in the third routing attempt.

Sign-off
--------

``signoff run signoff/pasodoble_sca.toml --record -j 6`` on the final database
took 38 minutes (drc 2,272 s of it) and ended in SIGNOFF FAIL with 26 items passing::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 31 pins over; worst g_bank[2].u_bank/_5553_/A 0.3307 ns (at most 0.32), g_bank[2].u_bank/_5554_/A1 0.3306 ns (at most 0.32)
            fail slew/func/TT: 10 pins over; worst g_bank[2].u_bank/_5553_/A 0.3231 ns (at most 0.32), ...
            fail slew/func/FF: 34 pins over; worst g_bank[2].u_bank/_5553_/A 0.3356 ns (at most 0.32), ...
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row pasodoble_sca:clocks:slew/*/TT: remove the row

.. list-table:: Worst slack from ``signoff run`` (ps)
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup
     - +0.8
     - +121.3
     - +172.6
   * - func hold
     - +22.8
     - +13.1
     - +2.6
   * - shift setup
     - +4,490.1
     - +4,644.1
     - +4,723.7
   * - shift hold
     - +22.8
     - +13.3
     - +2.6

TNS is 0 everywhere. The clock-pin slew at TT now passes (the ECO's upsizing
of ``spare_clock_buffer_5``), and so does port-register skew, with the groups
aimed as sign-off measures them (worst port register ``u_unpack/carry_upper_q[55]`` at 35.0 ps from the mean at SS, 34.8 at TT and 35.7 at FF, limit 44.4; worst register clock-pin slew at TT 49.1 ps, limit 60). The row
``pasodoble_sca:clocks:slew/*/TT`` is removed.

The new failure is data slew on one net: ``g_bank[2].u_bank/net23798``, a
BUFx10 from placement repair (``place23799``) driving 121 loads in bank 2,
reads 330.7 ps at SS, 323.1 at TT and 335.6 at FF against 320 at its far pins.
The fourth pass, with the same placement and the same driver, passed with a
worst slew of 286.4 ps anywhere. Here the ECO's third routing attempt routed
the whole design again from the guides after the ECO's slew repair, and the
new wires of that net came out longer. The report step counted only slack,
so no second pass ran. It now also counts slew and capacitance violations on
data nets and starts a second pass where any remain (commit 03591bc); read
on this pass's final database it counts 34 slew violations, the 34 pins that
sign-off reports at FF.

Other figures: DRC passes (258 rules, 0 violations beyond a stock block's), routing 0 violations with no open or short, lvs
and equivalence pass, IR drop 1.01% on VDD and 1.53% on VSS, power 167.5 mW, 79,752
placed instances without taps and fillers. The hold buffers number 5,354 (4,621 from the tree step, 651 at
global route, 82 in the ECO), counted as the cells named ``hold<N>`` in
``6_final.def``.

The project's own checks on the same database (``make -f flow/flow.mk
flow-final-checks``, ``make four-state``): spare cells (1,700 spares and 340
ties, 2.13%, farthest logic cell 15.9 um), SLVT share (0.4% of 79,735 cells),
utilization (46.28% at the start) and scan shift (8 chains) pass, and the
four-state simulation passes. ``check_macro_skew`` fails on 1 of 17 macros at
SS (bank 0's macro 0, -16.0 ps against -25 within 8) and 3 at FF (bank 1's
macros 2 and 3 at -16.4 and -16.7 ps, bank 3's macro 3 at -10.5 ps).
``check_clock_slew`` fails on 89 of 15,363 tree pins at SS (worst 152.7 ps at
``spare_clock_buffer_107/A``) and 77 at FF (worst 154.7 ps at
``spare_clock_feed_8/A``). The tree step of commit 61ccbce, not yet run in a
flow, builds the tree to 62 ps on the placement estimate (run record Clock
tree slew trial).

Not run on this database: revision B, the hand-off views, and a whole
sign-off run against the updated pending list.

With the slew row removed and the electrical row added, ``signoff run
signoff/pasodoble_sca.toml --only electrical,clocks --out
build/signoff_s7_pending -j 6`` on the same database read ``OPEN electrical 7 of 13`` (only the new pending
row) and ``PASS clocks 16 of 16``, ending in SIGNOFF PARTIAL, not signed off.
Every other item passed in the whole run; a whole run against the updated
list was not made.
