Pasodoble-SCA integration
=========================

Pasodoble-SCA is delivered as a hard block, ``pasodoble_sca``, built flat in
ASAP7 and routed on M1 to M7 with its supply mesh on M8 and M9. The radio unit
places it eight times. Estimates enter on the west edge, covariances leave on
the east edge, and APB, clocks, resets and scan are on the south edge. The
ports and registers are specified in *Pasodoble-SCA interface*, and how the
block is built in *Pasodoble-SCA plan*.

Figures marked *first pass* were measured on the first full pass (see the run
record *First full pass*) and will be replaced by those of the run that
signs the block off.

Building the views
------------------

You build the views with ``make handoff``, which runs ``flow/handoff.mk`` on
the final database of each revision and then checks them. Revision A is read
from the flow's ``base`` results and revision B from the ``revb`` results of
its ECO (``build/revb/flow/results/asap7/pasodoble_sca/revb``). You can point
either elsewhere with ``HANDOFF_RESULTS_A`` or ``HANDOFF_RESULTS_B``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make handoff``
     - Both revisions, each checked
   * - ``make handoff-a``
     - Revision A into ``build/handoff/base/``
   * - ``make handoff-b``
     - Revision B into ``build/handoff/revb/``

Every openroad session runs on 4 threads and first waits for 12 GB of free
memory. A revision takes about 17 minutes, the check included (second closure pass). Each file is rebuilt when the
database or a script that writes it changes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``pasodoble_sca.gds``
     - Layout, a copy of the flow's final GDS
   * - ``pasodoble_sca.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``), signal pins, VDD and VSS on M9, every layer obstructed over the outline
   * - ``pasodoble_sca.v``
     - Netlist without fillers, decaps and taps, for timing and simulation. Tie cells and spare cells are kept, because the spares' inputs hang on the tie cells.
   * - ``pasodoble_sca_physical.v``
     - Netlist with every cell and with VDD and VSS connections, for LVS at the top
   * - ``pasodoble_sca_<corner>.spef``
     - Parasitics extracted by OpenRCX with the kit's rules
   * - ``pasodoble_sca_<corner>.lib``
     - Late timing model (``write_timing_model``), for setup
   * - ``pasodoble_sca_<corner>_early.lib``
     - Early timing model, for hold
   * - ``pasodoble_sca_func.sdc``, ``pasodoble_sca_shift.sdc``
     - The block's constraints in each mode, as sign-off reads them, with every budget as a number

The corners are those of the kit's Liberty. The SRAM macros have only a
typical view, which every corner uses with a 10% derate in the block's own
timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Process
     - Supply
     - Temperature
     - Use
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
     - setup
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
     - power, reference
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C
     - hold

The kit has one set of extraction rules, so the three SPEF files hold the
same resistances and capacitances. Only the Liberty differs between corners.
The files are kept per corner so that a top flow can read them by corner name.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session that loads only its own corner,
because with several corners loaded the fast model took the slow corner's
clock-to-output. The models assume that your top drives each data input with
the sign-off driver (BUFx2_ASAP7_75t_L) and counts that driver's delay into
the model's pin capacitance itself. Each input is therefore timed in the block
behind that driver and through its own wire, and the driver's delay into the
pin capacitance is then taken out of the setup arcs and added to the hold arcs
(``flow/scripts/handoff/port_liberty.py``). Each output's clock-to-output and
transition tables are measured at the port with 0 to 64 fF of external load,
because ``write_timing_model`` scales the driving cell's table as if the load
sat at the cell. Clock inputs take the transition that the sign-off driver
gives at that port at that corner. ``scan_en`` is left free in the models, so
they carry the arcs of both modes, and your own case analysis on ``scan_en``
picks one.

