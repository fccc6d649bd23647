Release 1.0
===========

Release 1.0 was made in the fresh clone of the sixth and seventh closure passes (a ``git clone``
of commit 73fead1 into a new folder, moved forward only by ``git pull --ff-only``), on the
seventh closure pass's layout: RTL of d4b50bf, flow of commit 1cc20e5, revision B's ECO of
commit d91211c. The clone's working tree was clean at the start of each step below; revision
B's recording run wrote ``runs/signoff.csv`` there, which was committed from the main tree
(51901b1) and checked out again before the next pull. The machine held the
locked limits beside the clone for this run, so the lock item was compared. Every stage's
stamp is content-based, so ``make`` found synthesis through the final stage up to date at each
pull.

Sequence
--------

.. list-table::
   :header-rows: 1

   * - Step (commit)
     - Time
     - Result
   * - ``make final`` (1cc20e5)
     - 67 min
     - the timing ECO and final stage of the seventh closure pass (run record Seventh closure
       pass)
   * - ``make -f flow/handoff.mk handoff-a`` (1cc20e5)
     - 17 min
     - revision A's views, ``check_views: PASS``
   * - ``make revb`` (1cc20e5)
     - stopped
     - the first routing attempt stopped after 15 minutes on DRT-1231 at
       ``g_lane[0].u_lane/product_real_q[18]/SE``; the second attempt was stopped at its start
   * - ``make revb`` (d91211c)
     - 80 min
     - with the pin-contact nets' wires off (3,133 nets), routed to 0 violations in one attempt
       (50.6 min of routing), 7 spare gates for the decay gating and 5 for the sticky flag
   * - ``make signoff SIGNOFF_FLAGS="--release --record"`` (eb80be3)
     - 9.5 min
     - both sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
       figures with the record; write it in a run of your own``; ``make -k`` ran the rest:
       every project check passed (below)
   * - ``make signoff-run SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release`` (eb80be3)
     - 67 min
     - revision A: ``SIGNOFF PASS``, nothing open
   * - ``make revb-signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` (eb80be3), beside the run
       above
     - 72 min
     - revision B: ``SIGNOFF PASS``, 29 passed; its figures written to ``runs/signoff.csv`` and committed (51901b1)
   * - ``make -f flow/handoff.mk handoff-b`` (eb80be3), beside the two runs above
     - 27 min
     - revision B's views, ``check_views: PASS``
   * - ``make revb-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` (51901b1)
     - 30 min
     - revision B: ``SIGNOFF PASS``, nothing open

A release as one ``make signoff`` call with both flags could not run:
a release compares its figures with ``runs/signoff.csv``, and only a run without ``--release``
writes that file. Revision A's record (from the sixth closure pass) held within the record
check's bounds (17 of 17 figures), so its release ran on it; revision B had no record, so its
recording run came first. The release runs and the project checks therefore come from three
``make`` calls in the same clone on the same databases, not from one.

Revision A
----------

``signoff run signoff/pasodoble_sca.toml -j 3 --release``, 67 minutes (drc 4,011 s, beside
revision B's run)::

    SIGNOFF PASS pasodoble_sca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock passed (2 of 2), and record passed (17 of 17 figures within bounds of the committed
``runs/signoff.csv``).

.. list-table:: Worst slack (ps), TNS 0 everywhere
   :header-rows: 1

   * - Mode and check
     - SS
     - TT
     - FF
   * - func setup
     - +8.0
     - +118.5
     - +163.9
   * - func hold
     - +22.9
     - +15.4
     - +1.5
   * - shift setup
     - +4,488.1
     - +4,642.6
     - +4,719.4
   * - shift hold
     - +22.9
     - +15.4
     - +1.5

The worst setup path at SS runs from ``u_issue/done_subband[0]`` to
``u_tracker/others_fresh_q``; the worst hold path at FF from
``g_bank[0].u_bank/macro_enable_q[1]`` to bank 0's macro 1's ``ce_in``. Other figures: DRC 0
violations beyond a stock block's (258 rules), IR drop VDD 1.01% and VSS 1.52%, power
168.4 mW, 78,419 placed cells (66,370 after synthesis), 3,879 hold buffers (cells named
``hold<N>`` in ``6_final.def``), data slew worst 289.5 ps against 320, register clock-pin slew at
TT 45.9 ps against 60, port-register skew 31.2 ps against 44.4, equivalence 6 of 6, bench 16
of 16 on RTL, gate simulation 24 of 24, coverage 100% of lines and branches, mutants 93.3% and
100%.

Project checks, from the ``make -k`` call above (``make -k -f flow/flow.mk flow-final-checks
flow-revb``, ``four-state``, ``revb-checks``): ``check_spares`` (1,700 spares and 340 ties,
2.17%, farthest logic cell 15.9 um), ``check_slvt`` (0.5%), ``check_utilization`` (46.28% at the
start), ``check_macro_skew`` (both corners), ``check_clock_slew`` (both corners and modes, worst
70.2 ps), ``scan_shift`` (8 chains), ``check_revb_slack`` (654.9, 654.3 and 463.6 ps against
100), the four-state simulation, ``revb_rtl --check``, ``layer_xor`` (16 layers below M1
identical) and ``spare_report``: all PASS.

Revision B
----------

``make revb`` at d91211c ran ``eco_pin_contacts.py`` on revision A's final database (3,136
nets, 9,165 pins) and then ``revb_eco.tcl`` on it. The decay gating took 7 spare gates in two
lanes (an INVx1 and a NOR2x1 beside each lane's decay-enable flop, and three AO22x1 repeaters on
the repeat bit's wire from the issue unit), and the sticky flag 5 (an AO22x1 beside the status
flop and four AO22x1 repeaters on the saturation wire), 12 of the 30 allowed for each. The ECO
took the wires off 14 of the 27 touched nets and the 3,133 listed nets, and the router ended
with 0 violations in one attempt (50.6 minutes). The first ``make revb``, at 1cc20e5 without the
list, had stopped after 15 minutes with::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/product_real_q\[18\]$_DFF_P_/SE does not have access point

