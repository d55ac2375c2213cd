.. ============================================================================
.. 09_tree_trials_global_route.rst : tree trials on global-route parasitics
.. ============================================================================

=================================================================
Run 09: tree trials on global-route parasitics, and the ECO round
=================================================================

Run 08 judged its tree on placement parasitics (4.08 ns of insertion) and
routed it to 5.12 ns. This run judged each tree on run 08's placed database
(``3_place.odb``, unchanged) after the clock stage, with global routing under
the routing stage's layer settings and ``estimate_parasitics
-global_routing``, at ss in wide mode. The figures come from
``flow/mondego_dec/clock_report.tcl`` with global routing (``make
judge-tree`` runs it on a build's clock stage). Each clock stage ran on 4
pinned threads. The ECO round was run on run 08's routed database (flow
variant base) on 4 threads.

Tree trials
-----------

The sink figures count the 4,001 register and macro clock pins below the
test mux. The first row is run 08's own clock stage, judged the same way.

.. table:: Trees on the placed run 08 design, global-route parasitics, ss

   =====  ==================================  =========  ======  ======  =========  ===========
   Trial  Change                              Insertion  Skew    99%     Beyond     Sinks over
                                              (ns)       (ns)    (ns)    0.5 ns of  0.24 ns
                                                                         the mean   of slew
   =====  ==================================  =========  ======  ======  =========  ===========
   H4     run 08's tree                       4.983      1.911   4.456   425        20
   T1     input leaves by macro edge (150     4.971      1.900   4.888   398        41
          um), tops of three mids within
          450 um, mids within 450 um
   T2     T1 with the input leaves below      4.544      1.475   4.315   324        12
          the macro leaf
   T3     T2 with each input leaf halfway     4.765      1.693   4.677   221        3
          between macro leaf and registers
   T4     T3 with a head buffer after each    4.686      1.667   4.594   275        3
          clock gate
   T5     T4 with groups split where they     4.351      1.282   4.281   400        6
          straddle a macro
   T5     the same tree, clock nets on met2   4.178      1.099   4.148   367        6
          to met4
   T5     the same tree, clock nets on met1   4.185      1.150   4.129   186        7
          to met4
   T6     T5 with the ring_clk builder        4.146      1.115   4.125   316        7
          buffering every 250 um (met1 to
          met4)
   T7     T5 with a ring_clk chain to the     4.341      1.311   4.139   362        not
          rate mux controller (met1 to                                              counted
          met4)
   =====  ==================================  =========  ======  ======  =========  ===========

The same lane 2 mid net came out at 0.11 pF in one global route and 0.5 pF
in another (T5 on met1 to met4 against T7), so differences of 0.15 ns or so
between trials lie within what global routing varies from one netlist to
the next.

What each trial showed:

- H4: the port-1 input leaf of each delay bank runs to three macro edges
  (0.49 pF routed in run 08); the latest sink is lane 1's delay bank clk1.
- T1: split by edge, the input leaves became light and came before the macro
  pin (up to 0.28 ns before it at ss on placement parasitics, even as
  clkbuf_2), which breaks the SRAM order of specification 6.5.
- T2: below the macro leaf the inputs follow the pin by 0.27 ns or more, but
  the macro leaf net runs to the three edges (0.43 pF) and the macro pins
  reach 0.85 ns of slew.
- T3: halfway placement shares that hop between two nets; macro pins back
  under 0.27 ns. The lane clock gates drive up to ten tops (0.43 to 0.51 ns
  of slew).
- T4: the gate drives one head buffer; the lanes come earlier.
- T5: a lane 2 mid in the 120 um channel between the lane 1 and lane 2
  macros was routed at 0.5 pF on met3 and met4. Opening met1 to met4 for
  clock nets took the worst sink 0.17 ns earlier.
- T6: the ring_clk builder's spacing made no difference to its slowest net
  (0.57 ns at ss on the level net that reaches the rate mux controller), and
  was not kept.

T7 tried a hand-built chain for ring_clk instead: the 17 rate mux controller
registers at the inner corner on six clkbuf_16 down the left leg and along
the bottom of the top band. The slowest ring_clk pin fell from 0.57 to
under 0.24 ns at ss and the clock pins over 0.24 ns from 111 to 89, but it
came after the release run had passed its clock stage and is not in the
flow.

The tree kept is T5 with clock nets on met1 to met4. The latest sinks are
now the SRAM input registers (a stage after the macro pin) and the earliest
the read-data registers (a stage ahead of it): the order of section 6.5
costs about a stage on each side.

ECO round on run 08's routed database
-------------------------------------

.. table:: ECO round on run 08 (base variant), figures from its log

   ===========================  ============================================
   Step                         Result
   ===========================  ============================================
   Hold before                  -0.526 ns worst over ss, tt, ff (SPEF of
                                each corner from the kit's extraction rules)
   Output ports meeting logic   scan_out[1], [5], [6], [7] buffered
   Delay cells                  133 in three rounds (75, 40, 18)
   Hold after, before routing   +0.030 ns; setup +0.984 ns unchanged
   Detailed routing             0 violations
   Antennas after routing       12 nets (sign-off's antenna check failed
                                the same 12)
   ===========================  ============================================

``repair_antennas`` after routing put in 275 diodes for those 12 nets and the
router started again from 4,962 violations. The round now puts one diode
beside each failing gate pin and routes only its net again, up to three
passes. Run again on the same database with that step:

.. table:: ECO round on run 08 with diodes by pin

   ========  ===============================  ===============================
   Pass      Gate pins over a rule            Router
   ========  ===============================  ===============================
   1         13 (12 nets)                     505 violations at the start, 0
                                              after four iterations
   2         2                                0
   3         0                                -
   ========  ===============================  ===============================

15 diodes in all. The round took 28 minutes on 4 threads, while two flow
runs shared the machine.