``write_timing_model`` keeps only the latest path to each output, which would
hide hold misses at the top by up to 229 ps (``cov_tvalid`` at the slow corner
on the first pass, whose latest path is the reset synchronizer's gating). The
early model therefore has each clock-to-output table moved earlier by the
spread between the latest and the earliest clocked path to that output. Read the late model for setup and the early one for hold (in OpenSTA,
``read_liberty -max`` and ``read_liberty -min``). The models also list VDD and
VSS as input pins without arcs, which a logical top netlist can leave open.

The models are nominal. They carry no OCV derate, no SRAM derate and no clock
uncertainty of the block, so your top applies its own uncertainty once.
Because a derate at the top scales the models' clock-to-output arcs but not
their setup and hold arcs, the top sees less OCV at the block's inputs than
the block itself. On the first pass, a 5% derate made the model up to 34.5 ps
optimistic in setup at the slow corner (``est_tvalid``) and up to 33.8 ps in
hold (``est_tdata[159]``). Leave that margin at the block's inputs, or time the
block flat from ``pasodoble_sca.v`` and its SPEF for sign-off.

Checking the views
~~~~~~~~~~~~~~~~~~

``flow/checks/check_views.py`` runs after the views are written and fails
unless all of the following hold:

* the LEF's signal pins and every Liberty's pins match the netlist's ports in
  name, direction and width, and the LEF has VDD as power and VSS as ground
* at each corner and mode, every port's setup and hold slack through the
  models (a top that instantiates only the model) is within 10 ps of the
  block's own slack (the netlist with its SPEF), with the same port
  constraints and no derates

Both runs use OpenSTA and the mode's hand-off SDC, with the port budgets
counted from the clock pin, since a model has no register to refer to. The
clock pins, ``scan_en``, the two resets and the 22 unread APB inputs are not
compared. In ``shift``, OpenSTA passes no clock edge through a clock gate whose
SE input is held at 1, so the block leaves the gated registers untimed there
and only the model times them. The check counts those ports and does not
compare them.

A plain ``write_timing_model`` view lumps each port's wire into one pin
capacitance, and it adds an output load only at the driving cell. On the
second closure pass that left the model 17.0 ps late at the register behind
``scan_in[4]`` (hold, slow corner), whose 2.6 kOhm wire it timed with an ideal
ramp, and 10 ps optimistic at ``scan_out[6]``, where 2 fF sits behind
8.5 kOhm of wire. Timed at the ports as above, the same layout's views agree
with the block as follows (``make -f flow/handoff.mk handoff-check`` on the
second closure pass; on the fourth closure pass ``make -f flow/handoff.mk
handoff-a`` gave the same setup figures and hold +2.1, +1.5 and +1.2 ps, worst
ports ``apb_pwdata[15]``, ``apb_psel`` and ``apb_pwdata[0]`` for setup and
``scan_out[7]`` and ``apb_prdata[30]`` for hold; on release 1.0's layout
``make -f flow/handoff.mk handoff-a`` and ``handoff-b`` both passed with setup
+2.0, +1.5 and +1.2 ps and hold +2.1, +1.5 and +1.2 ps at the slow, typical and
fast corners in both modes, worst setup ports ``apb_paddr[10]``, ``apb_psel``
and ``apb_paddr[8]`` for revision A and ``apb_penable``, ``apb_pwdata[2]`` and
``apb_psel`` for revision B, run record Release 1.0):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
     - Worst port
   * - Setup, model minus block (ps)
     - +2.0
     - +1.5
     - +1.2
     - ``apb_psel``, ``apb_paddr[11]``, ``apb_paddr[8]``
   * - Hold, model minus block (ps)
     - +2.1
     - +1.6
     - +1.2
     - ``apb_prdata[30]``

A positive difference means that the model is optimistic. The check still
fails at 10 ps. Keep 2 ps of hold margin at the block's ports beyond your own
uncertainty when you time the top with the models, or time the block flat.

The check was seen to fail on three bad inputs. With ``est_tvalid`` renamed
in a copy of the LEF it reported ``LEF: no pin est_tvalid`` and ``LEF: pin
est_tvalid_x is not a netlist port``. With 20 ps added to the setup arc of
``est_tvalid`` in a copy of the slow model it reported a setup slack of
484.3 ps in the model against 506.1 ps in the block, in both modes. With 20 ps
taken off the hold arc of ``scan_in[4]`` in a copy of the slow early model it
reported a hold slack of -250.0 ps in the model against -267.6 ps in the
block.

Outline and pins
----------------

The block is 439.466 x 276.166 um, with its origin at the south-west corner.
Every signal pin is on the die edge, on M4 on the west and east edges and on
M5 on the south edge. The table gives each group's span along its edge in um,
from the south-west corner, read on the placed database of release 1.1's
third clone (commit c87dd5d); no later stage moves a pin. On the first pass
``rst_n`` stood at 184.2 um and the east pins 5 to 11 um further south.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 8 18 28

   * - Pins
     - Edge
     - Layer
     - Count
     - Span (um)
     - Note
   * - ``est_tdata``
     - west
     - M4
     - 192
     - 104.7 to 172.9 (y)
     - between the macro rows
   * - ``est_tvalid``, ``est_tready``, ``est_tuser``, ``est_tlast``
     - west
     - M4
     - 12
     - 171.8 to 172.8 (y)
     -
   * - ``slot_strobe``
     - west
     - M4
     - 1
     - 182.0 (y)
     -
   * - ``cov_tdata``
     - east
     - M4
     - 256
     - 73.0 to 146.1 (y)
     - between the macro rows
   * - ``cov_tvalid``, ``cov_tready``, ``cov_tuser``, ``cov_tlast``
     - east
     - M4
     - 10
     - 140.9 to 144.4 (y)
     -
   * - APB (``apb_p*``)
     - south
     - M5
     - 81
     - 2.1 to 62.3 (x)
     - west of the south macro row
   * - ``apb_clk``, ``apb_rst_n``
     - south
     - M5
     - 2
     - 59.7, 56.7 (x)
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 17
     - 97.8 to 114.4 (x)
     - in a gap of the south macro row
   * - ``rst_n``
     - south
     - M5
     - 1
     - 97.7 (x)
     -
   * - ``clk``
     - south
     - M5
     - 1
     - 193.2 (x)
     - at the mouth of bank 1's lane channel

The channel estimator must abut the west edge and drive ``est_`` within 355 ps,
and the weight solver takes ``cov_`` from the east edge within 445 ps (see
`Port budgets`_).

Routing over the block and keep-outs
------------------------------------

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, and the
abstract obstructs every layer from M1 to M9 over the whole outline. Your top
must not route any signal over the block. It reaches the signal pins from
outside the edge and the supply pins on M9 (see `Supplies`_). Keep your own
cells, taps and fill out of the outline. The block's pins sit on the die edge,
so leave a placement halo around it, for which 2 um (the halo that the block
gives its own macros) is enough for pin access.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Port
     - Clock
     - Period, ``func``
     - Period, ``shift``
     - Domain
   * - ``clk``
     - ``core_clk``
     - 888.9 ps
     - 10 ns
     - everything except the APB slave
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave and its half of the bridge

The two clocks are asynchronous. Every crossing between them goes through the
APB bridge's synchronizers and is bounded by one core period
(``set_max_delay -ignore_clock_latency``) with no hold check, so your top must
not time them as synchronous.

The block's clock trees start at its pins. The insertion delay is the
latency from the pin to the clock pins of registers, clock gates and macros,
as sign-off's timing gives it on the second closure pass (rising edge, the
spare flops left out; they stand between 141 and 654 ps at the slow corner,
because each group of them taps the tree wherever its buffer found a net):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, earliest to latest register
     - 355.3 to 475.3 ps
     - 275.2 to 380.5 ps
     - 229.6 to 326.2 ps
   * - ``core_clk``, mean at the registers
     - 399.3 ps
     - 313.8 ps
     - 265.3 ps
   * - ``apb_clk``, earliest to latest register
     - 72.4 to 77.8 ps
     - 54.7 to 57.1 ps
     - 44.3 to 46.1 ps
   * - ``apb_clk``, mean at the registers
     - 73.1 ps
     - 55.3 ps
     - 45.0 ps

