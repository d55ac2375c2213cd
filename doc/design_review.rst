.. ============================================================================
.. design_review.rst : findings against the plan and their cover
.. ============================================================================

=============
Design review
=============

The plan of mondego_dec was reviewed before design work by reviewers who had
no part in it and read only the requirements and the plan. A second set of
cases was found later by reading the plan and the requirements. Each finding
has its failing case, its severity, the change made or the reason for none,
and the testbench run or flow step that covers it. Testbench runs are named
by their plusargs (``test=...``). No requirement was eased.

1 First review
==============

The findings of the first review are listed in the next table.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The tuning-loop count had no defined start and left out the accumulation, so the reserve was 0 to 2 cycles.
     - high
     - The window ends at the edge at which the window sums take the last term, and four named registers follow (specification 5.3). The output pipeline is fixed, so the testbench places each window end.
     - ``test=wide`` asserts the latency of every window (FIGURE tune_latency_cycles)
   * - R2
     - With clk_b stopped, a switch to narrow dropped clk_a and waited for clk_b forever, and no ring write could recover.
     - high
     - Rate select and mux controller on ring_clk, a stopped outgoing clock forced off after 16 ring_clk cycles, and dsp_clk accesses without an answer returned as not accepted.
     - ``test=stopped``
   * - R3
     - dsp_rst_n falling 1.0 ns after a clk_b edge reset the mux to clk_a and gave a 1.0 ns phase.
     - high
     - dsp_rst_n reaches neither mux. A ring reset makes the controller want clk_a, which the interlocked enables carry out like a switch.
     - Every run asserts the 6.0 ns phase bound on bb_clk, and ``test=switch`` holds a reset of each domain
   * - R4
     - A falling-edge head or tail flop of a chain has no time at a 20 ns scan budget.
     - high
     - The four falling-edge capture flops are not scanned. Chains begin and end on rising-edge flops.
     - Scan insertion, the floorplan check and ``make check-scan``
   * - R5
     - Skew over every clk_a register counts the mux flops at 0.3 ns against 3.5 ns.
     - high
     - Skew and insertion are taken over the dsp_clk tree's sinks below the test mux. The mux flops have no timed path to them and are left out by name.
     - Clock tree report of the flow
   * - R6
     - With the functional clocks stopped, scan_mode could not clear the functional side, and a dsp reset reset the test mux.
     - medium
     - scan_mode clears the outgoing side directly, the incoming side enables at its own low phase, and dsp_rst_n does not reach the test mux.
     - ``test=scan`` and ``make check-scan`` (scan entry with clk_a stopped, exit with scan_clk stopped)
   * - R7
     - An asynchronous reset or a scan shift changed mod_tune inside the modulator's setup and hold window.
     - medium
     - mod_tune takes its reset synchronously, is not scanned, and holds while scan_mode is 1. The dsp reset is synchronized on assertion too.
     - ``test=resets``, ``test=scan``
   * - R8
     - A page swap at the window end showed the previous window's taps, and could land within a sweep.
     - medium
     - Each window writes every tap into the shadow page from the filter's own reads, and the swap acts two outputs later, between sweeps.
     - ``test=wide`` and ``test=narrow`` compare every output with the model across swaps
   * - R9
     - The SRAM's read data and inputs have no hold arc, so a late read-data clock passes timing and fails.
     - medium
     - Read-data registers are clocked no later than the macro pin, input registers no earlier, and a project check reads the order after the tree.
     - ``make check-sram-order`` at ss and ff on the final layout; it fails by up to 0.27 ns in run 06 (open)
   * - R10
     - A lane channel of 160 um started at 61% density.
     - medium
     - Channels of at least 200 um, and lane logic may use the side gaps.
     - Placement run
   * - R11
     - A mean interval of at most 16 accepts a filter that does not decimate.
     - medium
     - Every interval is asserted to be exactly 16 or 32, and the output count is checked.
     - ``test=wide``, ``test=narrow``
   * - R12
     - Shift-mode insertion exceeds 3.5 ns.
     - medium
     - None. The bound applies to the path through both muxes (wide and narrow). Shift insertion is reported.
     - ``make check-clock``: 5.47 ns in shift in run 06
   * - R13
     - Port-1 address pins of an SRAM do not all face the lane channel.
     - low
     - The read address runs round the macro through the side gap, buffered at the pin.
     - Placement run

2 Second review
===============

