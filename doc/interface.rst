Pasodoble-SCA interface
=======================

Pasodoble-SCA builds the spatial covariances of six users on five sounding
subbands from 32-antenna channel estimates. You send each estimate vector on
the ``est_`` stream with its user, subband and hop markers. The slice adds
h·h\ :sup:`H` into the 528-entry upper triangle of the matching context and,
on the first vector of a hop, first applies the subband's forgetting factor.
Once all five subbands of a user have been refreshed within their windows, the
slice sends that user's five covariances on the ``cov_`` stream. You set the
factors and windows through APB registers.

Everything on this page is observable at the ports. The slice is built with
two lanes (``LANES = 2``), which the first synthesis chose because it comes
nearer the planned cell count. Only the issue cycles depend on the lane
count, as stated under `Issue timing`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.9 ps (1.125 GHz).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``est_tvalid``
     - in
     - 1
     - ``clk``
     - Estimate beat valid.
   * - ``est_tready``
     - out
     - 1
     - ``clk``
     - Estimate beat accepted when high with ``est_tvalid``.
   * - ``est_tdata``
     - in
     - 192
     - ``clk``
     - One quarter of an estimate vector.
   * - ``est_tuser``
     - in
     - 9
     - ``clk``
     - Markers, the same on all four beats of a vector.
   * - ``est_tlast``
     - in
     - 1
     - ``clk``
     - High on the fourth beat of a vector.
   * - ``slot_strobe``
     - in
     - 1
     - ``clk``
     - Slot boundary. Every cycle in which it is high counts as one slot.
   * - ``cov_tvalid``
     - out
     - 1
     - ``clk``
     - Export beat valid.
   * - ``cov_tready``
     - in
     - 1
     - ``clk``
     - Export beat taken when high with ``cov_tvalid``.
   * - ``cov_tdata``
     - out
     - 256
     - ``clk``
     - One word of a covariance context.
   * - ``cov_tuser``
     - out
     - 7
     - ``clk``
     - Context markers.
   * - ``cov_tlast``
     - out
     - 1
     - ``clk``
     - High on beat 131 of each context.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid while ``apb_pready`` is high on a read.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Error response, valid while ``apb_pready`` is high.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk``, chain 7 by ``apb_clk``.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. The RTL ties them low, and only the laid-out netlist drives them.

Both streams follow the AXI4-Stream handshake. A beat transfers on a rising
edge of ``clk`` at which valid and ready are both high, and an asserted valid
keeps its beat unchanged until it transfers.

Estimate stream
---------------

A vector holds 32 antennas of 12-bit signed I and Q, 768 bits in all.
Antenna *a* occupies vector bits [24a+23:24a], with I in [24a+11:24a] and Q
in [24a+23:24a+12]. Beat *b* (0 to 3) carries vector bits [192b+191:192b], and
``est_tlast`` is high on beat 3 only.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - ``est_tuser`` bits
     - Field
     - Meaning
   * - [2:0]
     - user
     - 0 to 5
   * - [5:3]
     - subband
     - 0 to 4
   * - [6]
     - hop_first
     - First vector of a hop. The stored context is decayed before this vector is added.
   * - [7]
     - hop_last
     - Last vector of a hop. Its last issue refreshes the context and can trigger an export.
   * - [8]
     - repeat
     - Reserved for revision B. Revision A ignores it.

``est_tready`` is high only while ``CTRL.ENABLE`` is 1, the core is out of
reset and the vector buffer has a free slot. The buffer holds 21 vectors, and
a slot is taken at a vector's first beat and freed at its first issue, so a
full buffer never stalls a vector that has started. ``est_tready`` drops for
one cycle after each beat that completes a buffer word (beats 1, 2 and 3), and
for one more cycle while a buffer read blocks the write, so the slice takes at
most one vector every 7 cycles. A beat at which a vector is dropped completes
no word. Your source must therefore follow ``est_tready`` on every beat.

``est_tready`` is driven by a register and falls in the ``clk`` cycle after
``CTRL.ENABLE`` changes to 0. The core takes the write several ``clk`` cycles
before the APB access completes, so no beat transfers once the write has
completed. If you clear ``CTRL.ENABLE`` in the middle of a vector, the input
stalls at the next beat and the partial vector is kept until you set the bit
again. Vectors already in the buffer are issued, exports go on and slot strobes
still count while the bit is 0.

Accumulation
------------

Context *c* = 5u + s belongs to user *u* and subband *s*. It holds entry
*n* = (i, j) for every pair i ≤ j, in row-major order of the upper triangle, so
n = 32i − i(i−1)/2 + (j − i) and the context has 528 entries. Each entry is a
32-bit signed I and a 32-bit signed Q.