The mean arrival includes the delay of the sign-off driver at the clock pin.
The earliest ``core_clk`` sinks are the clock gates, which the tree clocks about
150 ps ahead of the registers. Your tree should reach the block's ``clk`` pin
earlier than your own registers that exchange data with the block, by about
the mean arrival. The models carry this latency in their setup, hold and
clock-to-output arcs, so a top timed with them needs no extra latency on the
block's pins.

Resets
------

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. Each must be held low for at least
the time below with both clocks running. The minimum covers the APB bridge's
handshake (see *Pasodoble-SCA plan*, Clocks, resets and modes).

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Port
     - Domain
     - Minimum low
     - Timing at the pin
   * - ``rst_n``
     - ``core_clk``
     - 40 ns
     - Bounded to 888.9 ps from the pin to the synchronizer, not counting clock latency. No hold check.
   * - ``apb_rst_n``
     - ``apb_clk``
     - 40 ns
     - Bounded to 888.9 ps to the synchronizer. The APB outputs are register outputs and are not gated by it. No hold check.

The models can express these bounds only as setup arcs that count the clock
latency, so the check does not compare them. Bound your reset nets to the
block's pins with your own ``set_max_delay``.

Supplies
--------

The block's supply pins are its M9 straps, 40 for VDD and 40 for VSS, each
1.6 um wide and running north-south from y = 2.151 um to y = 274.059 um. The
straps of each net are 10.8 um apart, and a VSS strap lies 5.4 um west of
each VDD strap.

