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