For each entry a vector adds the product p = h\ :sub:`i` · conj(h\ :sub:`j`),
where pI = Ii·Ij + Qi·Qj and pQ = Qi·Ij − Ii·Qj, exactly. The value the product
is added to depends on the vector and the context.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Base value
   * - The context is invalid
     - 0
   * - Valid, hop_first = 1
     - acc − (acc >>> k)
   * - Valid, hop_first = 0
     - acc

Here acc is the stored entry, >>> is an arithmetic shift and k is the
``FACTOR`` of the subband, 0 to 15. A factor of 0 clears the context on
hop_first. The new entry is base + p, saturated to the signed 32-bit range
separately for I and Q. Revision B skips the decay when repeat = 1 and sets
``STATUS.SAT`` whenever an entry saturates.

Every context is invalid after a core reset. The first vector into an invalid
context starts from zero whatever its markers, and it makes the context valid
at its last issue. A vector issued right behind it into the same context
already sees the context as valid.

The factor and the five windows are captured when a vector is committed,
shortly before its first issue. A register write therefore changes whole
vectors, never part of one (see `Requests that meet`_).

Scheduling and export
---------------------

Each context has a slot age of 8 bits that saturates at 255. Every cycle in
which ``slot_strobe`` is high adds one to every age. A vector with hop_last = 1
refreshes its context at its last issue and clears that context's age. A
context is fresh while it is refreshed and its age is at most the ``WINDOW``
of its subband. The windows that count are those captured with the vector whose
last issue is being checked.

At the last issue of a hop_last vector of user *u*, the slice triggers an
export of *u* if all five of its contexts are fresh. The trigger clears the five
refresh flags of *u* and adds one to ``EXPORT_COUNT``. The export sends the
triggering context first and then the other four in ascending subband order.
It holds exactly the vectors of *u* issued up to and including the triggering
one, even if more vectors of *u* are already waiting.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - ``cov_tdata``
     - Beat *b* of a context (0 to 131) is word *b*, which holds entries 4b to 4b+3. Entry 4b+e has I in bits [64e+31:64e] and Q in bits [64e+63:64e+32].
   * - ``cov_tuser[2:0]``
     - user
   * - ``cov_tuser[5:3]``
     - subband
   * - ``cov_tuser[6]``
     - 1 on beat 0 of each context
   * - ``cov_tlast``
     - 1 on beat 131 of each context

``cov_tvalid`` for beat 0 of the triggering context is high at the latest at
the rising edge T+9, where T is the edge of the trigger's last issue, whatever
``cov_tready`` has done. From then on the export presents a beat in every cycle
until the 660th beat has transferred, so the rate is set by ``cov_tready``
alone. An assertion inside the RTL checks the latency of every export.

The slice never lets a vector change a user's words before that user's export
has read them. A vector of a user whose export is pending or still has words
to read from the banks waits, and so does every vector behind it. A hop_last
vector that may complete a user, its own included, also waits until the last
beat of a running export has transferred, so exports never overlap.

Issue timing
------------

The slice issues one vector at a time, taking 528/LANES cycles for each (264
with the two lanes built, 132 with four), with no gap between vectors.
ISSUE_DELAY is 9 cycles. If the last beat of a vector transfers at rising edge
*t* while the slice is idle, its first issue is at edge t + 9 and its last
issue at edge t + 9 + 263 (t + 9 + 131 with four lanes). When the
slice is busy, the first issue is at max(t + 9, L + 1), where L is the last issue
of the vector ahead.

A vector that waits for an export has no fixed issue time. Its first issue
comes at the latest at max(e + ISSUE_DELAY + 4, L + 1), where e is the edge at
which the last beat of that export transferred and L is the last issue of the
vector ahead. If the vector that the export waits for does not trigger, the
first issue comes at the latest ISSUE_DELAY + 4 cycles after that vector's last
issue. The vectors behind it follow the rule for a busy slice.

Registers
---------

All registers are 32 bits wide and live in the core clock domain. Unused bits
read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_4101
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0000_0200
     - [0] ``FORMAT_ERROR``, [1] ``MARKER_ERROR``, [2] ``SAT``, [8] ``EXPORT_BUSY``, [9] ``BUFFER_EMPTY``
   * - 0x010
     - ``VECTOR_COUNT``
     - RO
     - 0
     - Vectors accepted into the buffer
   * - 0x014
     - ``EXPORT_COUNT``
     - RO
     - 0
     - Exports triggered
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - 0
     - Vectors dropped as malformed
   * - 0x020 + 4s
     - ``SUBBAND_s`` (s = 0 to 4)
     - RW
     - 0x0000_0404
     - [3:0] ``FACTOR`` k, [15:8] ``WINDOW`` in slots

The three counters wrap at 2\ :sup:`32`. A vector is counted either in
``VECTOR_COUNT`` or, if it is dropped, in ``DROP_COUNT``, never in both.