on the net ``scan_enable_0_111``, which the ECO had not touched; the list of d91211c holds it.

``signoff run signoff/pasodoble_sca_revb.toml -j 3 --record`` (``make revb-signoff``), 72
minutes beside revision A's release run::

    SIGNOFF PASS pasodoble_sca_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed on every kept item (placement, base layers, clock tree, pins, outline and ports:
0 changes from revision A's final database), the goals on no cell added, removed, moved or
resized, equivalence of the final netlist with the resynthesized patched RTL (300 outputs,
11,901 registers' next states, 4,537 macro inputs) and the final netlist against the patched
RTL (11,953 registers). Setup +8.1 ps at SS, hold +1.5 ps at FF (the same path as revision A's),
IR drop 1.52%, power 168.4 mW, mutants 93.3% and 95%, coverage 100% of lines and branches.

``layer_xor.py`` compared revision B's GDS with revision A's: 16 layers below M1, each with the
same shape count and 0 differences. ``spare_report.py`` listed revision A's 2,040 spare and tie
cells (1,700 spares, each kind with its farthest logic cell 15.7 to 15.9 um away), the three
designated groups beside the two decay-enable flops and the status flop, and the 12 spares that
revision B used.

``signoff run signoff/pasodoble_sca_revb.toml -j 8 --release`` (``make revb-signoff``) at
51901b1, after the recording run, 30 minutes::

    SIGNOFF PASS pasodoble_sca_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as the recording run (record 17 of 17): setup +8.1 ps at SS (TT +117.9,
FF +163.4), hold +1.5 ps at FF (TT +16.5, SS +24.5), the same in ``shift`` for hold; frozen,
goals, equivalence and rtl as above.

The project's clock checks and a scan shift on revision B's final database, run by hand in the
clone after the recording run (``check_macro_skew.py``, ``check_clock_slew.py`` and
``scan_shift.py`` on its ``6_final.odb`` with its ``6_final.spef``), since ``make signoff`` ran
them on revision A only: ``check_clock_slew`` PASS (worst 70.2 ps at SS, 67.9 at FF),
``scan_shift`` PASS (8 chains), and ``check_macro_skew`` FAIL at SS on bank 0's macro 3, offset
-16.8 ps against -25 within 8 (8.2 ps from the target; revision A reads -17.3 ps), every other
macro and the fast corner passing. Revision B changes no cell, so the 0.5 ps comes from its new
routing and extraction (3,147 nets routed again); it cannot move a clock buffer. The miss stands
in ``signoff/pending`` (``revb_check_macro_skew``), and ``revb-checks`` now runs these three
checks (09ccf3b), so that ``make signoff`` fails on it.

Hand-off views
--------------

``make -f flow/handoff.mk handoff-a`` and ``handoff-b`` wrote GDS, LEF, Liberty for each corner
(late and early, each corner in a session of its own), SPEF for each corner, both netlists and
the SDC of each mode into ``build/handoff/base`` and ``build/handoff/revb``, and
``check_views.py`` read each back: 573 pin bits in the netlist, the LEF and every Liberty, and
every port's nominal slack through the model within 2.1 ps of the block's at each corner and
mode, against a margin of 10 ps.

.. list-table:: check_views, model minus block slack at the ports (ps), nominal rows, both modes alike
   :header-rows: 1

   * - Revision, corner
     - Setup
     - Worst port
     - Hold
     - Worst port
   * - A, slow
     - +2.0
     - ``apb_paddr[10]``
     - +2.1
     - ``scan_out[7]``
   * - A, typical
     - +1.5
     - ``apb_psel``
     - +1.5
     - ``apb_prdata[30]``
   * - A, fast
     - +1.2
     - ``apb_paddr[8]``
     - +1.2
     - ``scan_out[7]``
   * - B, slow
     - +2.0
     - ``apb_penable``
     - +2.1
     - ``scan_out[7]``
   * - B, typical
     - +1.5
     - ``apb_pwdata[2]``
     - +1.5
     - ``apb_prdata[30]``
   * - B, fast
     - +1.2
     - ``apb_psel``
     - +1.2
     - ``scan_out[7]``

Open
----

``signoff/pending`` lists one row: revision B's SRAM clock offset at bank 0's macro 3 (above).
Weaknesses, none a failing check: hold at FF with 1.5 ps to spare and the SRAM clock offset with 0.3 ps to spare, both at bank 0's macros that the ECO's
retune timed 6 to 7 ps early (run record Seventh closure pass); the DRT-1231 rule has held in
three routing runs, which is no proof; two surviving mutants; typical-only SRAM views.