The cases of the second review are listed in the next table. Each held for
the plan as first written.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The datapath restarted on the synchronized select while the old clock still ran, so the first outputs mixed both rates.
     - high
     - The datapath takes its mode from a dsp_clk synchronizer on the rate mux's clk_b enable, so it restarts only once the new clock runs.
     - ``test=switch``
   * - C2
     - A write reported as not accepted could still execute when a stopped clock resumed.
     - high
     - Four-phase handshake with a commit. The dsp side only answers ready, and the write executes on the commit, which the node sends only before its deadline.
     - ``test=resets``, ``test=stopped``
   * - C3
     - dsp_rst_n asserted at an SRAM clock edge could redirect a tap write into a plan set, and gave mod_tune a mixed code.
     - high
     - The assertion of dsp_rst_n is synchronized as well as its release, and every register of the domain takes it synchronously, with the lane and LMS clock gates open.
     - ``test=resets``
   * - C4
     - The plan's clock order check passes an SRAM input register clocked early, which removes the macro's hold margin.
     - medium
     - Read-data registers no later than the macro pin. Input registers no earlier, with their minimum arrival checked against the pin plus a hold margin at ss and ff.
     - ``make check-sram-order`` checks all three rules; the input rule fails by up to 0.27 ns in run 06 (open)

3 Review of the four-stage dsp_clk tree
=======================================

The tree of section 6.6 of the specification (four stages below the test
mux, cloned clock gates, the SRAM rules of section 6.5) was reviewed before
it was built by a reviewer who read only the requirements and the
specification. The reviewer worked the cases through with the kit's Liberty,
carrying each stage's slew into the next. The findings are listed in the next
table. Where the fix is marked open, it is taken into the plan on trees
judged on the placed database (``make judge-tree``) before the tree is built.

.. list-table:: Review of the four-stage tree
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K1
     - A lane 2 register from the clk_a pin at ss in wide mode takes 3.62 ns on placement estimates and 3.92 to 4.02 ns routed, against 3.5 ns. The test mux drives about ten trunk buffers (0.50 ns, not 0.35), the 1.3 mm trunk is 0.61 ns at 0.2 fF/um, and the slow edges out of the trunk and the gate clone make the leaf 0.55 ns, not 0.37.
     - high
     - Open. Stage delays are estimated with the slew carried from stage to stage and one wire ratio. A clone drives at most three leaves, a head up to six clones, the lane trunks are paralleled and the root load is split. The reviewer's estimate with these is 3.08 ns placed and 3.38 to 3.48 ns routed, which leaves too little margin, so the structure is chosen on judged trees.
     - ``make judge-tree`` on the placed database, then ``make check-clock`` on the routed database in wide and narrow
   * - K2
     - The earliest sink (a front end register 0.2 mm from the root) comes 0.51 ns ahead of the latest on placement estimates. Only a clkbuf_2 in the gate's place closes it, at 1.0 ns of slew, and routing adds 0.3 to 0.4 ns mostly to the long branches, so the balance made before routing does not hold.
     - high
     - Open. Short branches take a clock delay cell (clkdlybuf4s25_1 or clkdlybuf4s50_1) in the trunk's place, clock nets are held to 0.6 ns of slew at ss, and the balance is made on global-route parasitics and read again after detailed routing.
     - ``make judge-tree``, ``make check-clock`` skew in wide, narrow and shift, sign-off clock slew
   * - K3
     - One macro's two clock pin leaves and its 83 to 119 port registers need seven or eight leaves, and a clone drives at most five.
     - medium
     - Each SRAM port gets a clone of its own: the pin leaf and at most four register leaves.
     - The clock script's leaf count by clone, ``make check-sram-order`` at ss and ff
   * - K4
     - The macro's Liberty limits addr0, wmask0 and addr1 to 0.04 ns of slew, which no kit driver meets, so the register outputs fail it.
     - medium
     - None in the tree. The flow and sign-off use a run-time copy of the Liberty without that limit, the SDC bounds the pins at 1.5 ns, and the sign-off configuration names them with that reason.
     - Sign-off electrical and macros checks
   * - K5
     - bb_clk hangs on a tree net and its chip load is outside the balance.
     - low
     - Already built so: bb_clk has a buffer at its pin, fed from the input or output net of the ungated leaf nearest the baseband pins. The plan now says so and counts that buffer in the balance.
     - Sign-off port budgets of bb_i, bb_q and bb_valid, ``make switch-sdf`` phase at bb_clk
   * - K6
     - The middle of lane 2's lower half and of a bank's clone fall inside a macro.
     - low
     - Already built so: every tree buffer is moved out of the macros and the notch to the nearest edge before legalisation. The head wires are estimated from the moved places.
     - Placement legality in the clock stage
   * - K7
     - Section 9.3 takes 0.6 ns of clock-to-output where sdfxtp_1 gives 0.73 to 0.84 ns at ss; 635 registers are in no branch; the shift insertion is a placed figure; in shift every clone is open, so the SRAMs are written while the chains shift.
     - low
     - The budgets of 9.3 keep their margins with 0.84 ns. The 635 registers are on ring_clk (504) or on the source clocks above the test mux (mux flops). The shift figure is restated as placed. SRAM contents are not kept across scan, and the integration notes (section 5) say that the coefficient banks must be loaded again after a scan test.
     - ``make check-clock`` in shift, ``test=scan``

