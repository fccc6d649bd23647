Seventh closure pass
====================

The seventh closure pass runs the timing ECO and the final stage again on the sixth closure
pass's routed database, in the same fresh clone (run record Sixth closure pass), moved forward by
``git pull --ff-only`` to commit 1cc20e5, then ``make final``. Only the ECO's clock retune
changed (``flow/scripts/eco_clock_retune.tcl``), so the stage table kept every stage through
detailed routing and ran the ECO from its extraction, then the final stage, on 8 threads.

Cause
-----

On the sixth pass's final database ``check_macro_skew`` failed on 3 of 17 SRAMs at SS and 2 at
FF, and ``check_clock_slew`` on 11 pins at SS (worst 86.7 ps at ``macro_clock_buffer_3/Y``) and
1 at FF (``clkbuf_copy_68/A``, 75.9 ps). Read on that pass's repaired database before the ECO's
routing (``5_4_eco_repair.odb`` with the ECO's extraction ``5_4_eco_in.spef``, by
``check_clock_slew.py`` and ``check_macro_skew.py`` with ``--spef``):

* ``check_clock_slew`` failed there already on the same SRAM clock buffers (10 pins at SS, 85.0
  to 86.4 ps at ``macro_clock_buffer_*/Y``, each a BUFx4 that the retune chose), so routing did
  not cause them. The retune read slew only at the macro's clock pin, 59.8 ps for those settings.
* ``check_macro_skew`` failed there on 2 macros at SS, which the retune's report had left 8.3
  and 8.6 ps from the target: it found no setting within the tolerance. Its delay chain sat
  between the buffer and the macro's clock pin, where a BUFx2 to BUFx4 drives the 25 fF pin far
  over the slew limit, so no chain was ever taken (``eco_clock: 0 delay buffers at SRAM clock
  pins``) and the weakest buffer under the limit gave the delay.
* The other misses read on the final database within 2 ps of the retune's own timing (bank 1's
  macro 3: -8.8 ps from the target by the retune, -9.0 ps in the check).
* ``clkbuf_copy_68`` is a BUFx24 copy that the tree step placed 94 um from its BUFx24 driver. On
  the extracted wires its input read 77.1 ps at SS; the placement estimate had read 60.7 ps.
  Read in a one-corner session on the same wires (a script of this pass, not committed), it read
  75.8 ps as BUFx16f or BUFx12f, 71.6 ps as BUFx10 and 69.9 ps as BUFx8, with its loads'
  arrival moved by 0.9 and 3.3 ps (BUFx10, SS and FF) and 7.5 and 0.3 ps (BUFx8).

Change (1cc20e5)
----------------

The first trial of the new chain, on the sixth pass's extraction with the ECO's repair step
alone, showed one more fault: the retune's final reading for bank 3's macro 1 was 0.4 ps from
the target at SS, and a fresh session on the written database read 8.6 ps, its reading before
any change. The timer keeps a routed net's extracted wire only to the pins that it had when the
parasitics were read. A pin that is disconnected and connected again, or a new pin, hangs on the
driver with no wire; a swap of master keeps the wire. Every rewired macro then read 3 to 22 ps
early. The retune now:

* puts the chain ahead of the macro's clock buffer, so that the delay buffers drive only the next
  buffer's input and the buffer alone drives the macro;
* reads the slew limit (65 ps) at every pin of the feed, the chain, the buffer and the macro;
* times each macro with each of the 8 buffer sizes twice, with its wires whole and rewired, and
  adds the difference for the size at the input wire's end (the buffer's, or the first delay
  buffer's) to every later reading; the input pin's slew with its wire whole stands as a floor;
* applies every macro's best setting, reads them all again, and sweeps each macro still outside
  6 ps alone with the others held, for up to three rounds;
* steps down a BUFx24 tree buffer whose own input reads over 72 ps (to BUFx16f, BUFx12f, BUFx10
  or BUFx8), keeping the size that brings its input under 72 ps and its loads under 70 ps and
  moves their arrival least, by 4 ps at most.

On the sixth pass's extraction the repair step then left every macro within 5.9 ps of its target
by the retune's corrected timing, and ``check_clock_slew`` passed on its repaired database
(worst 71.6 ps). A fresh session on those parasitics read the count-0 settings within 1 ps of
the retune, and the chained ones as the retune read them before the correction, since a chain's
first pin has no wire in that extraction.

Timing ECO
----------

The retune's report (``5_4_eco_repair.log``)::

    eco_clock: 13 SRAM clocks outside 6.0 ps or over 65.0 ps of slew try delay chains
    eco_clock: round 0, 0 SRAM clocks outside 6.0 ps or over 65.0 ps with every setting applied
    eco_clock: 10 delay buffers ahead of SRAM clock buffers
    eco_clock: clkbuf_leaf_0_clk from BUFx24_ASAP7_75t_L to BUFx10_ASAP7_75t_L, input slew 68.7 ps, was 73.0, its loads' arrival moved 3.3 ps
    eco_clock: clkbuf_leaf_163_clk_regs from BUFx24_ASAP7_75t_L to BUFx8_ASAP7_75t_L, input slew 65.7 ps, was 72.1, its loads' arrival moved 3.0 ps
    eco_clock: clkbuf_copy_68 from BUFx24_ASAP7_75t_L to BUFx10_ASAP7_75t_L, input slew 71.6 ps, was 77.1, its loads' arrival moved 3.3 ps

