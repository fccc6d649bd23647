Power grid rebuild
==================

The first full pass failed the deck on two rules at the supply grid and read a
drop hot spot in the flow's own report. Both were traced to the grid in
``flow/scripts/pdn.tcl`` and fixed there. The new grid was tried on floorplan
databases and on the first pass's placement with the grid rebuilt, and goes
into the next full run.

Cause
-----

pdngen covered each crossing of an M5 strap (0.12 um) and an M8 strap (1.6 um)
with a full-width stack, 20 cuts on V5 and V6 and 21 on V7. The M6 pads were
1.5 um tall, over the 640 nm that M6.W.2 allows, and the V7 column ran one cut
past the end of the M7 pad, so its last cut had no M7 beyond it
(V7.M7.EN.1). One column of eight cuts (``-max_rows 8``) gives 0.6 um pads and
11 nm of M7 beyond every V7.

No strap or stack was missing at the hot spot. The flow's report (slow corner,
vectorless activity) put 95.7 mW into combinational cells, against 12.2 mW in
the sign-off workload, much of it in lane 1's XOR and majority trees at
(149.4, 126.6) um. The drop there followed the M8 spacing: about 10 mV at each
VDD M8 strap and about 100 mV halfway between two of them, 21.6 um apart, where
the current had run 10.8 um along a 0.12 um M5 strap. Sign-off's own worst
point, east of the buffer macro at (39.5, 143) um, was fed from one side, since
the M5 strap at x = 35.9 um fell inside the macro halo where there are no rails.

Fix
---

The M5 straps of each net are now 5.4 um apart (10.8 before) and the M8 and M9
straps 10.8 um (21.6 before), still 1.6 um wide, which gives 40 M9 pins a net.
The stacks from M5 to M8 are one column of eight cuts.

Deck (floorplan databases)
--------------------------

Each run trimmed a floorplan database to the grid, macros and taps, streamed it
with the flow's GDS step and ran ``signoff run --only drc`` on a copy of the
configuration that named it. All runs checked the same 247 of 1,232 windows.

.. list-table::
   :header-rows: 1

   * - Rule
     - Old grid
     - New grid
   * - M6.W.2
     - 249
     - 0
   * - V7.M7.EN.1
     - 42
     - 0
   * - Other rules beyond the stock markers
     - 0
     - 0

Stock markers rose from 29,230 to 50,746 with the extra straps and stacks
(V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2); sign-off does not judge
them.

Drop (first pass placement, grid rebuilt)
-----------------------------------------

The grid was rebuilt on the first pass's database (``pdngen -ripup``, then the
new script); rebuilding it with the old script gave the old figures exactly.
Signal wiring was not routed again around the new straps.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Old grid VDD / VSS
     - New grid VDD / VSS
   * - Flow report, SS, vectorless
     - 114 mV / 107 mV
     - 34.8 mV / 32.7 mV
   * - Sign-off ``--only ir``, TT, over the M9 pins
     - 2.06% / 2.18%
     - 0.74% / 0.72%
   * - Sign-off ``--only ir``, TT, from the top's bumps
     - 2.90% / 3.07%
     - 1.06% / 1.46%

Not checked here
----------------

Only the sampled windows of a floorplan database were checked, so the routed
layout's deck result comes from its own sign-off run. The 5.4 um M5 pitch takes
about 7% of the M5 tracks (3.5% before) and doubles the M2-to-M5 stacks; its
effect on routing is read from the next full run. pdngen drops 220 M4-to-M5 VSS
vias on one edge strap of one bank 2 macro (PDN-0195), where the strap starts
2 nm outside the macro's pin ends; ``check_power_grid`` still finds both nets
connected.