.. list-table::
   :header-rows: 1

   * - Net
     - First strap (x, um)
     - Last strap (x, um)
     - Pitch (um)
   * - VSS
     - 5.252 to 6.852
     - 426.452 to 428.052
     - 10.8
   * - VDD
     - 10.652 to 12.252
     - 431.852 to 433.452
     - 10.8

On the second closure pass the block took 167.2 mW on the workload run at the
typical corner (first pass 167.9 mW, 136.7 mW of it in the SRAM macros, an
estimate from their typical views), or about 240 mA at 0.7 V.

The specification limits the static drop to 3% per rail, divided between the
block and your top, since the two drops add. The block's own share is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block
   * - VDD
     - 7.06 mV (1.01%)
   * - VSS
     - 10.6 mV (1.52%)

These figures were read by sign-off's drop analysis at the typical corner on the
second closure pass's final layout (run record Second closure pass), fed from
micro-bumps on a 50 um grid for each net, offset by 25 um between the nets.
VDD bump centres are at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j)
um in the block's coordinates, each with a 16 um pad whose cuts land on the M9
straps of its own net. Place the block so that a VDD bump falls at (25, 25) um,
and keep your own drop within 1.48% (10.4 mV) on each rail. Fed over the whole
length of all 40 straps instead, the block took 0.74% on VDD and 0.72% on VSS on
the first pass's placement. M9 is thin, so feed points far from these positions
add a drop along the straps that your top must count in its own share.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
(see `Clocks`_), as sign-off times it. In the hand-off SDC this is written as
``-reference_pin`` on one register clock pin that is nearest the mean at all
three corners. Every input is driven by a BUFx2_ASAP7_75t_L in the block's
sign-off. The minimum delay of every port is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 14 14 14

   * - Ports
     - Direction
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
     - Load (fF)
   * - ``est_tvalid``, ``est_tdata``, ``est_tuser``, ``est_tlast``, ``slot_strobe``
     - in
     - ``core_clk``
     - 355
     - 355
     -
   * - ``est_tready``
     - out
     - ``core_clk``
     - 355
     - 355
     - 2
   * - ``cov_tready``
     - in
     - ``core_clk``
     - 445
     - 445
     -
   * - ``cov_tvalid``, ``cov_tdata``, ``cov_tuser``, ``cov_tlast``
     - out
     - ``core_clk``
     - 445
     - 445
     - 4
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - ``apb_clk``
     - 5,000
     - 5,000
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - 5,000
     - 5,000
     - 2
   * - ``scan_in[6:0]``
     - in
     - ``core_clk``
     - 266.67
     - 3,000
     -
   * - ``scan_out[6:0]``
     - out
     - ``core_clk``
     - 266.67
     - 3,000
     - 2
   * - ``scan_in[7]``
     - in
     - ``apb_clk``
     - 3,000
     - 3,000
     -
   * - ``scan_out[7]``
     - out
     - ``apb_clk``
     - 3,000
     - 3,000
     - 2
   * - ``scan_en``
     - in
     - ``core_clk``
     - 0 (held at 0)
     - 0 (held at 1)
     -