4 Review of the seven-stage dsp_clk tree
========================================

The third tree of section 6.6 of the specification (the same seven stages
below the test mux for every sink, gates at the root, one repeater for the
distance, the SRAM port leaves under one bank mid) was reviewed before it
was judged, by a reviewer who read only the requirements and the
specification. The reviewer worked the cases through with the kit's Liberty
at ss, ff and tt, carrying each stage's slew into the next with 0.2 fF/um of
wire. Every figure in the table is the reviewer's estimate, not a
measurement. The findings are listed in the next table.

.. list-table:: Review of the seven-stage tree
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K8
     - A lane 2 register at ss in wide mode takes 4.03 ns before routing (plan 3.99 ns), 4.23 ns with the 5% late derate and about 4.5 ns routed. Shorter trees with the root at the inner corner also miss 3.5 ns before routing: six stages without the top level 3.66 ns, five stages with one 1.49 mm trunk 3.53 to 3.62 ns.
     - high
     - Accepted as unmet. The insertion bound stays in ``signoff/pending`` with the best figure of the three structures and this cause.
     - ``make judge-tree`` (run 17), ``make check-clock`` on the released tree
   * - K9
     - The planned skew of 0.35 ns is not credible. Light against heavy tops, mids and leaves spread one branch by 0.40 ns at ss. Lane 1 (0.89 mm) comes 0.22 ns ahead of lane 2, because only the earliest branch has balance cells. A lane 2 heavy leaf against a lane 1 light sink is 0.61 ns apart at ss before routing, 0.89 ns with 5% OCV.
     - high
     - Every branch, the lanes and the LMS engine included, is balanced through the cell of its repeater, and the balance is judged over all sinks at ss.
     - ``make judge-tree`` (run 17)
   * - K10
     - Each clkbuf_16 rises about 27 ps slower than it falls, so the high phase at lane 2 is 6.50 ns at ss, 6.12 ns under a pulse-width check with 5% OCV on opposite edges, and 1% of duty error at the pins costs 0.13 ns more.
     - medium
     - None in the tree, which was not routed. The rate switch test reads the shortest phase at the sinks with SDF at ss and ff on the routed tree (6.523 ns at ss in run 15). The integration notes give the bound for a 50% duty cycle at the pins.
     - ``make switch-sdf``, ``make check-clock`` phase
   * - K11
     - The macro's Liberty limits addr0, addr1 and wmask0 to 0.04 ns of slew, which no kit driver meets (buf_16 gives 0.060 ns at ss), so 120 pins fail at ss.
     - medium
     - None in the tree. As in K4, the flow and sign-off use a run-time copy of the Liberty without that limit, the SDC bounds the pins at 1.5 ns, and the sign-off configuration names them with that reason.
     - Sign-off electrical and macros checks
   * - K12
     - A coefficient bank's port 0 faces the 62 um gap at the band edge, so under the 150 um leaf rule it needs about six leaves, one more than a mid drives. Split over two mids, the input rule keeps 0.124 ns at ff against its 0.1 ns.
     - low
     - A port may span sibling mids under one top. The SRAM order check already takes the latest common point of the pin's and the register's clock paths.
     - ``make check-sram-order`` on a routed tree (not run for this structure)
   * - K13
     - The budgets of section 9.3 use 3.5 ns of insertion and 0.6 ns of clock-to-output (sdfxtp_1 gives 0.73 to 0.84 ns at ss), so their margins are overstated for the tree as built.
     - low
     - Section 9.3 now uses 0.84 ns and gives the margins at the released tree's 4.78 ns (2.9 ns before the next mod_data word, mod_tune 6.1 ns against 8.2 ns).
     - Sign-off hold and port budgets at ss and ff
   * - K14
     - Two spans of 700 um reach a branch middle within 1.4 mm, but lane 2 lies about 1.49 mm from the root and the left leg's far corner 2.2 mm.
     - low
     - The repeater stands halfway to the head, so lane 2's spans are about 745 um. The judged figures include them.
     - ``make judge-tree`` (run 17)
   * - K15
     - Between branches, a lane 2 heavy leaf against a lane 1 light sink is 0.38 ns apart at ff with OCV, so a scan hop from Q to SCD keeps about -0.16 ns of hold.
     - low
     - The flow's hold repair after the tree and in the ECO round covers such paths, as it does for the released tree.
     - Sign-off hold at ff

5 Review of the dsp_clk tree of clock inverters
===============================================

