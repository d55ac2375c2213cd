.. ============================================================================
.. 08_routed_tree_by_hand.rst : routed layout of the hand-built tree
.. ============================================================================

====================================================
Run 08: routed layout of the hand-built dsp_clk tree
====================================================

``make eco`` ran from an empty build folder on 8 pinned cores with the unit
regions of placement (front end, combine, ring node and one region per
lane), the SRAM registers packed at their pins, the tree of run 07 (H4),
hold repair at ss, tt and ff in the clock stage, and slew and capacitance
repair with the antenna step after global routing. Placement took 49 min,
the clock stage 3 min, global routing with antennas 12 min, detailed
routing 25 min (0 violations) and the final stage 8 min. ``signoff run
signoff/mondego_dec.toml -D variant=base --record`` then judged the routed
database (flow variant base) on 5 cores, and the project's checks ran on
the same database.

.. figure:: 08_final_units.png

   The routed layout of this run, cells by unit (``make pictures``).

The ECO round (``make eco``'s last step) was stopped after 110 minutes.
``repair_timing -hold`` legalized the whole design after each of its first
30 buffers (about 40 s each), for 69 endpoints at -0.526 ns. Global routing's
own timing repair had shown the same behaviour on 55 endpoints (30 minutes
for ten), which is why that repair is now skipped. The round was seen to work
on run 06's database (6 hold buffers, 0 router violations, 23 min).

Results by class
----------------

.. table:: Checks of the whole run (routed database, before the ECO round)

   =====================  =========================================================
   Class                  Result
   =====================  =========================================================
   Function, gatesim,     pass (coverage, mutants, bench, equivalence, crossings,
   equivalence, layout    placement, macros, grid, routing, DRC 0, LVS, power
                          97.8 mW, IR 0.056%, SDC checks)
   Antenna                pass (6 nets left by the flow's own check, none by
                          sign-off's)
   Setup                  met everywhere, worst +0.985 ns (wide, ss)
   Hold                   -0.534 ns ss, -0.403 tt, -0.236 ff
   Clocks                 the port buffers pass the tree check; clock slew at tt
                          727 ps worst, 21 of 4,528 pins (487 in run 06); port skew
                          0.958 ns at ss (0.5)
   Electrical             27 slew pins at ss, worst 4.155 ns on one lane 2 net;
                          scan_out[7] without a buffer
   =====================  =========================================================

.. table:: Own checks on the routed database

   ========================  ===========================================  ======
   Check                     Figures                                      Result
   ========================  ===========================================  ======
   make check-clock          insertion 5.117 ns wide, 5.109 narrow,       fail
                             5.385 shift; skew 2.101 ns; shortest phase
                             6.185 ns
   make check-sram-order     read margin down to +0.041 ns (ss), input    pass
                             +0.029, data +0.138 (ff)
   make switch-sdf           shortest phase 6.590 ns, recovery at most    pass
                             1,647 cycles, ss and ff
   make check-scan           chains 0 to 4 and 6 to 8 exact, chain 5      fail
                             does not shift
   make views                every view written and read back             pass
   check-floorplan,          pass                                         pass
   check-reset-x,
   check-gates
   Bad variants              check-clock-bad, check-sram-order-bad fail   seen
                             as required
   ========================  ===========================================  ======

Cause
-----

Placement parasitics had given 4.08 ns of insertion and 1.14 ns of skew
after the clock stage. Routing added 1 ns on the worst branch. The lane 1
top buffer that feeds its delay bank's port-1 mid drives 0.64 pF (0.96 ns of
slew at ss), and the port-1 input leaf 0.49 pF with 16 antenna diodes on it,
since the port's nine input pins lie on three edges of the macro (addr1[0]
on the top, addr1[1:3] and csb1 on the right, addr1[4:7] on the bottom).
The same late leaves break hold on the shift paths into those registers,
which is why chain 5 does not shift, and on the paths from the read-data
registers, clocked a leaf stage early, straight into the delay bank's input
registers.

Open
----

- The port-1 input leaves must be split by macro edge, top nets capped by
  wire length, and the clock nets kept free of diodes (jumpers instead).
- Hold on the routed database needs a repair that inserts its buffers in one
  pass and legalizes once (delay cells by ``insert_buffer`` on the failing
  pins), so that the ECO round ends in minutes.
- The shortest phase is met; insertion, skew and clock slew are not.
