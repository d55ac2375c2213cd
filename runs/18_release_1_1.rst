.. ============================================================================
.. 18_release_1_1.rst : release 1.1, built in one run
.. ============================================================================

==========================================================
Run 18: release 1.1, built in one run from an empty folder
==========================================================

``make signoff NUM_CORES=8 CPU_SET=0-7`` ran once, without a stop or a
restart, in a clean clone of commit 85f6bc2 with an empty build folder, on
8 threads pinned to cores 0 to 7. It took 3 hours 59 minutes, from 19:06:45 to 23:05:45 UTC,
and ended with **SIGNOFF PASS** (30 checks passed, the record among them).
Every project check passed but ``make check-clock``, the listed miss.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 252 s
   PASS  slack        75 of 75 items passed, 260 s
   PASS  clocks       24 of 24 items passed, 453 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mondego_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns 0.528265 (wide, ss)   hold_slack_ns 0.119996 (ff)
   port_skew_ns 0.4808                  clock_slew_ps 135.88
   power_mw 101.574                     ir_drop_pct 0.056
   cell_area_um2 531721.2               wire_length_um 3007150.8
   ...
   check-clock FAILED
   make: *** [Makefile:541: signoff] Error 1

The flow files that the stages read changed after release 1.0.1 (commit
f0dd8f3) only where the default build does not go: the placement checks'
congestion route, which CI's placement skips; the seven-stage tree of run
17 (``tree_repeat.tcl``, read only with ``MONDEGO_TREE=repeat``); and the
routing stage's pattern for that tree's nets. This run's placement DEF,
the final DEF of the base flow and the ECO round's final DEF equal run
16's line for line (header comments aside), and of the 154 figures in
sign-off's report all but the RTL simulation time are the same as run
16's. ``signoff.csv`` from run 15 passed the record check unchanged. Run
15's record (``15_release_1_0_1.rst``) gives the worst paths, and its
pictures show this layout.

.. table:: Stages of run 18

   ===============  ===========  ===============================================
   Stage            Minutes      Result
   ===============  ===========  ===============================================
   Synthesis        0.5
   Floorplan        0.4
   Placement        43.6         setup +0.780 ns wide, +2.347 narrow, +4.313
                                 shift, hold +0.505 ns (placement estimates)
   Clock stage      2.5
   Routing          105.5        detailed routing to 0 violations
   Final            3.2
   ECO round        31
   Sign-off         25.5
   Project checks   26.7
   ===============  ===========  ===============================================

Placement took 5.6 minutes longer than in run 16 while a CI trial used
cores 8 to 14 beside it; the result is the same.

Project checks
--------------

The next table gives the project checks that ``make signoff`` ran on the
ECO round's database.

.. table:: Project checks of run 18

   ====================  ======  ==============================================
   Check                 Result  Figures
   ====================  ======  ==============================================
   check-floorplan       pass    far-lane registers at most 52% of their path
   check-scan            pass    nine chains of 493 to 503 flops, each exact
   check-reset-x         pass
   check-clock           fail    insertion 4.772 ns wide, 4.781 narrow,
                                 5.111 shift, skew 1.721 ns, phase 6.435 ns;
                                 earliest far_data[31] (3.051 ns), latest
                                 lane 1's delay bank addr1_q[5]
   check-sram-order      pass    worst read margin +0.047 ns at ff, inputs
                                 0.183 ns after the pin at ff
   check-gates           pass    9 runs, 0 failed
   switch-sdf            pass    phase 6.523 ns (ss), 6.614 ns (ff), recovery
                                 1,647 cycles
   views                 pass    views and timing views checks
   ====================  ======  ==============================================

``make signoff`` exits with an error because ``make check-clock`` fails,
as the target is written to do for any failing project check.

Port paths
----------