``STATUS`` bits 0 to 2 are sticky and cleared by writing 1 to them. Revision A
always reads ``SAT`` as 0. ``EXPORT_BUSY`` is high from a trigger until the last
beat of the export has transferred. ``BUFFER_EMPTY`` is high while the buffer
holds no vector, complete or partial. Both follow the live state. A read
returns the registers as they stand at one ``clk`` edge between the start of
its setup phase and its completion. An event reaches its counter or ``STATUS``
bit at most 3 ``clk`` cycles after the beat or last issue that causes it, and a
saturation at most 8 cycles after the last issue of its vector.

An access to an unmapped offset completes with ``apb_pslverr`` = 1 and reads 0,
and a write there is ignored. A write to a read-only register is ignored
without an error. Every access that ``apb_rst_n`` does not abandon has at most
8 wait states (access-phase cycles with ``apb_pready`` low), and at most 6 when
no reset meets it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Export and update on one word
     - The export carries the word as left by the triggering vector, forwarded if it is still being updated. Later vectors of the user wait until the export has read it.
   * - Export and update on one bank
     - Neither delays the other. Vectors that do not wait keep issuing at 528/LANES cycles, and the export rate depends only on ``cov_tready``.
   * - Register write and a vector
     - A write that has completed (``apb_pready`` high) before the edge at which the vector's last beat transfers applies to that vector. A write whose setup phase begins after the vector's first issue applies only to later vectors. Between the two, the order is free.
   * - Status event and its W1C clear in one cycle
     - The event wins and the bit stays set. Because the clear reaches the core a few cycles after its APB access, an event during the access may leave the bit set or clear.
   * - Slot strobe and a refresh in one cycle
     - The trigger check at that last issue does not count the strobe. Afterwards the refreshed context has age 0 and every other age has grown by one.
   * - APB access during a core reset
     - An access whose setup phase is sampled after ``rst_n`` falls, and that completes before ``rst_n`` rises, completes with ``apb_pslverr`` = 1, reads 0 and has no effect.
   * - APB access across a reset edge
     - See `Resets`_. No access hangs, and none takes effect after its response.

Resets
------

Each reset is asserted asynchronously. The slice synchronizes both assertion
and release to the domain's own clock, so both clocks must run while a reset is
low.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum low
     - Effect alone
   * - ``rst_n``
     - 40 ns
     - ``est_tready`` and ``cov_tvalid`` are register outputs. They fall within three ``clk`` cycles of ``rst_n`` falling, one cycle before the core logic is reset, and stay low until the reset is released. Every register returns to its reset value, so ``CTRL.ENABLE`` is 0 and ``est_tready`` stays low until you set it. The buffer, refresh flags, ages and context-valid flags are cleared, and the stored contexts are lost. An export in progress stops without ``cov_tlast``, and the receiver can discard the truncated context because the next one starts with ``cov_tuser[6]`` = 1. APB accesses fail as given under `Requests that meet`_.
   * - ``apb_rst_n``
     - 40 ns
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are register outputs. ``apb_pready`` and ``apb_pslverr`` fall within two ``apb_clk`` cycles of ``apb_rst_n`` falling and stay low until the reset is released. The registers and all core traffic are unaffected. A response that is due in those two cycles may still complete its access, and any other access in progress is abandoned. A write already handed to the core may or may not take effect.

The minimum lengths include the cycles that drop the stream handshakes and the
synchronizers on both sides of the APB bridge. Both resets may be low together.

The core logic ignores ``slot_strobe`` from the third ``clk`` rising edge that
samples ``rst_n`` low through the third rising edge that samples it high again.
A strobe sampled at the fourth of those edges or later counts. Because the
reset clears every refresh flag and a refresh sets the age of its context to 0,
no strobe before the first refresh after a core reset has any effect at the
ports. ``apb_rst_n`` does not affect ``slot_strobe``, and strobes count as
usual while it is low.

An access whose setup phase is sampled at the fourth ``apb_clk`` rising edge
after ``rst_n`` rises, or at a later edge, completes normally. An earlier one
completes either normally or with ``apb_pslverr`` = 1 and no effect. An access
whose setup phase is sampled at the first ``apb_clk`` rising edge after
``apb_rst_n`` rises, or later, completes normally, within the 8 wait states
given under `Registers`_. If ``rst_n`` rose less than four ``apb_clk`` cycles
before, the rule for ``rst_n`` applies.

Malformed input
---------------

A malformed vector is dropped. It is never issued, it adds one to
``DROP_COUNT`` and it sets a ``STATUS`` bit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Input
     - Bit set
     - What follows
   * - ``est_tlast`` on beat 0, 1 or 2
     - ``FORMAT_ERROR``
     - The next beat starts a new vector.
   * - No ``est_tlast`` on beat 3
     - ``FORMAT_ERROR``
     - Beats are discarded up to and including the next one with ``est_tlast``.
   * - ``est_tuser`` differs between beats, user > 5 or subband > 4
     - ``MARKER_ERROR``
     - The vector is dropped at its ``est_tlast``.

A vector that is wrong in both ways sets both bits and counts once. Discarded
beats are not checked.
