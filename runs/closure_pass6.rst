Sixth closure pass
==================

The sixth closure pass is the first run of the project from a fresh clone: ``git clone`` of
commit 73fead1 into a new folder, ``make grt`` there (synthesis through global route), then
``make final``. The flow is that of 73fead1, with the RTL of d4b50bf, on 8 threads. Its
global-route database is byte-identical to the one that the working tree's own run of the same
commit wrote beside it (the same SHA-1 in the flow's stage table), so the flow repeats exactly at
a fixed thread count. New since the fifth closure pass:

* the tree step fixes the tree builder's slow nets without adding a stage, relays spare, SRAM
  and port-group feeds with BUFx8 repeaters, delays early SRAMs with BUFx4 buffers, and aims the
  port groups at both corners (61ccbce)
* the ECO repairs hold to 10 ps (fd4eca1)
* the ECO counts data slew and capacitance violations after routing and makes a second pass
  where any remain (03591bc)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis through placement
     - 14.7 min (1.5, 1.1, 5.3 and 6.9)
     - as the fifth pass (same RTL and scripts)
   * - tree
     - 19.8 min (beside the working tree's own tree step)
     - tree_slew fixed 13 slow tree nets in two passes (for example
       ``clknet_4_14_0_clk_regs`` 120.0 to 54.9 ps by a copy of its driver); 337
       spare flops on 111 buffers with 120 repeaters; 17 SRAM clock buffers at their
       pins, 12 kept a feed; 55 port registers moved to nearer leaves; port groups
       at +2.3/+2.5 and +0.6/+0.2 ps from the mean (slow/fast); setup -1.08 ps,
       hold +10.01 ps after repair, 3,351 hold buffers
   * - global route
     - 9.9 min
     - setup WNS +1.76 ps, hold met at +10 ps, overflow 0, 349 hold buffers
   * - detailed route
     - 73.4 min
     - 0 violations, 1,395,638 um of wire
   * - timing ECO
     - 60.5 min (the fourth ECO, of 4a011ea; three earlier ones stopped, below)
     - routed in one attempt; SS setup +8.11 ps, FF hold +6.17 ps, 0 data slew or
       capacitance violations
   * - final
     - 7.8 min
     - GDS, SPEF, final report


Timing ECO
----------

The first ECO stopped in its repair session::

    [ERROR FLW-0962] eco_clock: port_clock_buffer_1 is not fed by its own feed buffer

The tree step of 61ccbce had put five BUFx4 delay buffers between that port group's feed and
its buffer, and the clock retune took the buffer's direct driver for the feed. The retune now
walks back through the delay buffers and repeaters to the feed (03c201b). The clone was moved
forward to that commit (``git pull --ff-only``) and ``make final`` run again; the stage table
kept every stage through detailed routing, whose inputs had not changed, and ran the ECO and
the final stage.

The second ECO (03c201b) repaired on extracted parasitics (before: SS setup -2.22 ps, FF hold
-2.89 ps; 34 buffers on 28 slew nets, 196 hold buffers, 1 cell swapped to another threshold;
230 new cells, 13 of another master, wires taken off 3,388 nets). Its first routing attempt
stopped in the router's third iteration with::

    [ERROR DRT-1231] Pin g_bank\[0\].u_bank/export_data\[75\]$_DFF_P_/D does not have access point

and the second, with that net's wires off too, at::

    [ERROR DRT-1231] Pin u_issue/broadcast_data\[179\]$_DFF_P_/SI does not have access point

Its third attempt (every net from its guides, about 83 minutes on the fifth pass) was stopped
after 2 minutes, the clone moved forward to b78dccd (below) and ``make final`` run again from
the ECO's extraction.

DRT-1231 at the ECO's routing
-----------------------------

Every DRT-1231 stop recorded in this project's ECO and revision B routing was at a D, SI or SE
pin of the scan flop SDFHx1. Those pins, unlike most in the library, carry an M2 strip (the SE
pin's runs 1.02 um across the cell), which a wire can meet from either end. The router's source
raises the error when a routing window has taken a net's wires off and found one of its pins
where the wires touched it, and then finds none of the pin's access points inside the window.

Read on the databases that the stopping attempts started from (the fifth pass's
``5_4_eco_repair.odb`` and ``5_3_fillcell.odb``, and this pass's ``5_4_eco_repair.odb``), each
of the stopping pins had the same shape: a GCELL line (one every 570 nm) runs between the point
where the kept wire meets the pin and the pin's preferred access point. For
``export_data[75]/D`` the pin's box spans x 240,530 to 240,682, its access point is at x
240,561, the wire comes in on M2 from a VIA23 at x 240,309, and the line is at x 240,540. A
routing window whose edge lies on that line holds the wire's end of the pin and not its access
point. The two fifth-pass SE pins and ``broadcast_data[179]/SI`` have the same shape with the
wire reaching the pin from a via beside it; ``u_export/cross1_beat_q[86]/SI`` (below) has a via
on the pin itself, 36 nm across the line at y 99,750 from its access point at y 99,747.

``flow/scripts/eco_pin_contacts.py`` lists the kept nets with that shape on the repaired
database, reading the one access point per pin that the database keeps, and ``run_flow.py`` adds
them to the reroute list before the first attempt (b78dccd), so that they are routed again from
their access points in the router's first iteration, as the main routing does. Its first rule
read only wires that reach a pin from a via beside it: 1,430 nets (1,751 pins: 804 SI, 645 SE,
287 D) on this pass's repaired database, the first four stopping pins among them. Since only
the preferred access point is known, it also lists pins that have another access point on the
wire's side.

The third ECO (b78dccd) repaired as the second (the same figures) and took the wires off those
1,430 nets as well. Its first routing attempt stopped in the router's third iteration, after
52 minutes, with::

    [ERROR DRT-1231] Pin u_export/cross1_beat_q\[86\]$_DFF_P_/SI does not have access point

whose wire meets the pin with a via on its box. The rule now takes every via on the pin's box
as a meeting point as well (4a011ea): 2,875 nets (7,159 pins) on this pass's repaired database
and 3,061 on the fifth pass's, all five stopping pins' nets among them. The attempt was stopped,
the clone moved forward to 4a011ea and ``make final`` run again from the ECO's extraction.

Routed database
---------------

The routed database before the ECO holds 78,213 cells without taps and fillers (10,949 um2 of
standard cells) and 3,700 hold buffers (3,351 from the tree step, 349 at global route; the fifth
pass had 5,272 at that point), read from ``5_3_fillcell.odb``. ``check_clock_slew`` on that database with the ECO's own extraction (``--spef
5_4_eco_in.spef``; the ECO changes the clock tree only at the SRAM and port-group buffers): 1 of
15,677 core clock tree pins over the constraints' 75 ps, ``clkbuf_copy_68/A`` at 77.1 ps at SS
and 75.9 ps at FF, in both modes; the fifth pass's final database had 89 pins over at SS, worst
152.7 ps. That pin is the input of a buffer copy that the tree step made (``clkbuf_copy_68``,
BUFx24), 94 um from its driver, ``clkbuf_3_7_0_clk_regs`` (BUFx24), whose net
``clknet_3_7_0_clk_regs`` also drives two BUFx24 about 25 um away. The tree step's last pass
listed no net over its 62 ps target on the placement estimate.

The fourth ECO (4a011ea) repaired as the second and third and took the wires off the 2,875
listed nets as well (``eco_timing: wires taken off 2875 more nets``). Its first routing attempt
routed to 0 violations in 54.7 minutes (1,395,552 um, antennas 0), with no DRT-1231, and the
report step read on the new wires' extraction::

    eco_timing: after slow max worst 8.11 tns 0.00
    eco_timing: after fast max worst 165.34 tns 0.00
    eco_timing: after slow min worst 24.54 tns 0.00
    eco_timing: after fast min worst 6.17 tns 0.00
    eco_timing: after data slew violations 0 capacitance violations 0

so no second pass ran. The stage took 60.5 minutes (the fifth pass's 186.5). Hold at FF ends at
6.2 ps, short of the ECO's 10 ps aim but met. The final stage took 7.8 minutes. One routing
attempt is one result, not a proof that the rule removes every such stop.

Sign-off
--------

``signoff run signoff/pasodoble_sca.toml --record -j 6`` in the clone (at 1d718dd, which adds
only records and the pending list to 4a011ea) on the final database took 38 minutes (drc 2,022 s)
and ended in::

    SIGNOFF PASS pasodoble_sca: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed, electrical (13 of 13: the data-slew row of the fifth pass is removed) and
clocks (16 of 16) among them. The lock item was not applicable there because the clone has no
locked limits beside it; it was not run against them on this database. This was not the
release run (no ``--release``), and revision B was not run on this pass.

.. list-table:: Worst slack from ``signoff run`` (ps), TNS 0 everywhere
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup
     - +8.1
     - +120.0
     - +165.3
   * - func hold
     - +24.8
     - +16.0
     - +6.2
   * - shift setup
     - +4,488.0
     - +4,642.5
     - +4,720.9
   * - shift hold
     - +24.8
     - +16.0
     - +6.2

Other figures: DRC 0 violations beyond a stock block's, IR drop 1.52%, power 168.3 mW, 78,426
placed cells.

The project's own checks on the same database, run by hand beside the drc check
(``check_macro_skew.py`` and ``check_clock_slew.py`` on ``6_final.odb``): ``check_macro_skew``
fails on 3 of 17 macros at SS (bank 1's macros 2 and 3 at -15.5 and -34.0 ps, bank 2's macro 2
at -14.7 ps, against -25 within 8) and 2 at FF (bank 2's macro 3 and bank 3's macro 0, -33.7 and
-33.5 ps). ``check_clock_slew`` fails on 11 of 15,677 core clock pins at SS, worst 86.7 ps at
``macro_clock_buffer_3/Y``, the output of a BUFx4 SRAM clock buffer that the ECO's retune chose
(its report read 59.8 ps on its own timing), and 1 at FF (``clkbuf_copy_68/A``, 75.9 ps). Spare
cells, SLVT share, utilization, scan shift and the four-state simulation were not run on this
database.