``make port-paths`` (added after the release commit; a report, no check)
ran on this run's ECO database at commit a1c2e6f, one mode and corner a
session with the hand-off SPEF of that corner. The worst setup and hold slack
through each port group, in ns ("none": no timed path, as for ports held by
case analysis or timed by set_max_delay alone, or hold that the shift
mode's constraints leave out):

.. table:: Port paths, wide mode, worst setup / hold slack (ns)

   ==============  ==============  ==============  ==============
   Port group      ss              tt              ff
   ==============  ==============  ==============  ==============
   bb_i            4.216 / 0.837   5.186 / 0.403   5.560 / 0.243
   bb_q            4.339 / 0.799   5.237 / 0.386   5.600 / 0.233
   bb_valid        4.545 / 1.145   5.353 / 0.559   5.663 / 0.341
   dsp_rst_n       10.288 / none   11.690 / none   12.279 / none
   mod_data        3.950 / 4.596   2.958 / 5.913   2.519 / 6.456
   mod_tune        1.436 / 3.638   4.609 / 1.720   5.929 / 0.931
   ring_in_data    51.874 / 0.534  53.216 / 0.232  53.684 / 0.126
   ring_in_start   52.742 / 0.669  53.622 / 0.317  53.955 / 0.176
   ring_out_data   51.355 / 0.926  52.872 / 0.462  53.480 / 0.281
   ring_out_start  51.989 / 2.072  53.188 / 1.027  53.677 / 0.638
   ring_rst_n      12.043 / none   12.624 / none   12.872 / none
   scan_en         none / none     none / none     none / none
   scan_in         3.182 / 0.883   4.697 / 0.403   5.270 / 0.241
   scan_mode       none / none     none / none     none / none
   scan_out        3.319 / 1.244   4.649 / 0.712   5.232 / 0.468
   ==============  ==============  ==============  ==============

.. table:: Port paths, narrow mode, worst setup / hold slack (ns)

   ==============  ==============  ==============  ==============
   Port group      ss              tt              ff
   ==============  ==============  ==============  ==============
   bb_i            5.850 / 0.837   6.820 / 0.403   7.194 / 0.243
   bb_q            5.973 / 0.799   6.871 / 0.386   7.234 / 0.233
   bb_valid        6.179 / 1.145   6.987 / 0.559   7.297 / 0.341
   dsp_rst_n       10.278 / none   11.685 / none   12.275 / none
   mod_data        5.529 / 6.254   4.531 / 7.576   4.090 / 8.120
   mod_tune        4.661 / 3.652   7.837 / 1.728   9.159 / 0.938
   ring_in_data    51.874 / 0.534  53.216 / 0.232  53.684 / 0.126
   ring_in_start   52.742 / 0.669  53.622 / 0.317  53.955 / 0.176
   ring_out_data   51.355 / 0.926  52.872 / 0.462  53.480 / 0.281
   ring_out_start  51.989 / 2.072  53.188 / 1.027  53.677 / 0.638
   ring_rst_n      12.043 / none   12.624 / none   12.872 / none
   scan_en         none / none     none / none     none / none
   scan_in         4.716 / 0.883   6.231 / 0.403   6.804 / 0.241
   scan_mode       none / none     none / none     none / none
   scan_out        4.853 / 1.244   6.183 / 0.712   6.766 / 0.468
   ==============  ==============  ==============  ==============

.. table:: Port paths, shift mode, worst setup / hold slack (ns)

   ==============  ==============  ==============  ==============
   Port group      ss              tt              ff
   ==============  ==============  ==============  ==============
   bb_i            17.627 / 0.902  18.459 / 0.507  18.819 / 0.322
   bb_q            17.787 / 0.863  18.530 / 0.490  18.873 / 0.312
   bb_valid        17.956 / 1.173  18.625 / 0.642  18.922 / 0.406
   dsp_rst_n       2.923 / none    7.709 / none    9.731 / none
   mod_data        11.223 / none   12.217 / none   12.606 / none
   mod_tune        16.369 / 0.841  17.842 / 0.453  18.488 / 0.271
   ring_in_data    46.874 / 0.534  48.216 / 0.232  48.684 / 0.126
   ring_in_start   47.742 / 0.669  48.622 / 0.317  48.955 / 0.176
   ring_out_data   46.355 / 0.926  47.872 / 0.462  48.480 / 0.281
   ring_out_start  46.989 / 2.072  48.188 / 1.027  48.677 / 0.638
   ring_rst_n      8.322 / none    10.457 / none   11.394 / none
   scan_en         none / none     none / none     none / none
   scan_in         16.449 / 0.883  17.964 / 0.403  18.537 / 0.241
   scan_mode       none / none     none / none     none / none
   scan_out        16.586 / 1.244  17.916 / 0.712  18.499 / 0.468
   ==============  ==============  ==============  ==============

The capture registers (u_capture) take mod_data on the falling edge of
dsp_clk, so the mod_data hold margin (4.596 ns at ss, 6.456 ns at ff in
wide mode) does not sit against the tree's insertion. The least hold margin
at a port is on ring_in_data at ff (+0.126 ns), the least setup margin on
mod_tune in wide mode at ss (+1.436 ns). In wide and narrow mode scan_in
and scan_out show timed paths although scan_en is held low; they were not
traced.

What was not run or stays open
------------------------------

- ``make check-clock`` fails (insertion and skew, above), and
  ``signoff/pending`` keeps the row after the three structures (runs 07
  to 15, 14 and 17).
- No other thread count was tried.
