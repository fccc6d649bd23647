Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each row below is a fault that was shown with a failing case, together with the
change now in the specification and the test or run that covers it. Rows R1 to
R11 come from the first review of the plan and S1 and S2 from the second.
Bench runs are named by their ``+test`` argument. ``make model`` runs the two
Murphi models, and the flow checks are scripts in ``flow/checks``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The banks are never initialized. After power-up the first hop_first vector of a context keeps 15/16 of whatever the macro row held, and a core reset in mid-vector leaves a torn context in the same way.
     - high
     - 30 context-valid flags, cleared by the core reset. The first vector into an invalid context starts from zero.
     - ``+test=golden``, ``+test=reset_core`` and ``+test=arith``, which starts from random memory contents (``+verilator+rand+reset+2``). The sign-off repeats every run on the synthesized and final netlists with memories filled at random.
   * - R2
     - The hold rules are applied after the next vector has been committed. A user completing right behind another triggers during the first export and misses the latency by about 537 cycles, and a hop_first vector of the exporting user overwrites a context before it is read.
     - high
     - Hold rules are applied at commit, and an export is pending from the commit of a predicted vector to its last issue.
     - ``+test=schedule`` and the lane and bank pipeline model (``make model``)
   * - R3
     - The repeat-bit flops and the lane saturation flops drive nothing in revision A, so synthesis removes them back to the ports and revision B needs far more than 30 gates.
     - high
     - Keep attributes in RTL and synthesis, and the spare status bit as a real register bit on the read path.
     - ``flow/checks/check_hooks.py`` on the revision A netlist (``make check-hooks``). It was seen to fail on a netlist synthesized without the keep attributes.
   * - R4
     - Read as cell density outside the macros, 46% gives a 330 x 206 um outline whose lane channels are about 6 um wide against a bank's 1,300 nets. The cell area estimate was also low.
     - high
     - Utilization counts cells and macros over the core, as the flow does. The outline is derived from the first synthesis (7,774 um² of cells).
     - ``flow/checks/check_floorplan.py`` (``make check-placed``) reports utilization by the flow's definition.
   * - R5
     - The revision B decay gate, with a spare 20 um away, costs about 70 ps at the slow corner (74 ps with OCV), more than the 60 ps reserved.
     - high
     - Designated spares beside each insertion point, and at least 100 ps of setup slack there in revision A.
     - ``flow/checks/check_revb_slack.tcl`` (``make check-revb``) holds the D inputs of each ``decay_enable_q`` and of ``status_sat_q`` to 100 ps at the slow corner on the placed design (694.6 ps and 487.9 ps in the placement of commit c57661d). The designated spares are not placed yet, and the revision B sign-off will cover the change itself.
   * - R6
     - A factor write in mid-vector decays part of a context by one factor and the rest by another, so the matrix is no longer positive semidefinite. A window write can let a vector trigger that was not predicted.
     - medium
     - Factor and windows captured at commit, the factor carried with the vector, and saturating ages.
     - ``+test=random`` (factor and window writes while a vector issues) and ``+test=window`` (windows widened and narrowed in mid-vector)
   * - R7
     - With one vector register a lane, the next vector loads only after the last issue, so a vector takes 136 cycles at four lanes.
     - medium
     - Each buffer word of the next vector is loaded into the part of the one vector register that the ending vector no longer reads.
     - ``+test=workload`` (``vector_cycles`` at most 264 with two lanes)
   * - R8
     - With three lanes one lane owns two banks and a vector takes 264 cycles, as with two lanes.
     - medium
     - LANES must divide 4, so it is 4 or 2. ``LANES = 2`` was chosen at the first synthesis (68,491 cells against 100,077 at four lanes).
     - First synthesis, recorded in *Pasodoble-SCA plan*, Lane count
   * - R9
     - A core reset in mid-export drops ``cov_tvalid`` without ``cov_tlast``, and the next export joins the open packet at the receiver.
     - medium
     - ``cov_tuser[6]`` marks the first beat of every context, the truncation is specified, and ``est_tready`` waits for ``CTRL.ENABLE`` after a core reset.
     - ``+test=reset_core``
   * - R10
     - A macro clock pin (25 fF) added to a balanced leaf that drives 20 flops moves that leaf 34 ps later at the slow corner, more than the setup uncertainty.
     - medium
     - A leaf buffer for each macro, balanced with the lane flops in the same tree.
     - ``check_macro_skew`` on the final layout (``make signoff``), against the plan's target of 25 ps ahead of the registers' mean within 8 ps (section Clock tree). Open: in the first full pass every macro missed the target (7 to 55 ps late), because each macro buffer drove up to 82 um of wire to its pin. Each buffer now sits at its macro's clock pin, and at the closure pass's tree 8 of 17 macros are within the target while bank 3's are up to 90 ps late; the closure pass's final figure decides the item.
   * - R11
     - The midpoint of the south edge is where banks 1 and 2 abut, so a ``clk`` pin there would cross 84 um of macro.
     - low
     - ``clk`` is placed at the south mouth of a central lane channel.
     - ``flow/checks/check_floorplan.py`` pin sides
   * - S1
     - User 0 has subbands 0 to 2 fresh. P (subband 3, hop_last), V (subband 4, hop_last) and W (subband 0) arrive back to back. V is committed before P's last issue, so it is not predicted, and W is therefore not held. V triggers at its last issue and W updates subband 0 before the export reads it.
     - high
     - Prediction counts the refreshes of vectors committed ahead that are still issuing. The context-valid rule counts such vectors in the same way.
     - ``+test=schedule`` (P, V and W back to back), the model test ``test_refresh_behind_refresh_is_predicted`` (``make model-test``) and the lane and bank pipeline model (``make model``)
   * - S2
     - An asynchronously asserted reset feeds synchronous-reset flops, so the handshake flops can go metastable. A registered ``est_tready`` stays high into the reset edge, so a beat is accepted and lost.
     - high
     - Both resets are synchronized for assertion and release. ``est_tready`` and ``cov_tvalid`` drop one cycle before the logic behind them is reset, and the minimum reset length includes these cycles.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both`` and the APB bridge handshake model (``make model``)
