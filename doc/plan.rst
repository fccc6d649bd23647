Pasodoble-SCA plan
==================

Pasodoble-SCA is one slice of the SRS covariance assembler of a massive-MIMO
radio unit, which instantiates it eight times. A slice serves six users on five
sounding subbands and keeps 30 contexts, each the 528-entry upper triangle of a
32 x 32 complex covariance. It is built flat as one level, ``pasodoble_sca``, in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts. What you see at the ports and
registers is specified in *Pasodoble-SCA interface*. This document covers how
the slice is built, floorplanned and clocked.

Units
-----

Estimate vectors enter on the west edge and wait in the vector buffer. The issue
unit reads one vector at a time and broadcasts it to the lanes. Each lane owns
whole banks and updates its share of a context's words by read-modify-write.
The coverage tracker watches hop completions and slot strobes and starts the
export of a user once all five subbands are fresh. The export unit reads the
user's five contexts from the banks, forwarding words that are still in a lane
pipeline, and sends them out on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Contents
   * - Input unpacker
     - ``sca_unpack``
     - ``est_`` stream slave, four 192-bit beats into three 256-bit words, marker and format checks
   * - Vector buffer
     - ``sca_vector_buffer``
     - One fakeram7_64x256 (63 words for 21 vectors) and a 21-entry marker FIFO in flops
   * - Issue
     - ``sca_issue``
     - Commit, hold rules, capture of factor and windows, word-serial broadcast, entry counter, placement of lane reads and writes
   * - Lane (x LANES)
     - ``sca_lane``
     - One vector register, operand select, complex multiply, decay, saturating add, word register, completed-word register
   * - Bank (x 4)
     - ``sca_bank``
     - Four fakeram7_256x256 behind ``sca_sram_256x256``, the lane's read capture and the export's capture with forwarding
   * - Coverage tracker
     - ``sca_tracker``
     - Context-valid flags, refresh flags, slot ages, trigger and trigger prediction
   * - Export
     - ``sca_export``
     - Export sequencer, group reads planned a cycle ahead, two crossing stages, six-entry output FIFO, ``cov_`` stream master
   * - Registers
     - ``sca_registers``
     - Register file in the core clock domain
   * - APB bridge
     - ``sca_apb_bridge``
     - APB slave in the APB domain and its request and acknowledge handshake into the core domain
   * - Wrappers
     - ``sca_sram_256x256``, ``sca_sram_64x256``, ``sca_clock_gate``, ``sca_sync``, ``sca_reset_sync``
     - Macros, ICGx1, two-flop synchronizer, reset synchronizer

Lane count
----------

