Release 1.1
===========

Release 1.1 is built by one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone, then the two release runs and ``make handoff`` on the same databases.
This record gives that sequence as far as it has run, and the measurements on
release 1.0 that its changes answer.

First clone (commit e548605)
----------------------------

The first clone was made from commit e548605 into a new folder under
/var/cache, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` started there with ``ECO_ROUTE_LOCK`` and
``REVB_ROUTE_LOCK`` naming one lock file, so that its detailed routings wait
for any other routing on the machine. During the placement stage, before the
tree step read its scripts, the clone was moved forward to commit 5397cd4 by
``git pull --ff-only``; that commit changed only the tree step's hookup of the
far spare flops (run record Spare flop clocks). It was moved forward again
during the tree step, to commit ddd8886 (documents, CI's installer and the
timing ECO's routing margin), and before the ECO stage began to commit 7450568
(the ECO's spare branch step, below). The flow's stage table stamps each stage
by the content of its inputs, so each stage ran with the scripts of the commit
that the clone held when it started. The session ended during detailed
routing, which ran again from its start when ``make signoff`` was called again
in the same clone.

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
     - 72.7 min
     - (the run that the session's end stopped is not counted)
   * - timing ECO
     - see below
     -

Why the first clone is not the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_macro_skew`` on the tree database (placement estimate) read six SRAMs
outside the tolerance, up to 31.5 ps from the target: bank 0's macros 1 and 3
about 30 ps late and the vector buffer's macro 17 ps late at SS. The tree
step's own log had aimed all of them within 8 ps. On the extraction before the
timing ECO, 11 macros were off at SS (farthest 26.1 ps) and 7 at FF, and the
input port registers of ``u_unpack`` read up to 53.2 ps after the clock's mean
at SS (``u_unpack/carry_q[118]``), where sign-off allows 44.4 ps.

The cause is the order of the tree step. The SRAM clocks were aimed first and
the port groups built after them. Release 1.1's tree holds 181 input port
registers within 20 ps of the mean with 13 port groups (release 1.0: 2), and
each group's feed buffer taps a trunk net: seven of them, mostly BUFx12f to
BUFx24 with 2.26 fF at their input, on ``clknet_1_0_1_clk_regs``. Measured on
the tree database (placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - Port group feeds
     - ``clkbuf_3_0_0_clk_regs/A``
     - Bank 0's macro 1 against its registers
   * - as built
     - 337.2 ps
     - +5.4 ps (target -25)
   * - all 13 taken off
     - 312.8 ps
     - -20.4 ps
   * - all 13 as BUFx8 (0.82 fF)
     - 322.6 ps
     - -10.1 ps

The feeds made the whole subtree below that trunk 24 ps later, the SRAMs that
it clocks among them, and the port registers that the groups had just aimed
too. Commit 24cdfaf aims the SRAM clocks after the port groups, holds every
feed (an SRAM's or a port group's) to BUFx8 at most, and reads the constraints
once more before repair. A tree step change means a new tree, so release 1.1
is built again in a second fresh clone (below). The first clone's timing ECO
had started by then; what it measured is recorded here, not as the release.

Timing ECO of the first clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 1 (retune only) on the detailed route's extraction: setup -4.89 ps at SS
and hold +0.75 ps at FF before it. Its spare branch step, first run here:

- five branches' repeaters resized (one to BUFx12f, one to BUFx6f, three to
  BUFx4), five spare flops moved to other spare buffers' nets
  (``spare_sdfh_290``, 304 and 305 onto ``spare_clock_repeater_2891``,
  ``spare_sdfh_324`` and 325 onto ``spare_clock_repeater_2875``), three
  repeaters left without a load removed, and two branch heads
  (``clkbuf_leaf_spare_42`` and 53) left without a load on their tree nets;
- no spare flop outside the core registers' range less the 2.5 ps routing
  margin on the extracted wires, by the step's own reading (the new wires
  counted by an Elmore estimate).

Its SRAM retune could not bring six macros within 5.5 ps: the four of bank 0
and the vector buffer's macro were late (up to +18.1 ps at SS and +26.6 ps at
FF after the retune), and a late clock can only be made earlier by an earlier
tap, which the ECO does not make. The first routing attempt of pass 1 stopped
on DRT-1231 at ``g_lane[0].u_lane/g_result[1].result_q[33]$_DFF_P_/D`` after
38 minutes. Commit 5f744f2 therefore gives the clock pass the pin-contact list
that the later passes take.

The first clone's ``make signoff`` was then stopped at 20:47 by a watcher
script that was meant to stop it after the final stage, so that its sign-off
runs would not share the machine with the second clone's routing; its pattern
also matched the message of the failed routing attempt. The ECO was started
again with ``make final`` and stopped at 21:34, during the clock pass's
routing, to free the routing lock for the second clone. No second pass, final
database or sign-off run exists for the first clone. ``eco_clock_drift.tcl``,
the second pass's SRAM correction, was run once by hand on the clock pass's
database with the extraction from before the ECO (so the new wires were
missing, and its figures mean nothing for the layout): it ran in 7 seconds,
resized one buffer, and left alone the macros whose buffer's input net serves
other cells, as written.

Second clone (commit 24cdfaf)
-----------------------------

A second fresh clone was made from commit 24cdfaf, with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` started there at 20:21 with the same
lock settings. Once global routing had ended, and before detailed routing had
begun its work, ``make`` was stopped, the clone moved forward to commit 5f744f2
(the ECO's clock pass takes the pin-contact list too; no input of an earlier
stage changed), and ``make signoff`` called again; it found synthesis through
global routing up to date.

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
     - 6.1 min
     -
   * - tree
     - 48.6 min
     - 7 port groups, 77 port registers moved, 3,289 hold buffers, setup
       -13.60 ps after the tree's repair
   * - global route
     - 9.3 min
     - setup -49.33 ps before repair and +0.23 ps after, 443 hold buffers,
       overflow 0
   * - detailed route
     - 72.4 min
     - 0 violations
   * - timing ECO
     - stopped by the session's end in its second routing
     - pass 1 routed in one attempt (below)