The scan budgets are 30% of the chain's clock period. ``scan_en`` is held
constant in both modes and has no budget of its own, so it must settle
between shift and capture, which no mode times. In ``shift``, the crossings
and reset bounds of `Clocks`_ and `Resets`_ grow to 10 ns.

Scan chains
-----------

The block has eight scan chains of SDFHx1 flops, stitched by location. A chain
never crosses a clock domain, and no synchronizer flop is scanned. Set
``scan_en`` to 1 and run both clocks at 10 ns to shift. SDFHx1 has only a QN
output, so every stage inverts and a chain of odd length gives its pattern out
inverted. The lengths include the spare flops and were traced back from each
``scan_out`` pin in release 1.0's final netlist (``scan_shift.py``, on the
rebuild of run record Release 1.1), which also shifted a pattern through each.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
     - Output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 1,733
     - inverted
   * - 1 to 6
     - ``scan_in[1]`` to ``scan_in[6]``
     - ``scan_out[1]`` to ``scan_out[6]``
     - ``clk``
     - 1,734 each
     - as shifted in
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``apb_clk``
     - 58
     - as shifted in

Loading the longest chain takes 1,734 cycles, 17.3 us at 10 ns. In functional
operation hold ``scan_en`` low and tie ``scan_in`` low.

Revision B
----------

Revision B is a metal-only change of revision A. It gates the lanes' decay
enable with the repeat bit of ``est_tuser`` and makes STATUS[2] a sticky
accumulator-saturation flag (see *Pasodoble-SCA interface*). Each change uses
spare cells only, and no cell is added, moved or resized. The outline, the
pins, the abstract and the supply straps are therefore the same in both
revisions, and so are the port budgets. The GDS, both netlists, the SPEF
and the timing models differ, and you must take all of them from
``build/handoff/revb/``. The revision B insertion points keep at least 100 ps
of setup slack inside the block, so its port timing is expected to match
revision A's, and the view check judges each revision on its own.

Known misses
------------

The views delivered are release 1.0's. Its release runs of both revisions ended
in SIGNOFF PASS with nothing open, on the seventh closure pass's layout (run
record Release 1.0), but one ``make signoff`` from a clean checkout does not
pass on it, so it is not signed off by the specification's definition. Release
1.1 replaces its revision A when it is built (run record Release 1.1). What a
top should know about release 1.0:

* Revision B misses the plan's SRAM clock offset at bank 0's macro 3 by 0.2 ps
  at the slow corner (8.2 ps from the target against 8 ps; revision A 7.7 ps).
  It is inside the block and changes no port; it leaves that macro's write pins
  0.2 ps less hold margin than the plan aims for, inside the slack that
  sign-off reads.
* Hold at the fast corner is met by 1.5 ps inside the block, in both
  revisions, on the path from bank 0's macro enable register into its macro 1
  (``ce_in``). A top timed flat can read hold inside a block a few picoseconds
  worse than the block alone: time that path flat, or allow for it when the
  views are used.
* Most spare flops are clocked outside the range of the core registers'
  arrivals (249 of 340 at the slow corner, between 142.8 and 677.8 ps against
  387.2 to 460.3 ps, read on a rebuild of release 1.0 that reproduced its
  figures, run record Release 1.1), so a metal-only change that needs a flop
  must time it against the registers it serves.
* The flow after release 1.0 (commit 233ae37) missed sign-off's 60 ps
  clock-pin slew at the typical corner at four spare flops (73.1 ps at
  ``spare_sdfh_300``); release 1.0 itself reads 45.9 ps at worst. The flow now
  holds these pins tighter (*Pasodoble-SCA plan*, section Clock tree), which
  no final layout has shown yet.
* The SRAM views are typical only, so paths through the macros and their power
  are estimates.
* Two mutants survive, both unobservable at the ports by reasoning that no tool
  has proved (README, section on weaknesses).

None of them is at a pin or changes a budget or a view format. The misses of
earlier passes are given in their run records.