The slice is built with ``LANES = 2``. A lane owns whole banks, so LANES must
divide 4, and with two lanes lane l serves banks l and l+2. All 17 macros are
present at either count. The count was chosen at the first synthesis (the
flow's yosys with ``-noabc``, hierarchical, LVT at the slow corner).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Standard cells
     - With macros
     - Issue cycles a vector
   * - 4
     - 100,077
     - 11,955 um²
     - 58,199 um²
     - 132
   * - 2
     - 68,491
     - 7,774 um²
     - 54,018 um²
     - 264

Two lanes come nearer the planned 50,000 placed cells. At 264 cycles a vector
the slice still carries about twice the worst-case sounding load, since four
lanes carry about four times. The first placement of the two-lane netlist holds
79,567 cells and 10,248 flops in 10,375 um² of cell area.

The planned 50,000 placed cells did not hold. Logic from synthesis alone is
about 62,000 cells, and the flow adds buffers of several kinds. The table gives
the count by kind at the end of the first full pass and at global route of the
closure pass (run record Closure pass), the planned size of the block from now
on. Most of the difference between the two passes is hold buffers, which
fell once the scan chains were reordered by clock leaf.

.. list-table::
   :header-rows: 1

   * - Kind
     - First full pass, final
     - Closure pass, global route
   * - Logic from synthesis, scan flops included
     - 60,103
     - 62,108
   * - Placement and timing repair, port buffers
     - 8,481
     - 8,314
   * - Hold buffers
     - 16,941
     - 7,123
   * - Clock tree buffers and dummy loads
     - 1,081
     - 967
   * - Scan enable tree
     - 8
     - 652
   * - Spare cells and their ties
     - 2,094
     - 2,040
   * - SRAM macros
     - 17
     - 17
   * - Placed cells (taps and fillers left out)
     - 88,725
     - 81,221

Each lane has one 768-bit vector register. The next vector's buffer words
arrive highest first, and each is loaded into the part of the register that the
ending vector no longer reads, so vectors issue back to back without a bubble.

Arithmetic and memory layout
----------------------------

Entry n = (i, j) with i ≤ j, in row-major order of the upper triangle, holds a
32-bit signed I and Q. A 256-bit word holds entries 4w to 4w+3, so a context is
132 words. Word w of context c lives in bank w mod 4 at bank address
33c + floor(w/4). Address bits [9:8] select one of the bank's four macros and
bits [7:0] its row, so 990 of each bank's 1,024 rows are used.

The lane computes h\ :sub:`i` · conj(h\ :sub:`j`) exactly, 25 bits for each of I
and Q, in carry-save form with its pipeline register between the reduction
levels. Each stored word is loaded with a copy shifted by k, and the lane forms
acc − (acc >>> k) + p as acc + ~(acc >>> k) + p + 1 through one row of full
adders. The 32-bit sum is split into a lower and an upper half, with the upper
half formed for both carries, and the choice and the saturation to 32 bits
follow in the next stage. The factor k and the five windows are captured
when the vector is committed, and k travels with the vector. Each lane walks a
context from its highest word down to its lowest. A word is read once, its four
entries are updated in four consecutive cycles, and it is written back once.
The last word of a vector is complete in time for the export's capture at
T+5 in the latency budget below.

The banks are never initialized. The tracker keeps a valid flag for each
context, which the core reset clears. The first vector into an invalid context
starts from zero, and its last issue sets the flag. A vector committed while an
earlier vector to the same invalid context is still issuing treats the context
as valid.

Bank slots
----------

Every macro is single-port. A lane updates one entry a cycle, so it needs one
read and one write-back every four cycles, alternating between its two banks.
The issue unit places these accesses around the export's reads.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Access
     - Cycle
   * - Lane read
     - Slot 0 of a four-cycle frame whose phase follows each vector's first issue. The frame does not run free. The read moves one cycle early when the export has claimed slot 0, because the bank holds the read data until the lane decays it.
   * - Lane write-back
     - The cycle in which the word completes, or up to three cycles later. The lane holds the completed word for four cycles.
   * - Export read
     - Any cycle that no lane access takes, one word from every bank at once

The export decides each group read a cycle ahead and claims that exact cycle,
and the lanes move their accesses out of it. An export read is therefore never
refused, and ``cov_tvalid`` never drops between the first beat of an export and
the 660th. Each export capture compares its address with the lane's completed
word for that bank and takes the lane's copy on a match, which covers a
write-back that is still waiting. The first group of the triggering context
(words 0 to 3) comes from the lanes without a macro read. Because the lanes
walk downward and the export reads upward, these are the last words that the
triggering vector updates.

The RTL asserts that a lane access and an export read never share a cycle at a
bank, that no write-back waits more than three cycles and that the first group
is found in the lanes. The lane and bank pipeline model under `Protocol
models`_ has the fixed frame of the first plan, with export reads in slots 1
and 3, so it does not cover this placement. The assertions and the testbench do.

Scheduling
----------

The unpacker drops ``est_tready`` for one cycle after each beat that completes a
buffer word, so a vector takes at least seven cycles to enter. When the slice is
idle and the last beat of a vector transfers at edge t, the vector is available
at t+1. The tracker registers the freshness of every context for the
prediction at commit, the issue unit reads the three buffer words on
alternate cycles, word 2 first, and a pre-issue stage comes before the lanes'
issue stage. The first issue is at t+9, so ISSUE_DELAY is 9. Commit captures the settings, and the
hold rules are applied there. When the slice is busy, the first issue is
max(t+9, L+1) for a vector ahead whose last issue is at L. The latest first
issue of a held vector is given in *Pasodoble-SCA interface*, Issue timing.

A vector is predicted to trigger when it is hop_last and the other four contexts
of its user are fresh against the captured windows. A context also counts as
fresh when a hop_last vector committed ahead of this one, and still issuing,
will refresh it. From the commit of a predicted vector of user u until its last
issue, an export of u is pending.

A vector is held at commit while an export of its user is pending or still has
words to read. A predicted vector is also held while another export is pending
or the export unit is busy. Ages only grow between refreshes and the windows
are captured, so a vector that was not predicted can never trigger. Exports
therefore never overlap, and no vector changes a word before its export has
read it. ``slot_strobe`` is registered at the pin, and the trigger check at a
last issue reads the ages from before the strobe of that edge.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 28 40

   * - Clock (SDC name)
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - 888.9 ps (1.125 GHz)
     - Everything except the APB slave
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous
     - APB slave and its half of the bridge

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10 ns. Capture is not a timed mode. Uncertainty is 27 ps for setup
and 8 ps for hold in both modes, with a 5% OCV derate on cells and nets and 10%
on the macros, whose Liberty has only a typical view.

Each domain has its own reset and its own ``sca_reset_sync``, which passes the
reset through four stages: a rising-edge flop, a falling-edge flop and two
rising-edge flops, so both assertion and release are synchronous to the
domain's clock. The port registers clear at the first rising edge after the
falling-edge stage (``port_rst_n``), the logic registers take their reset
values two rising edges later, and the ports reopen with the release. In the
core domain this drops ``est_tready`` and ``cov_tvalid`` before the logic
behind them is reset. Both are register outputs, and so are ``apb_pready``,
``apb_pslverr`` and ``apb_prdata``. ``apb_pready`` and ``apb_pslverr`` fall
within two ``apb_clk`` cycles of ``apb_rst_n`` falling. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Both resets must be low for at least 40 ns with both clocks running, which is
four ``apb_clk`` cycles and 45 ``clk`` cycles. The APB bridge handshake model
needs ``rst_n`` low for 39 ``clk`` cycles and ``apb_rst_n`` for 26, so the
minimum leaves six ``clk`` cycles of margin on ``rst_n``.

Timing budgets
--------------

Each register-to-register stage has 888.9 ps, less 27 ps of setup uncertainty.
The table takes a flop's clock-to-output as 70 ps and its setup as 40 ps (SDFHx1
and DFFHQNx1, LVT, slow corner, from Liberty). The macros' clock-to-output is
218 ps plus 10% (240 ps) and their setup is 50 ps. What is left is then divided
by 1.05 for OCV. Port budgets count from the mean clock arrival at the
registers, so insertion delay does not enter them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Stage
     - Fixed cost (ps)
     - Left (ps)
     - For logic and wire (ps)
   * - Flop to flop (multiply, accumulate, saturate, broadcast, crossing)
     - 27 + 70 + 40
     - 752
     - 716
   * - Macro to flop (bank read with decay, export read, buffer read)
     - 27 + 240 + 40
     - 582
     - 554
   * - Flop to macro (address, write data, enables)
     - 27 + 70 + 50
     - 742
     - 706
   * - ``est_`` and ``slot_strobe`` input to flop (355 ps outside)
     - 355 + 27 + 40
     - 467
     - 445
   * - Flop to ``est_tready`` (355 ps outside)
     - 355 + 27 + 70
     - 437
     - 416
   * - ``cov_tready`` input to flop (445 ps outside)
     - 445 + 27 + 40
     - 377
     - 359
   * - Flop to ``cov_`` outputs (445 ps outside)
     - 445 + 27 + 70
     - 347
     - 330

The bank read is the tightest internal stage. It carries the four-way macro
select, the shift by k and a 32-bit subtract in 554 ps, which leaves room for
the wire along the lane channel. The broadcast runs about 330 um from the buffer
to the farthest lane in one flop-to-flop stage, and each of the two crossing
stages runs about 150 um toward the east region. ``cov_tready`` goes
straight into the output FIFO's first flop, and each ``cov_`` output leaves from
a register in the east region. The decay-enable flop and the spare status flop
keep at least 100 ps of setup slack for revision B.

Hold is repaired on the extracted wires in the timing ECO
(``ECO_HOLD_MARGIN``), ahead of routing the changed nets, and the block aims at
8 ps of hold at FF and of setup at SS at sign-off (``ECO_SIGNOFF_AIM``). On the
fourth closure pass a repair to 5 ps ended at 2.8 ps at FF once routed, the
same as sign-off's figure, and on release 1.1's third clone a repair to
+10.01 ps of hold and +11.21 ps of setup ended at +6.81 and +6.78 ps once
routed (run record Release 1.1). The repair therefore aims at 12 ps of hold
and 13 ps of setup, and where the routed result still reads under 8 ps at any
corner, a further ECO pass repairs and routes again. The block keeps that
margin because a top timed flat can read hold inside a block a few
picoseconds worse than the block alone (the sign-off command's notes on
closing give 4 to 6 ps for an ASAP7 block). A repair at 10 ps in a scratch
session on the fourth closure pass's final database, which had been repaired
to 5 ps, added 178 hold buffers and took the SS setup slack from +2.6 to
+1.3 ps.

The export latency is counted from the trigger's last issue at edge T.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - T
     - Last issue of the triggering vector
   * - T+1
     - Trigger pulse from the tracker
   * - T+2
     - The export starts the first group, words 0 to 3 of the triggering context, without a macro read.
   * - T+3, T+4
     - The group follows the bank read timing while the lanes complete the triggering vector's last words.
   * - T+5
     - Each bank captures its word from the lane's completed word, and the gather register is loaded.
   * - T+6, T+7
     - Two crossing stages along the central channel to the east region
   * - T+8
     - Output register, ``cov_tvalid`` high

