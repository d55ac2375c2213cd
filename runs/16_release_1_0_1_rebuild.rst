.. ============================================================================
.. 16_release_1_0_1_rebuild.rst : release 1.0.1 rebuilt in one run
.. ============================================================================

=====================================================================
Run 16: release 1.0.1, rebuilt in one run from an empty build folder
=====================================================================

``make signoff NUM_CORES=8 CPU_SET=0-7`` ran once, without a stop or a
restart, in a clean clone of commit f0dd8f3 with an empty build folder, on
8 threads pinned to cores 0 to 7. It took 3 hours 42 minutes from 14:32 to 18:14 UTC and
ended with **SIGNOFF PASS** (30 checks passed, the record among them).
Every project check passed but ``make check-clock``, the listed miss.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 233 s
   PASS  slack        75 of 75 items passed, 236 s
   PASS  clocks       24 of 24 items passed, 394 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mondego_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns 0.528265 (wide, ss)   hold_slack_ns 0.119996 (ff)
   port_skew_ns 0.4808                  clock_slew_ps 135.88
   power_mw 101.574                     ir_drop_pct 0.056
   cell_area_um2 531721.2               wire_length_um 3007150.8
   ...
   check-clock FAILED
   make: *** [Makefile:541: signoff] Error 1

Flow files at f0dd8f3 equal those of commit 5d92750, from which run 15's
layout came after its two restarts at the routing stage. The final DEF of
the ECO round (``eco/6_final.def``) is the same as run 15's, line for line
once its header comment is left out, so run 15's figures, pictures and
worst paths (``15_release_1_0_1.rst``) stand for this run, and
``signoff.csv`` from run 15 passed the record check unchanged.

.. table:: Stages of run 16

   ===============  ===========  ===============================================
   Stage            Minutes      Result
   ===============  ===========  ===============================================
   Synthesis        0.5
   Floorplan        0.3
   Placement        38           setup +0.780 ns wide, +2.347 narrow, +4.313
                                 shift, hold +0.505 ns (placement estimates)
   Clock stage      2.3
   Routing          103          detailed routing to 0 violations (the last 41
                                 in lane 0, as in run 15)
   Final            3
   ECO round        27.5         12 nets routed again, 1 buffer, 104 and 3 hold
                                 cells, electrical check passed at ss, tt, ff
   Sign-off         24
   Project checks   24
   ===============  ===========  ===============================================

Project checks
--------------

The next table gives the project checks that ``make signoff`` ran on the
ECO round's database.

.. table:: Project checks of run 16

   ====================  ======  ==============================================
   Check                 Result  Figures
   ====================  ======  ==============================================
   check-floorplan       pass    far-lane registers at most 52% of their path
   check-scan            pass    nine chains of 493 to 503 flops, each exact
   check-reset-x         pass
   check-clock           fail    insertion 4.772 ns wide, 4.781 narrow,
                                 5.111 shift, skew 1.721 ns, phase 6.435 ns;
                                 earliest far_data[31], latest lane 1's
                                 delay bank addr1_q[5]
   check-sram-order      pass    worst read margin +0.047 ns at ff, inputs
                                 0.183 ns after the pin at ff
   check-gates           pass    9 runs, 0 failed
   switch-sdf            pass    phase 6.523 ns (ss), 6.614 ns (ff), recovery
                                 1,647 cycles
   views                 pass    views and timing views checks
   ====================  ======  ==============================================

``make signoff`` exits with an error because ``make check-clock`` fails,
as the target is written to do for any failing project check.

Before and after
----------------

The next table compares run 15, the first build of release 1.0.1, with
this run.

.. table:: Run 15 and run 16

   =======================  ======================  ======================
   Item                     Run 15                  Run 16
   =======================  ======================  ======================
   Commit                   ad4c781, restarted at   f0dd8f3, one run
                            routing at c3059d1 and
                            5d92750
   Verdict of make signoff  SIGNOFF FAIL (record    SIGNOFF PASS
                            only, against run 11's
                            figures)
   Setup (wide, ss)         +0.528 ns               +0.528 ns
   Hold (ff)                +0.120 ns               +0.120 ns
   Port skew                0.481 ns                0.481 ns
   Clock slew (tt)          136 ps                  136 ps
   DRC, LVS, antenna        0, pass, pass           0, pass, pass
   IR drop, power           0.056%, 101.57 mW       0.056%, 101.57 mW
   Cell area, wire length   531,721 um2,            531,721 um2,
                            3,007,150 um            3,007,150 um
   check-clock insertion,   4.772 / 4.781 ns,       4.772 / 4.781 ns,
   skew                     1.721 ns                1.721 ns
   Other project checks     pass                    pass
   Threads, build           8, one folder,          8, one folder, one run
                            restarted twice
   =======================  ======================  ======================

What was not run or stays open
------------------------------

- ``make check-clock`` fails (insertion and skew, above), and
  ``signoff/pending`` keeps the row.
- No other thread count was tried.
