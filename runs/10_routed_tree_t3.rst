.. ============================================================================
.. 10_routed_tree_t3.rst : routed tree T3 and the first whole ECO round
.. ============================================================================

==========================================================
Run 10: routed tree T3 with the ECO round, whole sign-off
==========================================================

``make signoff`` ran from an empty build folder on 8 pinned threads with tree
T3 of run 09 (input leaves halfway between macro leaf and registers, tops of
three mids within 450 um, clock nets on met3 and met4), no hold repair at
global routing, and the ECO round of that time (one round: output port
buffers, delay cells with a 0.12 ns margin, one diode per failing antenna
pin). The checkout moved from commit 40a68dd to 5f7cdd6 before the clock
stage (tree files), and to 5e9f3a4 and then 7beef70 during detailed routing
(ECO and hold scripts, read by the ECO round); each stage read its files when
it started, and global routing ran with clock nets on met3 and met4. Placement took 31
minutes, detailed routing about 40, the ECO round 20, while other runs shared
the machine. The run was stopped in the project's own checks, once its
sign-off report stood, because the checks' own make calls read the pulled
Makefile, whose routing stamp lists one more file, and started routing
again.

Results by class
----------------

.. table:: signoff run on the ECO round's database (flow variant eco)

   ==================  =========================================================
   Class               Result
   ==================  =========================================================
   Timing              setup +0.847 ns worst (wide, ss); hold met at every
                       corner, +0.012 ns worst (ff); 221 delay cells in the
                       round (hold was -0.124 ns before it, -0.526 in run 08)
   Clocks              port skew 0.378 ns at ss (0.5): met; clock slew at tt
                       one pin over, u_rate_mux/state[0] at 434 ps (150), on a
                       level net of the ring_clk builder
   Electrical          34 slew pins over at ss on one net with many antenna
                       diodes that the round had routed again (1.885 ns, 1.5)
   Antenna             pass (17 diodes in the round)
   Routing, DRC, LVS   fail: two clock trunks (dsp_clk_trunk_1 and _3) open,
                       with four minimum-area misses on them
   Structure, equiv,   fail: loops through the port buffers of scan_out[1],
   rtl, gatesim        [5] and [6]; 16 lane 1 registers differ from the RTL;
                       gate-level simulation fails (mod_tune), so power and IR
                       did not run
   Others              design, bench, coverage, mutants, size, crossings,
                       placement, macros, grid, corners, sdc, constrained,
                       exceptions, goals: pass
   ==================  =========================================================

Causes
------

- Loops: the round moved each output port that met logic onto a new net and
  left the old net, which kept the port's name, on the buffer's input. The
  written netlist joins a net and a port of the same name, which closes a
  loop through the buffer, and the logic that read the old net then read the
  loop. The round now moves the driver and the logic to a new net and keeps
  the port on its own.
- Opens: the round's antenna passes judged every net with the flow's own
  check, which counts a few nets that sign-off passes, among them the two
  trunks with their own routing rule. Their diodes made the router route
  them again, and it left both open. The passes now judge only nets that the
  round routed again.
- Slew: nets routed again got new, longer routes. The round now extracts its
  result and repairs it once more in a second round.
- The clock slew pin: registers over the bound get a clock buffer of their
  own in the round (clock gates and macros excluded); a chain for the rate
  mux controller in the tree (run 09, T7) would remove the cause.