The fourth tree of section 6.6 of the specification (clock inverters below
each gate, an even count on every path, levels bounded by load, balance on
global-route parasitics) was reviewed before it was routed, by a reviewer
who read only the requirements, the specification, the two stage plans and
the stage-delay script, and the kit's LEF and Liberty of the SRAM macro for
its pin sides and clock pin load. The reviewer timed the plans and variants
of them with the kit's Liberty at ss, tt and ff, carrying each stage's slew
into the next with 0.2 fF/um of wire and the 5% derates where section 6.5
needs them. No placement, routing or timing run was made for the review, so
every figure in the table is the reviewer's estimate. Wire resistance, the
ring_clk tree and the scan port budgets were not reviewed. The findings are
listed in the next table, with what the project did about each.

.. list-table:: Review of the inverter tree
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - K16
     - Each bank's port 0 pins (clk0 among them) face away from the lane's channel, so a net that feeds a lane's port 0 groups from the channel goes about 690 um round a 397.5 um macro. At ss that raises a top's load from 0.213 to 0.351 pF and its sinks from 2.057 to 2.210 ns, and the balance slows the rest of the tree to match. The test mux output drives every branch's first cell (about 0.06 pF), which adds about 0.08 ns. The latest sink comes to about 3.29 ns before routing and 3.6 to 3.7 ns after it, against 3.5 ns.
     - high
     - Accepted as unmet for the insertion. The judged trials of run 19 confirm it (the detoured nets round lane 1's and lane 2's macros carry up to 1.1 ns of slew). Cloning each lane's gate for each bank side was not built.
     - ``make judge-tree`` (run 19), ``make check-clock``
   * - K17
     - Splitting every group whose box overlaps a macro cannot end in one head for a lane, because the lane's sinks lie on both sides of each bank. The plan does not say at which level the rule stops or how the upper nets pass the macros.
     - medium
     - The rule applies to the leaves and, in the fixed form, to the mids; the tops and the head may straddle. In the load-bounded form a level that cannot merge pairs its drivers by location. Both forms were judged on global-route parasitics, which include the detours.
     - ``make judge-tree`` (run 19)
   * - K18
     - A read-data register clocked from an ordinary mid shares less of its clock path with the macro pin. With the derates the pin leads its own mid's registers by 0.07 ns, so rule 2 of section 6.5 holds only while the skew between them stays under 0.53 ns; the 0.6 ns bound would allow 0.87 ns against 0.8 ns.
     - medium
     - Every bank register stays in its lane's branch, so the common point is the lane's head or below. The SRAM order check reads both rules on the routed tree.
     - ``make check-sram-order`` at ss and ff
   * - K19
     - The plan places neither the baseband pins nor their branch. With the pins 2.2 mm from the muxes the branch would set the insertion.
     - medium
     - The pins are fixed by the outline (integration notes). The baseband output registers lie at the left edge about 1.05 mm from the root (y of about 1,170 to 1,225 um on release 1.1's placement) and hang on one ungated branch, which the balance brings to the latest branch's mean, and the port skew is read by sign-off and by the port report.
     - ``make judge-tree``, ``make port-paths``, sign-off port skew
   * - K20
     - The branch step takes the cell closest to the latest mean and adds a delay cell only beyond 0.25 ns early, so a 700-register group near the root stays 0.245 ns early or comes 0.103 ns late.
     - medium
     - The threshold is 0.15 ns, the delay cell is chosen by the gap (clkbuf_2, clkdlybuf4s25_1 or clkdlybuf4s50_1), and the branch step is made again after each round. The joint choice of all three cells was not built.
     - ``make judge-tree`` (run 19)
   * - K21
     - The levels are sized from the head down, so a mid whose leaves later take weaker cells arrives 0.085 ns early at ss, and the pass never returns to it.
     - low
     - The level balance runs twice.
     - ``make judge-tree`` (run 19)
   * - K22
     - The inversion table gives 6 for bb_clk, but the net two stages above a leaf has 4 inversions, and the middle of the tree used by the tap is not defined.
     - low
     - The table lists 6 or 4. The tap compares the bb_clk buffer's output with the midpoint of the earliest and latest register arrivals, as the clock script computes it.
     - ``make check-polarity``, ``make check-clock``

The reviewer found these cases sound, within the findings above: lane 1
balanced to lane 2 within 0.011 ns at ss and 0.009 ns at ff; SRAM rule 1 at
ff within a bank mid with 0.14 ns of margin; the shift tree's polarity and
skew; mod_data hold (6.2 ns at ff, 3.7 ns at ss); the port registers within
about 0.25 ns of the mean; the leaves' slew at tt (0.083 to 0.142 ns); the
shortest high phase of 6.49 ns at ss with a delay cell in the path; and the
inversion counts of 6, 6, 6 and 7 for gated, ungated, macro and
falling-edge paths.