The repair then read as on the sixth pass (before: SS setup -2.22 ps, FF hold -2.89 ps): 34
buffers on 28 slew nets, 179 hold buffers, 1 cell swapped to another threshold; 223 new cells,
13 of another master, wires taken off 3,203 nets and 2,897 more by ``eco_pin_contacts.py``. The
first routing attempt routed to 0 violations in 50.7 minutes (1,395,543 um, peak 30.4 GB), with
no DRT-1231, and the report step read on the new wires' extraction::

    eco_timing: after slow max worst 7.98 tns 0.00
    eco_timing: after fast max worst 163.88 tns 0.00
    eco_timing: after slow min worst 24.37 tns 0.00
    eco_timing: after fast min worst 1.46 tns 0.00
    eco_timing: after data slew violations 0 capacitance violations 0

The stage took 59.3 minutes and the final stage 7.5. Hold at FF ends at 1.5 ps, short of the
ECO's 10 ps aim and 4.7 ps below the sixth pass's: the retune moved the clock of 13 SRAMs and
three tree buffers' loads after the ECO's hold repair had read them. It is met; a top that reads
hold inside the block a few picoseconds worse than the block alone has less room than on the
sixth pass (*Pasodoble-SCA integration*, section Known misses).

Own checks on the final database
--------------------------------

Run by hand in the clone on ``6_final.odb`` with ``6_final.spef``, beside revision B's ECO:

* ``check_macro_skew``: PASS at both corners. The farthest from the target are bank 0's macro 3
  (+7.7 ps at SS, +6.7 at FF) and macro 1 (+7.1 and +4.5), against 8 ps; every other macro is
  within 6.5 ps.
* ``check_clock_slew``: PASS in both modes at both corners, 0 of 15,697 core clock pins over
  75 ps; worst 70.2 ps at SS and 67.8 ps at FF, both at ``clkbuf_copy_68/A``.
* ``check_spares``, ``check_slvt`` (0.5% SLVT of 78,419 standard cells) and
  ``check_utilization`` (46.28% at the start): PASS.

.. list-table:: SRAM clock against the target (ps, offset less -25): the retune's corrected timing before routing, and the check on the final database
   :header-rows: 1

   * - Macro
     - Setting
     - Retune SS / FF
     - Final SS / FF
   * - bank 0, macro 0
     - BUFx24
     - -3.6 / -2.9
     - -4.6 / -3.9
   * - bank 0, macro 1
     - BUFx8, 1 x BUFx3
     - +0.7 / -0.3
     - +7.1 / +4.5
   * - bank 0, macro 2
     - not retuned
     -
     - -4.7 / -6.2
   * - bank 0, macro 3
     - BUFx12f, 1 x BUFx4
     - +0.3 / +0.9
     - +7.7 / +6.7
   * - bank 1, macro 0
     - BUFx24, 1 x BUFx3
     - +0.7 / -2.2
     - -0.4 / -2.9
   * - bank 1, macro 1
     - BUFx6f, 1 x BUFx3
     - -1.4 / +0.6
     - -1.9 / +0.2
   * - bank 1, macro 2
     - BUFx24, 1 x BUFx3
     - +3.3 / -1.7
     - +2.3 / -2.4
   * - bank 1, macro 3
     - BUFx12f, 1 x BUFx3
     - -0.2 / +4.2
     - -1.9 / +2.7
   * - bank 2, macro 0
     - BUFx6f, 1 x BUFx3
     - -0.8 / -1.4
     - -0.5 / -1.2
   * - bank 2, macro 1
     - not retuned
     -
     - -6.5 / -6.3
   * - bank 2, macro 2
     - BUFx16f, 1 x BUFx3
     - +1.3 / -1.9
     - +1.0 / -2.1
   * - bank 2, macro 3
     - BUFx8
     - +4.6 / -5.9
     - +3.9 / -6.5
   * - bank 3, macro 0
     - BUFx24, 1 x BUFx4
     - +1.3 / -2.1
     - -0.1 / -3.3
   * - bank 3, macro 1
     - BUFx12f
     - +5.1 / -4.5
     - +2.9 / -6.5
   * - bank 3, macro 2
     - BUFx6f, 1 x BUFx3
     - +1.0 / +2.2
     - -0.6 / +0.8
   * - bank 3, macro 3
     - not retuned
     -
     - +1.9 / -5.7
   * - vector buffer
     - not retuned
     -
     - -5.4 / +3.3

Eleven of the 13 retuned macros read within 2.2 ps of the retune's timing. Bank 0's
macros 1 and 3 came out 6.4 and 7.4 ps later at SS than it read, and pass by 0.9 and 0.3 ps. Read
on the final database: their delay buffers sit beside their clock buffers (0.3 um), and both hang
on one tree net, ``clknet_3_0_0_clk_regs`` (a BUFx24 and six loads, the two delay buffers 43 and
57 um from it), whose pins changed, so the ECO took its wires off and routed it again. The
correction assumed that the net's wire to each pin stays as routed; a new route of that net would
move both macros together, which fits what was read but was not measured (the net's wire before
and after was not compared). One result, not a proof that the retune holds every macro within
8 ps.

The clock tree after the ECO (``runs/closure7_clocks.png``) and the final layout
(``runs/layout.png``) are the final report's pictures of this pass.

Sign-off
--------

This pass's whole sign-off run is the release run of revision A (run record Release 1.0):
``signoff run signoff/pasodoble_sca.toml -j 3 --release`` at commit eb80be3 ended in
``SIGNOFF PASS`` with 29 items passed and nothing open, setup +8.0 ps at SS (TT +118.5, FF
+163.9) and hold +1.5 ps at FF (TT +15.4, SS +22.9), the same in ``shift`` for hold; DRC 0
beyond a stock block's, IR drop 1.52%, power 168.4 mW, 78,419 placed cells. The sign-off hold
at FF equals the ECO's own reading (1.46 ps) and its worst path ends at bank 0's macro 1
(``ce_in``), one of the two macros that came out later than the retune read.
