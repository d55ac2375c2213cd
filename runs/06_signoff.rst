.. ============================================================================
.. 06_signoff.rst : routed layout of tree E4 and whole sign-off run
.. ============================================================================

==========================================================
Run 06: routed layout of tree E4 and whole sign-off run
==========================================================

``make route final`` took the placement of run 04 through the committed
clock stage (trial E4), global routing with the repair margins and antenna
step of run 05, detailed routing (58.6 min on 7 pinned cores, four antenna
rounds, 0 violations), fill, extraction and GDS. ``signoff run
signoff/mondego_dec.toml --record`` then ran whole from the repository (all
three modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 10 cores), and
the project's own checks ran on the same database.

.. figure:: final.png

   The routed layout of this run.

Results by class
----------------

.. table:: Checks of the whole run

   ==========================  ========================================================
   Class                       Result
   ==========================  ========================================================
   Lock, design, size, goals   pass
   Function (bench, coverage,  pass: coverage 99.6% lines, 99.1% branches; mutants pass
   mutants)                    both bars
   Gate-level simulation       pass, all runs on the synthesized and final netlists
   Equivalence (equiv, rtl),   pass
   structure, crossings
   Placement, macros, grid     pass
   Routing                     pass, 0 router violations, 2,383 mm of wire
   Antenna                     1 net over: the lane 0 delay bank's addr0[2] on met3,
                               ratio 16,095 against 15,849
   DRC, LVS                    pass (0 DRC results; SRAMs as the kit's black boxes)
   Power, IR drop              100.5 mW on the wide workload; drop 0.056% on each rail
   Setup                       worst +2.364 ns (wide, ss); every mode and corner met
   Hold                        -0.043 ns at tt (5 endpoints) and -0.006 ns at ff (2),
                               from u_cic_i/sample to the lane 0 delay bank's din0_q
   Clocks                      tree check: the mux flops hang on the clock ports with
                               no buffer; clock slew at tt up to 1,149 ps (150), 487 of
                               4,528 pins; port skew passes
   Electrical                  slew over on 12 pins at ss (734 in run 05), worst
                               1.918 ns on the unbuffered scan_clk port net;
                               capacitance over on scan_clk and on SRAM dout pins
                               that drive long nets (up to 56.5 fF, 27.56)
   SDC, constrained,           pass
   exceptions, corners,
   parasitics
   ==========================  ========================================================

Project checks
--------------

.. table:: Own checks on the final database

   ======================  ===============================================  ========
   Check                   Result                                           Verdict
   ======================  ===============================================  ========
   make check-clock        insertion 4.310 ns wide, 4.312 narrow, 5.468     fail
                           shift; skew 0.815 ns in every mode; shortest
                           phase 6.061 ns
   make check-sram-order   input margin down to -0.269 ns, read margin      fail
                           down to -0.045 ns (ss) and -0.042 ns (ff)
   make check-scan         nine chains shifted, entering and leaving scan   pass
                           with the other clock stopped
   make check-reset-x      no control output unknown after reset            pass
   make check-floorplan    outline, utilization 43.8% over the L, notch,    pass
                           pins
   ======================  ===============================================  ========

Each bad variant failed as it must: the clock report on the placed database
(44.9 ns of insertion), the order check with the first macro delayed (input
margin -1.03 ns), and the scan simulation on the unstitched netlist.

Against run 05, the slew margins took the pins over their limit from 734 to
12, the clock report and port skew gained from the SRAM leaves hanging a
level higher (skew 0.815 ns against 1.42 ns on placement parasitics for tree
D), and the shortest phase now meets 6.0 ns. The SRAM clock order got worse
on one bank: routing moved the lane 1 coefficient bank's input leaf earlier
than its placement estimate, by 0.27 ns against its macro leaf.

Mutant survivors
----------------

Of the six survivors of the last draw, 93 is now caught by a check in the
config run. The other five leave every output port unchanged in all bench
runs, which the mutated netlist confirmed:

- 15 and 103 hold a lane clock gate open while the datapath is held. Every
  lane input is idle then and every register that matters is reloaded before
  use, so only power changes.
- 91 loads the far lane's write address one cycle off. The write pointer
  never changes in the cycle before a sample write, so the address is the
  same.
- 97 lets the NCO_FREQ write path act outside READY. Request and commit drop
  together, so the extra state only rewrites the same word.
- 109 keeps lane 0's stage valid bits through a flush. The accumulator they
  feed is reloaded by the next sweep's first tap before anything reads it.

Not fixed here
--------------

The tree check (a buffer between each clock port and the mux flops), the
clock slew at tt, the scan_clk port net, the small hold misses and the one
antenna net each need a change to the clock stage or an ECO round on the
routed database. The dsp_clk insertion and skew and the SRAM clock order need
a tree built by hand (run 04). None was attempted in this run.