The tree and global route against release 1.0's rebuild at the same stages
(section Release 1.0, rebuilt, which reproduced run record Sixth closure pass),
and against the first clone; the tree figures
are on the placement estimate, read by the project's checks on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First clone
     - Second clone
   * - SRAM offset, farthest from the target (check_macro_skew)
     - 11.1 ps (bank 3's macro 0, early)
     - 31.5 ps, 6 macros off at SS
     - 10.1 ps at SS (bank 3's macro 0, early), 7.5 ps at FF; 1 macro off
   * - port groups; port registers moved
     - 2; 55
     - 13; 79
     - 7; 77
   * - clock-tree slew, worst pin (check_clock_slew)
     - 61.1 ps
     - 61.1 ps
     - 61.1 ps
   * - hold buffers, tree + global route
     - 3,351 + 349
     - 4,399 + 541
     - 3,289 + 443
   * - setup after the tree's repair
     - -1.08 ps
     - -33.90 ps
     - -13.60 ps
   * - setup at global route, before and after repair
     - -18.17 / +1.76 ps
     - -31.50 / +1.33 ps
     - -49.33 / +0.23 ps
   * - ``u_unpack/carry_q[118]`` from the registers' mean (SS)
     -
     - +50.6 ps
     - +23.7 ps
   * - spare flops outside the registers' range (spare_clocks.py)
     - 279 of 340 at SS
     - 9 at SS, 7 at FF
     - 10 at SS, 7 at FF

Two figures moved against release 1.0. Setup after the tree's repair and at
global route before repair: the worst endpoints are bank 3's macro enable
registers into macro 0, whose clock the tree step leaves 9.8 ps earlier than
its target (the tree step's delay buffers in front of its clock buffer did not
bring it nearer), which costs those paths that much; global route's repair ends at +0.23 ps, and the timing ECO's retune
delays that clock on the extracted wires. Hold buffers: 3,732 in all against
3,700 (0.9% more). Both are accepted. The spare flops outside the range are the
far branches that the estimate times early; the timing ECO's spare branch step
takes them on the extracted wires.

Timing ECO of the second clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO, on the detailed route's extraction: setup +5.48 ps at SS, hold
+1.01 ps at FF. The clock pass (commit 5f744f2's scripts, pin-contact list
included) took these steps:

- SRAM retune: 13 macros outside 5.5 ps tried delay chains; 6 delay buffers
  added; three stayed outside 5.5 ps on the retune's own timing: bank 0's
  macro 0 at +8.0 ps and bank 3's macro 1 at +11.1 ps at SS (both late, both
  fed through relays of BUFx8 repeaters) and bank 1's macro 3 at +6.9 ps at FF
  (late, its buffer directly on ``clknet_3_6_0_clk_regs``);
- port registers: none moved, every port group within 5.5 ps of the mean;
- ``clkbuf_copy_68`` stepped down from BUFx24 to BUFx10 (input slew 76.1 to
  70.7 ps, its loads moved 3.3 ps);
- spare branch step: core registers at 379.5 to 446.9 ps at SS and 247.6 to
  304.0 ps at FF on the extraction; ten branches' repeaters resized, five spare
  flops moved to other spare buffers' nets, three repeaters removed, two branch
  heads left without a load; no spare flop outside the range less 2.5 ps by
  the step's own reading.

It routed in one attempt (45 minutes). Its own report on that routing: setup
+5.01 ps at SS, hold -1.10 ps at FF (this pass repairs no hold), 182 data slew
violations.

The second pass was given commit 018d72a's drift step while the first pass was
routing: it sizes the repeaters of a late SRAM's feed relay too, since a late
macro cannot be made earlier by the first pass. On the first pass's routing:

.. list-table::
   :header-rows: 1

   * - Macro
     - On the clock pass's routing (SS / FF)
     - After the drift step
   * - bank 0, macro 0
     - +7.3 / +1.8 ps
     - +1.4 / -0.7 ps (BUFx6f, 2 relay repeaters as BUFx16f)
   * - bank 0, macro 3
     - -5.5 / -4.9 ps
     - -0.6 / +0.7 ps (BUFx24, 1 relay repeater as BUFx24)
   * - bank 3, macro 1
     - +10.3 / -0.4 ps
     - +2.7 / -0.6 ps (BUFx8, 3 relay repeaters as BUFx16f)
   * - bank 1, macro 3
     - -1.3 / +7.2 ps
     - unchanged: its buffer's input is a tree net that serves other cells

Bank 1's macro 3 is within the plan's 8 ps but outside the 5.5 ps that revision
A keeps for revision B's routing, and no ECO step reaches it: it is late at
FF and early at SS, with the two offsets 8.5 ps apart. Only a shift earlier at
both corners would bring its FF offset inside 5.5 ps while keeping its SS
offset inside too, and the ECO can only delay a clock or size the repeaters
of a relay that feeds it alone, whereas its buffer hangs on a tree net that
serves other cells. The second pass then repaired 36
slew violations (43 buffers), one setup endpoint and 249 hold endpoints (254
hold buffers, margin 10 ps), and was 21 minutes into its routing (90% of the
first iteration, 2,508 violations) when the session ended at 00:42.
Because the drift step changed after the ECO stage had started, the stage's
stamp holds the earlier script's content, and the next ``make`` in this clone
runs the ECO again from its first pass.

Third clone (commit c87dd5d)
----------------------------

Because of bank 1's macro 3, the tree step now aims every SRAM clock 5 ps
ahead of its target (commit c87dd5d; *Pasodoble-SCA plan*, section Clock tree):
the ECO delays an early SRAM clock as far as needed, but a late one only by
sizing. A third fresh clone of commit c87dd5d, with an empty build folder,
started ``make signoff SIGNOFF_FLAGS=--record`` at 00:05 with the same lock
settings, while the second clone's ECO was in its second pass. The third clone
is the candidate for release 1.1. The session ended at 00:42, during the third
clone's tree step and the second clone's second ECO routing, and every run
stopped with it. The same ``make signoff SIGNOFF_FLAGS=--record`` was called
again in the third clone at 01:01 (nothing pulled, no file changed); it found
synthesis through placement up to date and ran the tree step from its start.
The second clone was not resumed: its ECO stamp holds the drift step as it
was before commit 018d72a, so its next ``make`` would run the whole ECO again,
and the third clone supersedes it. It has no final database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.5 min
     -
   * - floorplan
     - 1.3 min
     -
   * - global placement
     - 6.5 min
     -
   * - placement
     - 7.1 min
     -
   * - tree
     - 56.0 min (the run after the session's end)
     - 7 port groups, 77 port registers moved, 3,256 hold buffers, setup
       -14.78 ps after the tree's repair
   * - global route
     - 11.6 min
     - setup -20.33 ps before repair and +0.44 ps after, 465 hold buffers,
       overflow 0

Its tree and global route against release 1.0's rebuild and the second clone,
read as in the second clone's table on ``4_cts.odb`` (placement estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second clone
     - Third clone
   * - SRAM offset, farthest from the target (check_macro_skew)
     - 11.1 ps (bank 3's macro 0, early)
     - 10.1 ps at SS (bank 3's macro 0, early), 7.5 ps at FF; 1 macro off
     - 10.1 ps at SS (bank 3's macro 0, early), 7.5 ps at FF; 1 macro off
   * - port groups; port registers moved
     - 2; 55
     - 7; 77
     - 7; 77
   * - clock-tree slew, worst pin (check_clock_slew)
     - 61.1 ps
     - 61.1 ps
     - 59.7 ps
   * - hold buffers, tree + global route
     - 3,351 + 349
     - 3,289 + 443
     - 3,256 + 465
   * - setup after the tree's repair
     - -1.08 ps
     - -13.60 ps
     - -14.78 ps
   * - setup at global route, before and after repair
     - -18.17 / +1.76 ps
     - -49.33 / +0.23 ps
     - -20.33 / +0.44 ps
   * - ``u_unpack/carry_q[118]`` from the registers' mean (SS)
     -
     - +23.7 ps
     - +22.9 ps
   * - spare flops outside the registers' range (spare_clocks.py)
     - 279 of 340 at SS
     - 10 at SS, 7 at FF
     - 7 at SS, 7 at FF

The tree step's own log puts the SRAM clocks between -34.8 and -19.0 ps from
their registers' mean at SS against its aim of -30.0 ps: bank 3's macro 3,
whose delay buffer overshot, is the one late against the aim (6.0 ps later
than the plan's target of -25 ps), and bank 1's macro 3 reads -29.8 ps at SS
and -21.7 ps at FF. The same two figures moved against release 1.0 as in the
second clone, setup after the tree's repair and the hold buffer count (3,721
against 3,700, 0.6% more), and they are accepted for the same reasons; setup
at global route before repair is 29 ps better than the second clone's.

Detailed routing took 88.8 minutes and ended with 0 violations (10 left for
its stubborn-tile passes).

Timing ECO of the third clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the ECO, on the detailed route's extraction: setup -4.04 ps at SS, hold
+0.33 ps at FF. The clock pass took these steps:

- SRAM retune: 11 macros outside 5.5 ps tried delay chains, and 7 delay
  buffers were kept. On the extraction, before the retune, the SRAM clocks
  read between -33.2 and +5.3 ps from the target at SS and between -16.7 and
  +1.1 ps at FF: the tree's 5 ps early aim left all but three of them early at
  SS. After it, every other macro was within 5.4 ps at both corners by the
  retune's own timing (the six inside 5.5 ps before it kept their setting). Bank 1's macro 3 read -10.2 ps at SS and +1.1 ps at FF
  as routed, 11.3 ps apart, and its best setting (BUFx8, no chain) -5.2 and
  +5.9 ps: a delay chain moves it later at both corners, and it is already
  late at FF.
- port registers: none moved; the seven port groups within 8.1 ps of the mean.
- ``clkbuf_copy_68`` stepped down from BUFx24 to BUFx10 (input slew 74.5 to
  69.2 ps, its loads moved 3.3 ps).
- spare branch step: core registers at 379.7 to 446.3 ps at SS and 249.4 to
  302.1 ps at FF; nine branches' repeaters resized, six spare flops moved to
  other spare buffers' nets, three repeaters removed, two branch heads left
  without a load; no spare flop outside the range less 2.5 ps by the step's
  own reading.

It routed in one attempt (62.5 minutes). Its own report on that routing:
setup -2.49 ps at SS, hold -6.64 ps at FF (this pass repairs no hold), 179 data
slew violations. The drift step read every SRAM clock on that routing's
extraction within 5.5 ps of the target but bank 1's macro 3, at -4.7 ps at SS
and +6.4 ps at FF, which it leaves, since its buffer's input net serves other
cells; it resized nothing. The second pass's repair then took 31 slew
violations (37 buffers), setup to +11.21 ps and hold to +10.01 ps on that
extraction (295 hold buffers), and its routing began at 04:55. It routed in
one attempt (73.8 minutes, 0 violations); the ECO stage took 151.6 minutes in
all. Its own report on that routing: setup +6.78 ps at SS, hold +6.81 ps at FF,
no data slew or capacitance violation, so no third pass ran. Between the
repair's reading and its routing's extraction, setup lost 4.4 ps and hold
3.2 ps.

``check_macro_skew.py --keep-margin`` on the ECO's database and its own SPEF
(``5_4_eco.odb``, ``5_4_eco.spef``) reads every SRAM within 4.9 ps of the
target at SS, and every one but bank 1's macro 3 within 5.5 ps at FF; that
macro reads -18.8 ps from its registers' mean at FF, 6.2 ps from the target,
inside the plan's 8 ps and outside the 5.5 ps that revision A keeps for
revision B's routing, so the check fails.

Bank 1's macro 3 is the same class of miss as in the second clone, by a
different route: the tree's early aim brought its SS offset early, but its
two corners lie 11 ps apart on the extracted wires, against 8.1 ps on the
tree's estimate, so that no delay at its buffer puts both within 5.5 ps. Its
buffer hangs on ``clknet_3_5_0_clk_regs`` at the end of a long wire, whose
delay is the same at every corner (the kit has one set of extraction rules),
while its registers' clock is almost all cell delay, which grows by half from
FF to SS. Within the plan's 8 ps it passes.

A relay was tried on the ECO's first-pass database (placement estimate for
the changed nets, deltas against the same estimate without the relay): a
BUFx8, BUFx12f or BUFx16f repeater at 5, 25 or 50% of the way from
``clkbuf_3_5_0_clk_regs`` to the macro's buffer, with that buffer at BUFx4 to
BUFx12f. Every setting delayed the macro at both corners, by 4.7 to 46.9 ps
at SS and 1.5 to 22.0 ps at FF, and none made it earlier at FF; only a larger
buffer without a relay did (BUFx12f: 13.6 ps at SS, 7.0 ps at FF), which
leaves it 18 ps early at SS. A local change at the macro therefore does not
reach this miss: its clock must start earlier at FF, which only the tree
step's choice of tap sets.

Three figures of the plan are short after the third clone's ECO: setup at SS
(+6.78 ps against release 1.0's +8.0 ps), hold at FF (+6.81 ps against the
plan's expected 8 ps, release 1.0 +1.46 ps) and bank 1's macro 3 (6.2 ps
against the 5.5 ps kept for revision B). The clone's ``make signoff`` goes on
to its sign-off runs and revision B, whose figures decide what goes into
``signoff/pending``. Its final stage took 11.1 minutes.

Revision A's sign-off run (``signoff run signoff/pasodoble_sca.toml -j 6
--record``) then began at 06:24. Its equivalence check (``equiv``, the final
netlist against the synthesized one) ended in ERROR with 5 of 6 items
passing: 101 of the 12,024 registers' next states are undecided, all of them
spare flops (the check's ``points.txt`` lists them).
Read against the tree's spare report, every one of the 101 is on a gated
leaf, and no spare flop on an ungated leaf or on a spare buffer is among them;
76 other gated spare flops were decided. In release 1.0 every spare flop hung
on an ungated buffer of its own, and equivalence passed. The sign-off
command fails an undecided point, so revision A of this clone cannot end in
SIGNOFF PASS as built: spare flops behind clock gates must go back to ungated
clocks. The run stopped with the session, before its other items ended.

``flow/checks/spare_clocks.py`` on the third clone's final database and SPEF
(``6_final.odb``, ``6_final.spef``), read after that session: 11,820 core
registers at 380.1 to 448.4 ps at SS (mean 411.7) and 242.7 to 303.2 ps at FF
(mean 272.0); all 340 spare flops inside that range at both corners, the worst
+42.4 ps from its neighbours' mean at SS (``spare_sdfh_324``) and +38.2 ps at
FF (``spare_sdfh_265``). The check now also fails a spare flop behind a clock
gate, and on this database it failed with 177 of them at each corner
(``spare_clocks fast func: FAIL, 340 spare flops, 0 outside the registers'
range, 177 behind a clock gate``), which is this rule's failing input.

Fourth clone (commit 09df774)
-----------------------------

The fourth clone answers the third's misses (commit 09df774; *Pasodoble-SCA
plan*, sections Clock tree, SRAM clock offset and Timing budgets): the tree
step hangs spare flops on ungated leaves only and on buffers beside them, and
stops with an error if one is behind a clock gate; it ranks an SRAM's taps by
the spread of its offsets between SS and FF beyond 6 ps too, which sends a
macro like bank 1's macro 3 to a feed; the timing ECO repairs to 13 ps of
setup and 12 ps of hold (the third clone's routing took 4.4 and 3.2 ps from
its 10) and runs a further pass where the routed result reads under 8 ps at
any corner (``ECO_SIGNOFF_AIM``); and ``spare_clocks.py`` fails a spare flop
behind a clock gate. A fresh clone of commit 09df774 started ``make signoff
SIGNOFF_FLAGS=--record`` at 07:22 on 27 December with the same lock settings.
At 07:27, during global placement, it was stopped, commit 5875723 was pulled
(the ECO saves each pass's routed database with the stage's key and resumes
at the pass it stopped in, so that a session's end costs at most one pass),
and the same command was called again; synthesis and floorplan were up to
date. Stage times: synthesis 1.7 min, floorplan 1.4, global placement 6.2,
placement 7.9, tree 164.6, global route 19.4 minutes.

Its tree step hung 132 spare flops on ungated leaves, each with a register
of the leaf within 20 um, and the other 205, in 70 groups, on buffers of their
own: 18 beside a leaf's buffer and 52 at the start of a branch of repeaters.
The branches started at a nearby leaf's buffer or one of its drivers up to six
levels above, and on this tree 28 of them started at the tree's root buffer
(``clkbuf_regs_0_core_clk``), up to 197 um from their group. The groups read
from 130.2 ps before to 148.2 ps after the registers' mean on the estimate,
and the nearby leaves' registers moved by 16.9 to 26.8 ps. The input port
registers then read 33 to 37 ps after the clock's mean and took 25 port
groups (third clone 7). Against release 1.0 at the same stage (run record
Sixth closure pass) and the third clone, read on the tree database with the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth clone
     - Third clone
   * - port groups
     - 25
     - 7
   * - hold buffers, tree + global route
     - 4,998 + 744
     - 3,256 + 465
   * - setup after the tree's repair
     - -51.42 ps
     - -14.78 ps
   * - setup at global route, before and after repair
     - -35.50 to -14.60 ps
     - -20.33 to +0.44 ps
   * - SRAM clocks, farthest from the target (``check_macro_skew.py``)
     - 38.3 ps SS (5 off), 29.4 ps FF (3 off)
     - 10.1 ps SS (1 off), 7.5 ps FF
   * - clock-tree slew, worst (``check_clock_slew.py``)
     - 64.1 ps, pass
     - 59.7 ps, pass
   * - spare flops outside the registers' range (``spare_clocks.py``)
     - 31 SS, 21 FF; worst +182.4 ps from the neighbours
     - 7 SS, 7 FF

Every figure moved the wrong way, and the clone was stopped when its detailed
routing began. The SRAM spread ranking did what it was meant to: bank 1's
macro 3 took a feed and read 3.1 ps between its corners (third clone: 8.1 ps),
but the port groups' 25 feeds made bank 0's macro 0, bank 2's macro 3 and the
vector buffer's macro late.

Fifth clone (commits 4200ee8 to 1e6f623)
----------------------------------------

The far spare groups of the fourth clone were late because their branches
started where a nearby leaf's drivers stood, which for many groups was the
core's centre. On the third clone's tree the ungated tree's nets arrive from
under 50 to about 450 ps at SS at their buffer inputs, and for every spare flop
some net gives an arrival plus branch delay near the registers' mean (read
with the placement estimate, a branch taken as 25 ps plus 0.6 ps a micron).
The tree step now starts each far group's branch at the pin, nearest the
group, of any net of the ungated tree above the leaves: twelve rounds in which
every group tries its untried net whose arrival plus the fitted branch delay
comes nearest the mean, at most three groups a net (commits 4200ee8 and
1749bc7); then up to six correction rounds, with every branch in place, move
each group more than 15 ps from the registers' mean, as they then arrive,
onto its next net, and each group keeps its nearest setting (commit 1e6f623).

A fresh clone of commit 4200ee8 started ``make signoff
SIGNOFF_FLAGS=--record`` at 09:25 with the same lock settings; synthesis took
2.0 min, floorplan 1.6, global placement 6.4 and placement 9.1. Its tree step
was stopped twice and the clone moved to the next commit, each time with
synthesis through placement up to date. With 4200ee8 (reach 150 um, a fixed
0.6 ps a micron) 39 of the 70 groups fell within 35 ps of the mean and the
rest from 97.5 ps early to 157.3 ps late, and three groups kept a buffer over
the slew target, two of them beside a leaf 177 and 197 um away with no net in
reach; it was stopped at 10:04 during its port groups. With 1749bc7 the fitted branch delay settled at 34 ps plus
0.87 ps a micron, 47 groups fell within 35 ps of the mean before the tree
moved, the rest from 104.6 ps early to 151.6 ps late, with 11 port groups and
every SRAM within 12 ps of its aim on the estimate; the tree's repair then
read the worst hold at a spare flop's scan input (-147 ps at
``spare_sdfh_299/SI``), and the step was stopped at 11:34 during that repair.
With 1e6f623 the tree step began again at 11:35. Its twelve rounds fitted
the same branch delay (33.7 ps plus 0.87 ps a micron); each of its six
correction rounds found 26 or 27 groups more than 15 ps from the registers'
mean (424.6 to 426.4 ps) and moved them, and 24 groups went back to an
earlier setting. The step's own reading after that put the groups from
188.5 ps early to 24.9 ps late, with groups that share a tapped net reading
the same arrival to 0.1 ps (three groups on the net that
``clkbuf_2_2_0_clk_regs`` drives at -110.6 ps, two on the net of
``clkbuf_1_1_0_clk_regs`` at -188.5 ps), which branches of different lengths
cannot give. That reading is therefore suspect: a branch rebuilt under the
name of one just removed may be timed without its own wires. The tree step
was still running when the session ended, so its database has not been read;
the next step is to read each branch's wires and arrivals on it before the
clone goes on. Release 1.1 stopped there: the clone's build folder is gone.

Spare flop clock slew
---------------------

A clean ``make signoff`` of commit 233ae37 (the fifth clone's flow), run
outside this record, failed sign-off's clock-pin slew at TT in both modes and
both revisions: 73.101 ps at ``spare_sdfh_300/CLK`` against 60 ps, 4 of 12,209
pins over. Its logs and databases were not available here.

That flow was rebuilt here from a clean build folder at commit 233ae37, 8
threads (``run_flow.py --to cts``, then on to detailed routing and the timing
ECO): synthesis 1.5 min, floorplan 1.1, global placement 5.5, placement 7.1,
tree 83.8, global routing 14.2. Its tree step printed the same group readings
as the fifth clone's (three groups at -110.6 ps on ``clkbuf_2_2_0_clk_regs``,
two at -188.5 ps on ``clkbuf_1_1_0_clk_regs``, every group under the 62 ps
slew target), so the step repeats exactly. Its database ``4_cts.odb``, read in
a session of its own for each corner (``timing_session.py``, placement
estimate with clock wires on M5), gave:

.. list-table::
   :header-rows: 1

   * - Reading
     - SS
     - TT
   * - worst spare flop clock pin
     - 72.6 ps (``spare_sdfh_52``)
     - 66.5 ps (``spare_sdfh_52``)
   * - next two, same net
     - 72.1, 68.5 ps
     - 65.8, 62.0 ps
   * - ``spare_sdfh_300``
     -
     - 27.5 ps

The three worst stand 64 to 80 um from their driver,
``spare_clock_repeater_2896`` (BUFx8), the last repeater of a branch. On the
same pins TT read 0.88 to 0.92 of SS. The far groups, each read as the mean
of its spare flops against the core registers' mean (431.5 ps at SS), ran
from 117.0 ps early (``clkbuf_leaf_spare_62``) to 141.9 ps late
(``clkbuf_leaf_spare_68``), not as the step had printed them: the groups on
``clkbuf_2_2_0_clk_regs`` read -6.7 to +33.3 ps there. ``spare_sdfh_300`` and
three more spare flops (``spare_sdfh_301``, ``_314``, ``_315``) form the group
of ``clkbuf_leaf_spare_60``, which read 58.0 ps early at SS; those are four
pins, the count sign-off gave. The timing ECO sizes the repeaters of such a
group on the extracted wires to bring it into the registers' range, and moves
its flops to other spare nets, and until this change it held their clock
slew to 70 ps at SS (about 64 ps at TT by the ratio above), reading a moved
pin without its new wire. That is the likely path to 73.1 ps; the rebuild's
own ECO had not reached a database that shows it when this was written.

A test in one session on the same database removed the branch of
``clkbuf_leaf_spare_62`` and built it again under the same names, twice, and
under a new name for ``clkbuf_leaf_spare_47``: the arrivals read 314.6 and
314.7 ps, 343.2 and 343.0 ps, so rebuilding under a name is not what makes
the step's readings differ; the port groups and SRAM clocks that the step
places after the spares move the tree, and the cause was not isolated
further.

A step that holds every spare flop's clock pin to 50 ps at every corner once
every other change to the tree is in place, and an ECO limit of 56 ps on the
register clock pins behind the flow's own buffers, were first written into the
tree step (commit 503d614, *Pasodoble-SCA plan*, section Clock tree). Run on
the rebuild's ``4_cts.odb`` in a session of its own (slow corner), that step
upsized 14 spare repeaters and added 3 halfway buffers, and fresh sessions
then read the worst spare flop clock pin at 50.3 ps at SS and 46.6 ps at TT
(``spare_sdfh_5``, on a tree leaf, and ``spare_sdfh_153``); the three that had
read 72.6 to 68.5 ps read 48.3 ps and under at SS. Its own reading in that
session was 55.3 ps with 5 pins over 50 ps. The ECO's new pass step, run once
on the same database with the placement estimate, upsized six repeaters, split
one net, and left no net over 56 ps.

A fresh build folder with commit 503d614 (8 threads; synthesis through
placement again, since the stage keys hold the checkout's paths, then the
tree, 83 min) did not show that result: inside the tree step the new step
found one spare net over 50 ps, upsized one repeater, and then read the worst
spare flop pin at 72.6 ps with 18 pins over. Read in sessions of their own,
its ``4_cts.odb`` gave the same worst pins as the rebuild of commit 233ae37
(72.6 ps at SS and 66.5 ps at TT at ``spare_sdfh_52``). Inside the tree step,
after its later changes, the spare flops' slews read low until the step's own
changes were estimated again; why was not looked for. The step therefore moved
to the start of the global routing stage (``flow/scripts/spare_clock_slew.tcl``
as ``PRE_GLOBAL_ROUTE_TCL``), a session that reads the tree's database as
written. That stage was run by hand (``make do-5_1_grt``) on the same
``4_cts.odb``: in five rounds it upsized 12 spare repeaters (to BUFx16f at
most) and added 2 halfway buffers (``spare_clock_split_0``, taking 2 flops off
the net ``spare_clock_relay_2837``; ``spare_clock_split_1``, taking 3 off
``spare_clock_relay_2896``), in 42 s, and read the worst spare flop
clock pin at 50.3 ps at SS (``spare_sdfh_5``, on the tree builder's leaf
``clknet_leaf_166_clk_regs``, which the step leaves alone), with no spare net
over 50 ps. Its ``5_1_grt.odb``, read in sessions of their own on the
placement estimate, gave a worst spare flop clock pin of 50.3 ps at SS
(``spare_sdfh_5``) and 46.6 ps at TT (``spare_sdfh_153``); ``spare_sdfh_52``
now reads 48.3 ps at SS and 42.4 ps at TT behind ``spare_clock_split_1``. That
run used the script before its closing warning was narrowed to spare nets
(commit e907c7a), so it warned about ``spare_sdfh_5``; the rules it applied
are the committed ones.

The ECO's later passes were then run by hand, with the flow of commit
e823a21, on a copy of the rebuild's routed database (``5_3_fillcell.odb`` of
commit 233ae37's flow, which has no global routing step for the spare flops),
taken as the first pass's result, so the first pass's clock retune did not
run (6 threads, under the routing lock). Read in sessions of their own on the
extraction of each database:

.. list-table::
   :header-rows: 1

   * - Database
     - ``spare_sdfh_52`` at SS
     - at TT
     - Driver
   * - Routed rebuild
     - 61.8 ps
     -
     - ``spare_clock_repeater_2896``, BUFx8
   * - After the second pass
     - 69.3 ps
     - 66.5 ps
     - the same, BUFx12f
   * - After a third pass, with a halfway buffer
     - 38.4 ps
     - 32.2 ps
     - ``spare_clock_repeater_eco_0``, BUFx8

The second pass's step read the three flops of ``spare_clock_relay_2896`` at
61.8, 61.1 and 57.4 ps at SS, and raised the repeater to BUFx12f, which read
under 56 ps on the old wire. A new size changes the driver's pins, so the pass
took the net's wires off and routed it again: the sum of its resistors in the
extraction rose from 2,387 to 3,123 ohm and its capacitance fell from 14.7 to
13.4 fF,
and the flops read 69.3, 68.6 and 64.3 ps at SS and 66.5, 65.8 and 61.2 ps at
TT, 0.95 to 0.96 of SS on these wire-bound pins, where the tree database's
estimate gave 0.88 to 0.92. That pass's report counted the three pins over
56 ps; setup was +5.26 ps at SS and hold +10.19 ps at FF, with no data slew or
capacitance violation (the pass took its wires off 8,449 nets, and routed for
106 min). The step now gives a spare net over the limit a BUFx8 halfway to its
slow pins, not a larger repeater (*Pasodoble-SCA plan*, section Clock tree).
A third pass with that step added ``spare_clock_repeater_eco_0`` for the three
flops (their arrival at SS moved from 402.2 to 420.2 ps, the core registers'
mean being about 420 ps), took wires off 604 nets and then 3,071 more for pin
access, and routed in 79 min; its report counted no pin over 56 ps, setup
+12.65 ps at SS, hold +10.73 ps at FF, no data slew or capacitance violation.
The worst spare flop clock pin then read 50.6 ps at SS (``spare_sdfh_210``)
and 44.2 ps at TT. These runs skip the first pass and start from a database
without the global routing step, so they test the later passes' step, not
the flow's result; no final layout of the current flow has been built.

Clean run of commit b3d08db
---------------------------

Commit a8f2571 made the global routing stage's halfway buffers
(``spare_clock_split_*``) part of the flow's own clock drivers. Before it, the
pins behind them were held on the placement estimate only: that stage's
closing warning, the timing ECO's later passes and the ECO's report did not
read them, and neither did the first pass's slew and range steps. Now the
global routing stage splits a net behind such a buffer again where it is still
over its target, the first pass upsizes one whose registers read over 56 ps
and counts it among the repeaters of its spare branch, each later pass reads
its pins on the last pass's routed wires, the report counts them, and the
flow prints a warning naming each register clock pin that the last pass
leaves over, with its slew (``run_flow.py`` stops where the report's count and
its named pins disagree; it was seen stopping on a log that counted 2 and
named 1). Commit b3d08db runs every stage and revision B's build on 14
threads instead of 8, since only one routing run fits in memory and a clean
``make signoff`` had taken more than eight hours on 8.

A fresh clone of commit b3d08db with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` with ``ECO_ROUTE_LOCK`` and
``REVB_ROUTE_LOCK`` set, from 00:31 on 2026-12-30.

Stage times (14 threads): synthesis 3.7 min, floorplan 2.9, global placement
15.3, placement 13.2, tree 142.6, global routing 23.5. Synthesis through
placement took about 2.5 times as long as the same stages of the rebuild of
commit 233ae37 on 8 threads (1.5, 1.1, 5.5 and 7.1 min), a single-threaded
Python loop timed here ran about three times as long as one would on a
current desktop processor, and global placement kept under two cores busy
with 14 threads, so the machine, not the thread count, set these times.

The tree step built 10 port groups (``port_clock_buffer_0`` to ``_9``) and
aimed the 17 SRAM clocks, on the placement estimate, between 18.6 ps
(bank 3's macro 3, early, which the timing ECO delays) and 38.7 ps (bank 3's
macro 1 at FF) ahead of their registers' mean, against a target of 30 ps.
The global routing stage's spare step printed the same lines as the hand run
on the rebuild's tree database above: worst spare flop clock pin 72.6 ps
(``spare_sdfh_52``) before it; in four rounds 12 repeaters upsized (three to
BUFx16f) and 2 halfway buffers (``spare_clock_split_0`` on
``spare_clock_relay_2837``, 2 flops; ``spare_clock_split_1`` on
``spare_clock_relay_2896``, 3 flops); then no spare net over 50 ps and the
worst spare flop clock pin at 50.3 ps (``spare_sdfh_5``, on the tree builder's
leaf, which the step does not change), in 100 s. So the tree step and that
step repeat on 14 threads what they gave on 8. Global routing ended with no
overflow (18.0% of the routing resource used); its repair ended at +0.64 ps of
setup with 591 hold buffers (3,651 at the tree).

Detailed routing started at about 04:00 and was still running when this
record was last changed, before the work here ended. A stage that stops runs
again from its start when ``make signoff`` is called again in the same clone;
the clone's databases through global routing are kept there. No routed, ECO or
final database of this run has been read, and its ``make signoff`` has not
ended.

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