The output register is loaded at edge T+8, so T+9 is the first edge to sample
``cov_tvalid`` high. That meets the limit in *Pasodoble-SCA interface* (high
at edge T+9 at the latest) with no cycle to spare. The workload run's
``export_latency`` figure counts to that sampling edge, and the RTL checks the
limit with an assertion on every export. Note that a stage added anywhere on
this path must be taken out elsewhere.

The output FIFO has six entries, which with the output register give the
sequencer seven credits. A group is read only when every beat still waiting in
the gather register has a credit, because all of them must leave before the
next group lands there four cycles later. A low ``cov_tready`` therefore stops
the reads and never drops a beat.

Floorplan
---------

Utilization counts standard cells and macros over the core area, as the flow's
``CORE_UTILIZATION`` does, and is 46% on the synthesized netlist. The outline is
a rectangle of 1.6:1 with its long side east-west. It is derived from the first
synthesis at ``LANES = 2`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Derivation
     - Value
   * - Bank macros
     - 16 x 33.25 x 84 um
     - 44,688 um²
   * - Buffer macro
     - 33.25 x 46.8 um
     - 1,556 um²
   * - Standard cells
     - first synthesis
     - 7,774 um²
   * - Core area
     - 54,018 / 0.46
     - 117,430 um²
   * - Core width
     - √(117,430 x 1.6)
     - 433.5 um
   * - Core height
     - √(117,430 / 1.6)
     - 270.9 um

The macros cover 39.4% of the core. The flow applies 46% to the netlist that it
synthesizes and rounds to whole placement sites (0.054 um) and rows (0.27 um),
so the floorplan report of each run gives the exact outline.

The 16 bank macros stand in two rows of eight, flush with the north and south
core edges, with their 84 um side running north-south. Each bank is a 2 x 2
group whose two columns face each other across a lane channel, where the lane
sits. Every macro pin is on one long edge (M4), so the west column is mirrored
and both columns present their pins to the channel. Banks 0 to 3 run west to
east with their backs abutting. The banks leave 87.5 um of the width, which is
split so that the west region is wider than the east one by the buffer macro's
33.25 um.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Region
     - Width or height
   * - Four banks, each 33.25 + 20 + 33.25 um
     - 346.0 um
   * - West region (buffer macro, unpacker, ``est_`` pins)
     - 60.4 um
   * - East region (export output stage, ``cov_`` pins)
     - 27.1 um
   * - Two macro rows
     - 168.0 um
   * - Central channel between the rows
     - 102.9 um

A lane channel of 20 um gives about 1,280 vertical tracks on M3, M5 and M7
(36, 48 and 64 nm pitch), or about 1,150 after the power straps. At most about
790 bank nets cross the channel beside either macro pair (two macros' read data,
the shared write data, address and enables), which is about 70% of the tracks
and leaves room for the lane's own wiring. At the 6 um that a reading of 46% as
cell density would leave, the same nets would meet about 385 tracks.

The central channel, about 103 um high, carries the broadcast bus eastward, the
export gather bus to the east edge, the tracker and the export sequencer. The
vector buffer macro sits in the west region at the height of the central
channel, with its pins facing east. The export output stage sits in the east
region beside the ``cov_`` pins.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``est_`` (204) and ``slot_strobe``
     - M4, spread over the whole edge
   * - East
     - ``cov_`` (266)
     - M4, spread over the whole edge
   * - South
     - APB (81), clocks and resets (4), scan (17)
     - M5, in the gaps of the south macro row

The ``clk`` pin sits at the south mouth of bank 1's lane channel, about 190 um
from the west core edge. The midpoint of the south edge, about 217 um from that
edge, falls on a bank 1 macro, so a pin there would have to cross 84 um of
macro. Signals route on M2 to
M7.

Power
-----

The block has one supply pair, VDD and VSS. Every row has M1 and M2 followpin
rails, M5 straps join the rails and cross the macros, and a mesh on M8 and M9
carries the current across the block. The M9 straps are the block's supply
pins. VDD and VSS straps alternate on each layer.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 18 44

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails on every row
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - straps down to the rails and across the macros' M4 supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - mesh, and 40 supply pins for each net

Signals route on M2 to M7, so the grid takes M5 tracks only for its straps
(about 7% of them) and leaves M6 and M7 free apart from the stack pads.

Connections
~~~~~~~~~~~

The M2 rails are joined to every M5 strap that crosses them, and each macro's
M4 supply pins to the M5 straps over the macro. Where an M5 strap crosses an M8
strap of its own net, a stack of V5, V6 and V7 joins them. The stack is one
column of eight cuts at 0.078 um pitch (``-max_rows 8``), so its M6 and M7 pads
are 0.6 um tall. A stack as tall as the 1.6 um M8 strap would break two rules of
the kit: an M6 shape may be at most 640 nm tall (M6.W.2), and a V7 cut needs
11 nm of M7 beyond it at both ends (V7.M7.EN.1). M8 and M9 are joined by arrays
of 14 x 14 V8 cuts at 0.114 um pitch, which the V8 spacing rule requires.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply on each rail, 21 mV at 0.7 V. Sign-off reads the
drop at the typical corner with the workload's activity. The macros carry most
of the current.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Load (sign-off workload, typical corner)
     - Power
     - Current at 0.7 V
   * - 17 macros (16 bank macros at 5 mW and the buffer at 2 mW, with their Liberty power)
     - 136.7 mW
     - 195 mA
   * - Standard cells and clock tree
     - 31.2 mW
     - 45 mA
   * - Total
     - 167.9 mW
     - 240 mA

A cell reaches an M5 strap within 2.7 um along its rail, and an M5 strap
reaches a stack within 5.4 um. Macro current enters the M5 straps at every
crossing with an M4 pin. The drop below was read on the placement of the first
full pass with this grid built in its place (run record "Power grid rebuild"). The signal wiring was not routed
again around the new straps, so the figures may move a little on the next
routed layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Analysis
     - VDD
     - VSS
   * - Sign-off, fed over the 40 M9 pins of each net
     - 5.2 mV (0.74%)
     - 5.1 mV (0.72%)
   * - Sign-off, fed from the top's bumps (below)
     - 7.4 mV (1.06%)
     - 10.2 mV (1.46%)
   * - Flow report, slow corner, vectorless activity
     - 34.8 mV (5.5%)
     - 32.7 mV (5.2%)

The flow's own report reads far more than sign-off does, because it propagates
a default activity through the lane multipliers' XOR and majority trees. It
gives 95.7 mW to combinational cells at the slow corner, where the workload
gives 12.2 mW at the typical one, and puts that current into a few hundred
square microns of each lane. Use the flow's figure to find weak places in the
grid, and sign-off's figure against the limit.

Feeding the block from the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top feeds the block through its micro-bumps, which land on the block's M9
straps. Each net's bumps stand on a 50 um square grid, and the two grids are
offset by 25 um in both directions, so that a VDD bump and its nearest VSS bump
are 35.4 um apart. In the block's coordinates:

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Net
     - Bump centres
     - Bumps
     - Feed points
   * - VDD
     - (25 + 50i, 25 + 50j) um, i = 0 to 8, j = 0 to 5
     - 54
     - 270
   * - VSS
     - (50 + 50i, 50 + 50j) um, i = 0 to 7, j = 0 to 4
     - 40
     - 195

The top must place the block so that a VDD bump centre falls at (25, 25) um in
the block's coordinates. Each bump has a 16 um pad whose V9 cuts
land only on the M9 straps of its own net under the pad. Straps of one net are
10.8 um apart, so every pad covers at least one of them and often two. Sign-off
models each pad as three feed points on each of those straps, at the bump's
height and 5.4 um above and below it. ``flow/scripts/power_sources.py`` writes
these points from the grid's M9 straps into the sign-off configuration as
``power.sources``, so sign-off reads the drop from the bumps.

The top's own drop (package, bumps and its redistribution) adds to the block's.
Under these bumps the block takes at most 1.46% (10.2 mV, on VSS beside the
buffer macro), so the top must keep its own share within 1.5% (10.5 mV) on
each rail.

Clock tree
----------

The core clock enters at the south mouth of bank 1's lane channel. The flow's
tree builder (TritonCTS) builds an H-tree of BUFx24 buffers from the pin for the
ungated flops, and a separate, shallower tree for the 36 clock gates (ICGx1 with
SE on ``scan_en``), each of which drives its own subtree. The gates gate the lane
vector registers, the word registers and the export pipeline. Clock wires are
estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um, which is close
to how the router lays them.

Each macro clock pin (25 fF) gets a buffer of its own instead of joining a
separate macro tree, which the tree builder would clock well ahead of the flops.
The macros are disconnected from the clock net before the tree is built
(``flow/scripts/pre_cts.tcl``). A shared leaf would be 34 ps late for its own
flops (review item R10). The spare flops are also held off the tree while it is
built, because a leaf of spares alone got its buffer between two abutting
macros, where no row is in reach, and the tree step's legalization failed
(DPL-0036). After the tree each spare flop whose nearest register on some
ungated leaf of the core clock is within 20 um joins that leaf, so it is
clocked with the registers around it and a metal-only change can use it on
either side of them. Leaves behind a clock gate are not used: on release 1.1's
third clone, which hung spares on gated leaves too, the sign-off equivalence
check left 101 spare flops' next states undecided, every one of them behind a
clock gate, and decided every spare flop on the ungated clock (run record
Release 1.1). A change that needs a lane's gated clock takes the gate's enable
into the spare flop's scan multiplexer or through a spare gate instead, and
the spare-cell check fails a spare flop behind a clock gate. A leaf takes at most three spares, never more sinks than
the tree builder gave any leaf, and no spare that pushes it over the slew
target. The other spares stand in the channels between the SRAMs and along
the core's edges, 20 to 130 um from any register, and hung on a leaf they
would stretch it by that much (197 um and 714.7 ps on the first closure pass).
Each group of them within 30 um gets a buffer of its own beside the buffer of a
nearby leaf, on that leaf's input net, as the tree builder would split a leaf,
so it sits at the leaf's level and arrives with its registers. The new buffer
(BUFx6f or BUFx8) adds under 1.2 fF to the input net, so the leaf's registers
move by a few picoseconds at most. A group too far for one buffer within the
slew target gets a branch instead: a BUFx8 beside the leaf's buffer or one of
its drivers up the tree, and BUFx8 repeaters at most 40 um apart, starting as
many levels up as makes its spares arrive nearest the leaf's registers. The
spare report gives each spare flop's leaf, its clock gate if any, and its
arrival at both corners, and the spare-cell check holds every one inside the
range of the core registers' own arrivals at both corners. The placement
estimate times a long branch early: on release 1.1's tree database nine spare
flops in the core's top-left corner, on four branches, read up to 42 ps later
at SS than the latest register. The timing ECO's first pass therefore takes
each branch whose spare flops lie outside the range less the routing margin
(section SRAM clock offset) on the extracted wires, tries each common size of
its repeaters (the branch's first buffer keeps its size, since its input is a
tree net), and then moves a spare flop that is still outside onto another
spare buffer's net within 30 um, counting an Elmore estimate of its new wire;
a repeater left without a load is removed. Spare nets are exclusive to spare
flops, so none of this moves a register.

Sign-off holds every register's clock pin to 60 ps of slew at TT, in each
mode. The two modes time the same clock through the same cells and wires, so a
clock pin reads the same slew in both, and the flow holds the pins behind its
own clock buffers (spare heads and repeaters, the halfway buffers below, port
group buffers) in the functional mode. The global routing stage, in its own
session on the tree's database, first holds every spare flop's clock pin on a
spare net to 50 ps at every corner on the placement estimate
(``flow/scripts/spare_clock_slew.tcl``; read inside the tree step, after its
later changes, the spare flops' slews came out lower than a session of their
own reads on the same database, run record Release 1.1, section Spare flop
clock slew): a net over it takes a larger repeater, one size a round up to
BUFx16f, and a net still over, or one that a spare head or a halfway buffer
drives, gets a BUFx8 halfway from its driver to the pins over the target
(``spare_clock_split_*``), which then hang on it; new buffers are legalized
before routing. The timing ECO's first pass upsizes any of these buffers whose
registers read over 56 ps at any corner that it times on the extracted wires,
and holds the spare flops to 56 ps for each repeater size that it tries and
each spare flop that it moves, adding the slew of a moved pin's new wire from
an Elmore estimate. Each later pass reads every register clock pin behind
these buffers on the last pass's routed wires
(``flow/scripts/eco_clock_pin_slew.tcl``), and a spare net over 56 ps gets a
BUFx8 halfway from its driver to the pins over it, named as a spare repeater
(``spare_clock_repeater_eco_*``); a port group's buffer, whose registers are
timed against the port budgets, takes larger sizes instead. A larger spare
repeater is not tried there, since its net is then routed again as a whole and
a new route can add more slew than the size takes off (run record Release
1.1, section Spare flop clock slew). Each pass's report reads the pins on its
own routed wires, the second pass always runs, a further pass runs while any
pin is over 56 ps, up to the third (``ECO_PASSES``), and the flow names each
pin that the last pass leaves over. No later stage adds a cell or a wire in
revision A.

The margin. On routed wires, where the wire sets most of the slew, TT read
0.95 to 0.96 of SS at these pins (run record Release 1.1, section Spare flop
clock slew), so a pin that the ECO's last report reads at 56 ps at SS reads at
most about 54 ps at TT (0.96 x 56 = 53.8 ps). The last report reads the wires
that go into the layout, so the 6 ps left to sign-off's 60 ps is not for the
routing of these nets; it covers what that report does not read: revision B's
routing, which routes the nets of its changes again beside these nets and
moved the SRAM clocks' arrivals by up to 1.9 ps on the rebuild of release 1.0
(section SRAM clock offset), and the spread of the TT to SS ratio beyond the
pins measured. The global routing stage's 50 ps is not a bound on the result:
it keeps 6 ps under the ECO's limit for the routing of the nets, so that few
pins need the ECO's halfway buffers.

The constraints hold every clock path to 75 ps of slew, and the tree is built
to 62 ps on the placement estimate, which leaves room for the routed wires.
The tree builder's last level leaves one BUFx24 driving up to 27 leaf buffer
inputs over as much as 220 um, and none of its options cures that without
spreading the latency (run record Clock tree slew trial). After the tree,
each of its nets over 62 ps either has its driver moved toward its loads or
gets a copy of the driver, on the same input net, that takes the far group of
loads. Neither adds a stage, so the tree keeps its balance, and the fix that
moves the loads' arrival least is kept. Early SRAM clocks are delayed with
BUFx4 buffers in front of their clock buffer rather than with weak buffers or
long wires.

The clock gates sit about 150 ps earlier on the tree than the flops, so an
enable path has that much less than a cycle. Sign-off holds every port register
to within 44.4 ps of the clock's mean arrival, so after the tree a port register
more than 20 ps from the mean is moved to an ungated leaf within 25 um that is
nearer the mean, onto leaves with fewer sinks than the largest. Port
registers that no such leaf brings nearer are grouped within 20 um, and each
group gets a clock buffer of its own at its centre, with a feed buffer at the
tree net whose arrival puts the group nearest the mean at both corners, each
against its own mean (tap and sizes chosen on the estimate, reach 160 um,
BUFx8 repeaters on the wire, and BUFx4 delay buffers where no tap comes
within 5 ps). The tree step aims each SRAM clock 5 ps ahead of its target: the timing ECO
can delay an early SRAM clock as far as it needs but can bring a late one
earlier only by sizing its buffer and its relay's repeaters, and on release
1.1's second clone the extraction read the macros from 24.1 ps earlier to
9.6 ps later than the tree's estimate (run record Release 1.1). A feed, an
SRAM's or a port group's, is at most a BUFx8 (0.82 fF at its input), and the
SRAM clocks are aimed after the port groups: on
release 1.1's first tree thirteen groups put feeds of up to BUFx24 (2.26 fF)
on the trunk nets after the SRAMs had been aimed, and the subtree below one
trunk came 24 ps later, its SRAMs and port registers with it (run record
Release 1.1). Where they stand, among gated leaves, every ungated leaf
hangs from the far end of a long trunk net, which the estimate times too
early: on the third closure pass the export registers were +22 ps from the
mean at the tree and 49.5 to 61 ps in sign-off; with their own group on the
fourth they were 4.4 ps from it on the extracted wires. The scan
chains are then reordered by clock leaf (section Scan). After routing, the
timing ECO moves port registers again on the extracted wires: one more than
36 ps from the mean goes to a leaf within 40 um whose registers sit within
29 ps of it, at most three to a leaf. It also resizes a group's buffer and
feed where the group stands within 8 ps of the limit, and steps up the
buffers of the spare flops' own leaves, their halfway buffers and the port
groups' buffers where their registers see more than 56 ps of clock slew. A tree buffer whose own input reads over 72 ps on the extracted
wires, where its driver is already a BUFx24, is stepped down (to BUFx16f,
BUFx12f, BUFx10 or BUFx8) where that brings its input under 72 ps, its loads
under 70 ps, and moves their arrival by 4 ps at most: on the sixth closure
pass's routed database ``clkbuf_copy_68``, a tree-step copy 94 um from its
driver, read 77.1 ps at SS and 71.6 ps as a BUFx10, with its loads' arrival
moved by 3.3 ps. On the seventh closure pass's final database no clock-tree pin
is over 75 ps (worst 70.2 ps at SS, at that buffer's input).
The constraints are read again after the tree, so that the port budgets count
from the built tree, and hold is repaired twice, the second time after
legalization.

The APB clock enters on the south edge and drives a small tree for the APB slave
and its half of the bridge.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Each SRAM is clocked 25 ps ahead of the mean arrival at the registers that
exchange data with it, within 8 ps. The fakeram7_256x256 and fakeram7_64x256
views have one typical table for every arc: 218 ps from clk to rd_out, and a
setup and a hold time of 50 ps on every input. With the 10% derate on the
macros the read starts 196 to 240 ps after the macro's clock. A write pin needs
its data to stay 58 ps after the macro's clock (hold and uncertainty), and the
flow repairs hold to a further 10 ps. On the placed design, with ideal clocks,
the earliest data reaches a macro input 47 ps after its register's clock at
the fast corner, so with no offset 287 of the 4,520 macro inputs fall short of
that margin. Every picosecond that the macro is clocked earlier adds one to
each write pin's hold slack and to each read path's setup slack, and takes one
from each write path's setup slack.

.. list-table:: Slack at the SRAM pins of the placed design, ideal clocks
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack
   * - Register to macro input, setup
     - SS
     - 363 ps
   * - Macro output to register, setup
     - SS
     - 243 ps
   * - Register to macro input, hold
     - FF
     - -11 ps
   * - Macro output to register, hold
     - FF
     - 186 ps

.. list-table:: Macro inputs under the 10 ps hold margin at FF, by offset
   :header-rows: 1

   * - Macro clock against its registers
     - Inputs to repair
   * - 30 ps late
     - 757
   * - 0
     - 287
   * - 10 ps early
     - 176
   * - 20 ps early
     - 5
   * - 25 ps early
     - 0

Setup has hundreds of picoseconds to spare on both sides of the macros, while
hold at the write pins runs out at once. Clocking the macros 21 ps early clears
the shortest write path, and 25 ps leaves 4 ps for the tree's error. The
tolerance of 8 ps keeps the worst macro within about 20 inputs of none to
repair at its late end, and within 33 ps of write setup at its early end. On
the routed first pass, write setup at the macro inputs was still 271 ps or more
at SS, and read setup 131 ps or more.

``flow/scripts/post_cts.tcl`` places each macro's clock buffer against its
clock pin, half a micron outside the halo, and tries taps on the ungated
register tree within 60 um of the buffer and eight buffer sizes. It keeps the
tap and size whose arrival, estimated from placement, is nearest the target at
both corners, a setting whose offsets at SS and FF lie more than 6 ps apart
ranking behind by the excess. A buffer on a far tap's long wire has a clock
that is partly wire delay, the same at every corner, against its registers'
clock of cell delays; on release 1.1's third clone bank 1's macro 3 read its
offsets 8.1 ps apart here and 11.3 ps apart on the routed wires, which no
delay at its buffer brings within the 5.5 ps that revision A keeps (section
SRAM clock offset), while every macro on a feed of its own read them within
about 2 ps. A macro over the spread therefore tries a feed too.
``check_macro_skew`` holds every macro to the target at both corners, and
``flow/checks/check_macro_skew.py`` holds both figures for the script and the
check.

The macros along the core's top edge sit where every ungated tree net within
60 um arrives late. On the closure pass's tree nine of them stayed 45 to 115 ps
from the target even with the fastest buffer, and a reach of 150 um made it
worse (up to 143 ps late), because the long input wire of a far tap is not in
the estimate that ranks the taps. Such a macro's buffer now gets a feed
(``flow/scripts/macro_clock_feed.tcl``): a second buffer on an earlier net
within 150 um, which drives the long wire to the macro's buffer. Each round
taps the net whose arrival, plus the delay through the feed last measured,
comes nearest the target, and then measures that delay again, since it grows
with the feed's wire; twelve rounds and both buffers' sizes are tried, and a
feed is kept only where it beats the best direct tap. Replayed on the closure
pass's tree, 13 of the 16 bank macros came within the tolerance or within
2 ps of it, against 8 of 17 before. In the second closure pass's tree step
seven buffers took a feed, and 15 of the 17 macros were within the tolerance on
the placement estimate; bank 2's macro 2 (-7.2 ps, on a net that feeds of
other macros then loaded) and the vector buffer's macro (-16.3 ps) were not
(run record Second closure pass). On that pass's routed and extracted final
database the picture changed: 10 of the 17 macros missed at SS, all early
(-34.3 to -55.8 ps), and 7 at FF (-7.5 to -48.6 ps), because the feeds' and
buffers' long wires are faster routed than the placement estimate that ranked
the taps. The offset also shrinks from the slow to the fast corner, because a
macro's short buffer path scales less than the flops' deeper tree, and the
search aims at the slow corner only. The target therefore still fails
``check_macro_skew``.

Two steps followed. The tree step now ranks taps, sizes and feeds by the worse
of the two corners. The timing ECO then retunes every macro outside 6 ps of the
target on the routed design's extracted parasitics
(``flow/scripts/eco_clock_retune.tcl``): it tries each size of the macro's
buffer and feed with a chain of up to three delay buffers, each setting timed
at both corners on the extracted wires, and keeps every pin of the feed, the
chain, the buffer and the macro under 65 ps of slew. On the third closure pass the tree step left 3
macros off at SS and 6 at FF on the placement estimate, the routed design 14
of 17 outside the tolerance, and the retune 6 by its own timing. The
final database has 5 macros off at SS (-35.0 to +1.4 ps against -25 ps) and 6
at FF (-7.0 to -14.8 ps), so the target still fails ``check_macro_skew``. The
retune's predictions miss where it resizes a feed, whose long net is then
routed again: bank 3's macro 1 was timed at -26.7 ps at SS and came out at
+1.4 ps (run record Third closure pass).

On the sixth closure pass's final database 3 macros were off at SS and 2 at
FF, and nine SRAM clock buffers, BUFx4, read 85 to 86 ps of slew at their
outputs. Four faults of the retune were read on that database. The chain sat
at the clock pin, where a BUFx2 to BUFx4 drives the 25 fF macro pin far over
the slew limit, so no chain was ever taken and the weakest buffer that passed
gave the delay. The slew was read at the macro pin only, where the BUFx4
settings read 60 ps while their outputs read 86. The timer keeps a routed
net's extracted wire only to the pins that it had when the parasitics were
read: a pin disconnected and connected again hangs on the driver with no wire,
while a swap of master keeps it, so that every rewired macro read 3 to 22 ps
early. And macros whose buffers share a tree net move each other, while the
sweep timed each setting with every other macro at the same size. The chain
now sits ahead of the macro's buffer, so that the delay buffers drive only
the next buffer's input and the buffer alone drives the macro; the slew limit
holds at every pin; each macro is timed with every buffer size once with its
wires whole and once rewired, and the difference for the size at the input
wire's end is added to every later reading; and each macro outside 6 ps with
every setting applied is swept again alone, for up to three rounds. On the
sixth pass's routed database and extraction the repair step then put every
macro within 5.9 ps of its target at both corners by its own corrected timing,
and check_clock_slew passed on the repaired database (worst 71.6 ps). A
reading from a fresh session on the old parasitics agrees with the retune's
within 0.5 ps for macros whose buffer input was not rewired, and with its
uncorrected reading for those with a chain, whose new first pin has no wire in
that extraction. On the seventh closure pass, the ECO run again with this
retune on the sixth pass's routing, ``check_macro_skew`` passes at both corners
on the final database: 11 of the 13 retuned macros read within 2.2 ps of the
retune's timing, and bank 0's macros 1 and 3, whose delay buffers hang on one
tree net that the ECO routed again, came out 7.1 and 7.7 ps from the target at
SS, inside the 8 ps (run record Seventh closure pass).

That pass left two faults in the ECO. Its hold repair ran in the retune's
session, where the rewired macros read 6 to 7 ps early, so hold at FF came out
at 1.5 ps where the repair aimed at 10. And every net beside a changed cell
lost its wires, clock nets included, so the tree net that the two macros share
was routed again after the retune had timed it. The ECO now runs in two
routed passes. The first retunes the SRAM and port-register clocks and routes
the changed clock nets alone. The second reads the first pass's own
extraction, resizes the clock buffer of any SRAM that this routing moved
outside the tolerance less the routing margin, with the repeaters of its feed's
relay where it has one (where the buffer's input net serves it alone, so that
no shared tree net is routed again; a late macro can be brought earlier only
this way, since the first pass adds delay and sizes the buffer and feed), and
then repairs
slew, capacitance, setup and hold on the clocks as routed. A clock net now keeps
its wires beside a changed cell and loses them only where its own pins or cells
change. A third pass runs only where the second still fails.

Revision B changes no cell but routes again and is extracted again, which moves
the SRAM clocks a little. On the rebuild of release 1.0 (run record Release
1.1), the offsets of the 17 macros at both corners moved by 0.7 ps on average
from revision A to revision B and by 1.9 ps at most (bank 1's macro 3 at SS;
all four of bank 1's macros moved 1.8 to 1.9 ps later at SS). Revision A
therefore keeps a routing margin of ``ECO_ROUTING_MARGIN`` = 2.5 ps inside the
8 ps tolerance, the largest shift seen with 0.6 ps to spare. The retune and the
ECO's second pass aim inside 5.5 ps, ``make signoff`` holds revision A's final
database to 5.5 ps (``check_macro_skew --keep-margin``), and revision B to the
plan's 8 ps.

Scan
----

Scan uses SDFHx1 flops, swapped in for the synthesized flops by an odb script and
stitched by location after global placement. Chains 0 to 6 hold the core
domain, 1,733 or 1,734 flops each with the spare flops in the closure pass
(1,678 or 1,679 in the first full pass), and chain 7 the APB domain (58 flops),
so no chain crosses a clock domain. No spare flop is the first or last flop of
a chain, because the port registers are held to the clock's mean arrival and a
spare flop has no leaf of its own near it.

After the clock tree, ``flow/scripts/scan_reorder.tcl`` reorders each chain by
clock leaf, walking the leaves nearest first and giving a hop to a leaf more
than 5 ps later a cost of 2 um of wire for each picosecond. In the first full
pass 5,562 of the scan-input endpoints that needed hold buffers were fed from a
flop on another leaf, the capturing leaf about 66 ps later on average at the
fast corner. On a copy of that pass's tree the reorder cut the hops between
leaves from 7,886 to 1,040 and the hold buffers from 14,056 to 5,607, for 35%
more scan wire (29.4 to 39.8 mm).

The scan enable has a buffer tree of its own, built by region after stitching
(``flow/scripts/scan_enable_tree.tcl``): BUFx4 at the bottom, each driving at
most 24 SE pins within 50 um, and BUFx8 above. The flow leaves ``scan_en``
unconstrained, so its own repair would not buffer it. Synchronizer and
reset-synchronizer flops are not scanned, and no chain ends on a synchronizer
stage. In ``shift`` a chain of 1,734 flops loads in 17.3 us at 10 ns. Every SDFHx1
has only QN, so each stage inverts, and a chain with an odd number of flops gives
its pattern out inverted.

Spare cells
-----------

Spare cells are placed in groups of one INVx1, NAND2x1, NOR2x1, AO22x1 and
SDFHx1, with a TIELOx1 that ties the group's inputs low. The kit has no MUX2
cell, so the AO22x1 serves as a multiplexer with an inverter. The groups go on a
grid after global placement (``flow/scripts/spare_cells.tcl``), snapped to the
rows, and a group is added beside any cell that the grid leaves out of reach, so
every logic cell has each kind within 20 um (Manhattan, centre to centre). The
grid aims at 17 um, which leaves room for legalization. Designated groups
(``spare_revb_*``) sit beside the revision B insertion points of both lanes and
of the status register. The 20 um reach, not the share, sets the count. On the
current placement it is 349 groups on a 15.6 um grid, 1,745 spare cells, 2.5% of
the instances.

Spare logic cells are ``dont_touch``. Spare flops are not, because a
``dont_touch`` flop stops the tree builder. They take D from the tie cell, SE
from the nearest scan flop, and CLK from the core clock, on which the tree step
hangs them after the tree is built (section Clock tree), and the stitcher puts
them in the core domain's chains. The spare report gives each spare flop's
leaf, its clock gate if any, and its arrival at both corners. An ECO must clear
``dont_touch`` on a spare before it connects it.

Revision B design-in
--------------------

Revision A carries ``est_tuser[8]`` through the marker FIFO and down each lane's
pipeline to ``u_lane*/repeat_q``, which is registered beside
``u_lane*/decay_enable_q``. Revision B gates the D input of the decay-enable flop
with the repeat bit (an INVx1 and a NOR2x1 a lane, four gates at two lanes), so
the added gate stays off the accumulate stage's critical path.

Each lane registers its saturation event in ``u_lane*/saturation_q``, and
``sca_registers`` registers their OR in ``saturation_any_q`` next to the
status register. ``status_sat_q`` is a real register bit on the read path
through the bridge, and in revision A it only follows the status clear.
Revision B adds the OR with ``saturation_any_q`` to its D input from spare cells,
so the bit becomes sticky and is cleared by the existing write of 1.

These revision A flops have no load, so they carry keep attributes in the RTL
and in synthesis, and ``check_hooks`` finds each one in the revision A netlist.
Each change uses spare cells only, moves and resizes nothing, and leaves every
layer below M1 as it is in revision A.

RTL freeze
----------

The RTL is frozen as it stands in commit c57661d (``rtl/`` is unchanged since).
After the freeze an RTL change needs a reason from a report, a review finding or
a failing test, and its commit message gives that reason.

The first full pass called for no RTL change. Its sign-off and slack reports
then called for five, made in commit d4b50bf with the reports named in its
message. The export decides each bank read a cycle early from registered state,
a skid register keeps ``cov_tready`` off the export FIFO's clock-gate enables,
``est_tdata`` is captured every cycle under a registered valid, every port
output comes from a register (the bridge no longer gates ``apb_pready`` and
``apb_pslverr`` with the raw ``apb_rst_n`` pin), and the lane arrays are plain
registers, so that equivalence pairs each of them by name. The reset
synchronizers' second stage now clocks on the falling edge, so that the port
flops can be cleared a cycle ahead of the logic and still meet the three-cycle
limit. The path from the bank-port scheduling in the issue unit to the bank
macro registers is still decided in one cycle.

Release 1.0
-----------

Release 1.0 is the seventh closure pass's layout: RTL of d4b50bf, flow of
commit 1cc20e5 (revision B's ECO of d91211c), built in a fresh clone. Its
figures come from the release run at commit eb80be3 (run record Release 1.0):
revision A's ``signoff run signoff/pasodoble_sca.toml --release`` ended in
SIGNOFF PASS with nothing open and the locked limits compared, setup +8.0 ps at
SS and hold +1.5 ps at FF; every project check passed on the same layout
(spare cells, SLVT share, outline, SRAM clock offset, clock-tree slew, scan
shift, revision B reserve, four-state simulation); revision B used 7 and 5
spare gates, routed clean, kept its 16 layers below M1 identical to revision
A's and passed its spare report; the hand-off views of both revisions passed
their read-back check. Revision B's ``signoff run
signoff/pasodoble_sca_revb.toml --release`` at commit 51901b1 ended in SIGNOFF
PASS with nothing open (frozen, no cell added, removed, moved or resized,
equivalence with the patched RTL); on its own database the clock-tree slew and
scan shift pass and the SRAM clock offset misses by 0.2 ps at bank 0's macro 3
(8.2 ps from the target at SS), which stays open in ``signoff/pending``.

Open with the release: revision B's SRAM clock offset at bank 0's macro 3
(above); hold at FF with 1.5 ps to spare and revision A's SRAM clock offset with
0.3 ps to spare, both at bank 0's macros
that the timing ECO's retune timed 6 to 7 ps early (section Clock tree); two
surviving mutants judged unobservable at the ports by unproved reasoning; and
SRAM views that are typical only. Release 1.0 came from three ``make`` calls,
and ``make signoff`` fails on revision B's SRAM clock offset, so it is not
signed off by the specification's definition of one ``make signoff`` from a
clean checkout.

Release 1.1
-----------

Release 1.1 replaces release 1.0's revision A, and its revision B is made by
the same script on the new revision A. The RTL is unchanged. The tree step
hangs the spare flops on the registers' own ungated leaves or on buffers
beside them aimed at the registers' mean (section Clock tree) and ranks SRAM
taps by their spread between the corners too; the timing ECO routes the
retuned clocks before it repairs hold on them, keeps a routing margin for
revision B (section SRAM clock offset) and repairs again until setup and hold
read 8 ps once routed (section Timing budgets); the flow before global routing
and the timing ECO hold the clock pins of the spare flops and port register groups under
sign-off's TT clock-pin slew limit with room for routing (section Clock tree),
which a clean ``make signoff`` of commit 233ae37 missed at four spare flops
(73.1 ps at TT against 60, open in ``signoff/pending``); and the bench covers ``slot_strobe``
across both resets and revision B's age hold. Release 1.1 is built by one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, followed by the two
release runs and ``make handoff`` on the same databases (run record Release
1.1), and it is signed off only if that ``make signoff`` exits 0.

Reference model
---------------

The Python model in ``model/`` follows the interface specification at the level
of vectors, strobes and register writes. It commits and finishes vectors
separately, so it checks the prediction and hold rules and reports a trigger
that was not predicted as an error. ``model/make_cases.py`` writes the golden
case that the testbench replays, and the model's own tests run with pytest.

Protocol models
---------------

Two Murphi models are checked with Rumur (apt package ``rumur``) before the
RTL of the units they cover. ``make model`` generates each verifier, compiles
it with ``-O2 -mcx16``, runs it on four threads and fails on a failed
assertion or liveness property, on a cover that is never hit, or on a run
longer than five minutes. ``make -C model/murphi model-counterexamples``
switches off each rule below in turn and fails if the model still passes.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - APB bridge handshake
     - 2,413,549
     - 9 s
     - every property holds
   * - Lane and bank pipeline
     - 10,459,360
     - 100 s
     - every property holds

APB bridge handshake
~~~~~~~~~~~~~~~~~~~~

The APB side raises ``req`` with the access held in its address and data
register. The core side performs the access when it sees ``req`` high and has
seen ``req`` low since its own reset, loads its read data register and raises
``ack``. The APB side completes the access with ``apb_pready`` when it sees
``ack`` and drops ``req``. The core side drops ``ack`` when it sees ``req``
low. The APB side raises ``req`` for a new access only while its synchronized
``ack`` is low, and keeps ``apb_pready`` low until then. The core-in-reset
flag reaches the APB side through a synchronizer. When the APB side sees it,
it completes the pending access, or a new one, with ``apb_pslverr`` = 1 and
drops ``req``. A synchronized ``ack`` takes priority over the flag.

The model runs 11 or 12 ``clk`` edges between two ``apb_clk`` edges. Every
synchronizer is two flops whose first flop may take a changed input one edge
late. Either reset can be asserted at any point, alone or with the other, and
is held at least 45 ``clk`` cycles (40 ns). The model starts in reset with
every synchronizer flop at any value. Each access carries an identity and is
checked both as a read and as a write.

.. list-table::
   :header-rows: 1

   * - Check
     - Meaning
   * - No double execution
     - the core performs an access at most once
   * - No stale execution
     - the core performs no access that the APB side has completed, nor one
       dropped by ``apb_rst_n`` after that reset has ended
   * - Qualified data
     - the core sees the address and data of the access that raised ``req``,
       and the APB side completes an access only on that access's ``ack``
   * - Read data
     - an access completed with ``apb_pslverr`` = 0 was performed and returns
       its own read data
   * - Error has no effect
     - an access completed with ``apb_pslverr`` = 1 leaves no effect behind
   * - Access under ``rst_n``
     - an access that starts and ends while ``rst_n`` is low gets
       ``apb_pslverr`` = 1
   * - After ``rst_n``
     - an access whose setup phase is at the fourth ``apb_clk`` rising edge
       after ``rst_n`` rises, or later, completes with ``apb_pslverr`` = 0
   * - Completion
     - ``apb_pready`` rises after at most 8 wait states (6 when neither reset
       is asserted)

Without the wait for a low ``ack`` the model fails on back-to-back accesses.
The bridge completes access A and drops ``req``, the master starts B at the
next edge while the first ``ack`` synchronizer flop resolves one edge late,
and one edge later the bridge takes A's ``ack`` as B's. If ``rst_n`` falls
before the core sees B's request, B completes with ``apb_pslverr`` = 0 and A's
read data and is never performed. The RTL bridge starts a request only while
its synchronized acknowledge is low.

The model also shows why the other rules are needed. Without the seen-low
rule, or if the read data register or a synchronizer has a reset, an access
executes twice or returns wrong data. With ``rst_n`` held for 38 ``clk``
cycles instead of 45, an access that completed with ``apb_pslverr`` = 1 takes
effect, so the 40 ns minimum has a margin of six ``clk`` cycles.
``apb_rst_n`` keeps the handshake correct down to 26 cycles.

The model leaves out the register decode (``apb_pslverr`` for unmapped
offsets travels with ``ack`` like read data), data widths, scan shift, other
clock ratios and metastability that lasts longer than one edge.

Lane and bank pipeline
~~~~~~~~~~~~~~~~~~~~~~

The model follows lane 0 and bank 0 with four lanes, because bank 0 holds
word 0, which the lane updates last and the export reads first. It has two
users and two subbands, and each context has three words in this bank. Three
words is the smallest size at which the next vector's update read of a word
comes after the write-back of that word. At full size the two come 33 frames
apart. A stored word is kept as its difference from the number of its
context's vectors that have had their last issue, so the model checks which
vectors a word holds and not its arithmetic.

.. list-table::
   :header-rows: 1

   * - Cycle (word read in cycle I)
     - Event
   * - I (slot 0)
     - update read of the word, and the first entry's issue
   * - I to I+3
     - the four entries issue
   * - I+7
     - the last entry has landed in the word register
   * - I+10 (slot 2)
     - write-back

An export read in slot 1 or 3 compares its context and word with the lane's
words in flight. It takes the word read one frame earlier in slot 3, or the
word read two frames earlier in slot 1. It waits on a match that has not
landed and reads the bank otherwise. A read reaches ``cov_tvalid`` four
cycles later, after the forward capture, two crossing stages and the output
register. The triggering vector's word 0 lands in cycle T+4, which is slot 3,
so the first beat is valid in cycle T+8. The next vector is committed in slot
0 of the issuing vector's last frame and issues from the next frame. Its
prediction counts the refresh that the vector ahead will make, and its
context counts as valid if the vector ahead goes to the same context. The
read pipeline and the output FIFO together hold two export reads, which keeps
one beat in every cycle.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Result
   * - Hold while an export of the user is pending
     - the user's next vector enters its export
   * - Hold while that export has words to read
     - a vector arriving after the trigger enters the export
   * - Hold a predicted vector while another export is pending
     - two users triggering back to back overlap their exports
   * - Hold a predicted vector while the export unit is busy
     - a trigger finds the previous export still draining behind a low
       ``cov_tready``
   * - Prediction counts the refresh of the vector ahead
     - a vector that was not predicted triggers, and the vector behind it
       enters the export
   * - Valid flag counts the vector ahead
     - the second of two vectors to a context that has just been reset starts
       from zero
   * - Forwarding
     - waiting for the write-back puts the first beat 12 cycles after the
       last issue

The model leaves out resets, decay and the repeat bit, hop_first, the input
stream, register writes, two lanes, the export reads of the other banks (they
have the same timing) and partial words. Forwarding a word before its last
entry lands is covered by the testbench's data comparison, not by the model.
