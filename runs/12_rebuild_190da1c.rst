.. ============================================================================
.. 12_rebuild_190da1c.rst : rebuild of release 1.0, electrical fail
.. ============================================================================

=====================================================================
Run 12: rebuild of release 1.0 at commit 190da1c, SIGNOFF FAIL
=====================================================================

``make signoff`` ran from a clean clone of commit 190da1c (release 1.0) with
an empty build folder, on 8 threads pinned to cores 0 to 7. It took 202
minutes and ended with SIGNOFF FAIL on one class. Its build folder was not
kept, so the figures here are those of its sign-off and check reports as
they were taken from that run, and no picture was drawn.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
     fail slew/wide/ss_100C_1v60: 52 pins over; worst ANTENNA_4799/DIODE 1.518 ns (at most 1.5)
     (the same in narrow and shift)
   SIGNOFF FAIL mondego_dec (not signed off): 28 passed; failed: electrical

Cause
-----

The 52 pins lie on net11848, one branch of ``lane_sample_data[81]``. Its
driver is the far-lane sample register ``u_fir_control/far_data[17]``, the
register that carries the sample broadcast to lane 2 one edge later. The
placer had put it, with its repair buffer wire11852, at its fan-in near
(1079, 664) um beside the near lanes, and it drove about 1.39 mm across to a
hold cell of global routing (``grt_hold_10112866``, near (1960, 1148) um) in
front of lane 2's delay bank register ``din0_q[17]``. The routing stage's
antenna repair had put 51 diodes on the net. Run 11's first ECO round had
found a net of the same kind (1.36 mm, 51 diodes, 20 ps over).

The ECO round missed it. Its list of nets over a limit was read after
``repair_design``, which resized five drivers and judged the changed nets by
wire-load estimate (EST-0027), so only the lane 2 net ``_09961_`` was named
and routed again, and the second round did not name net11848 either. Run
11's second checkout passed the same net by chance of its routing.

Figures
-------

Every other sign-off class passed, and the project checks gave what run 11
gave. The next table compares the two.

.. table:: Run 11 (release 1.0 as stated) and this rebuild of it

   =======================  ======================  ======================
   Item                     Run 11                  Run 12
   =======================  ======================  ======================
   Verdict                  SIGNOFF PASS            SIGNOFF FAIL
   Electrical               pass                    52 slew pins per mode,
                                                    worst 1.518 ns (1.5)
   Setup (wide, ss)         +0.998 ns               +0.985 ns
   Hold (ff)                +0.120 ns               +0.121 ns
   Port skew                0.470 ns                0.473 ns
   Clock slew (tt)          121 ps                  121 ps
   DRC, LVS                 0, pass                 0, pass
   IR drop                  0.056%                  0.056%
   Power                    100.3 mW                100.26 mW
   check-clock insertion    4.432 / 4.425 ns        4.425 / 4.417 ns
   (wide / narrow)
   check-clock skew         1.436 ns                1.426 ns
   switch-sdf phase         6.525 / 6.612 ns        6.527 / 6.611 ns
   (ss / ff), recovery      1,647 cycles            1,647 cycles
   Other project checks     pass                    pass (floorplan, scan,
                                                    reset-X, SRAM order at
                                                    ss and ff, clock gates,
                                                    views)
   =======================  ======================  ======================

Fix
---

Release 1.0.1 (run 13) mends the cause in three places.

- Placement moves the far-lane registers (``far_data``, ``far_address``,
  ``far_write``), each with the cells that feed only it, to the middle of
  their path round the inner corner, and ``make check-floorplan`` holds each
  one there. ``repair_design`` then buffers every net longer than 400 um
  before routing.
- The ECO round takes its list of nets over a limit from the extracted
  parasitics before ``repair_design``, adds those still over after it, and
  fails the stage if any pin is over a slew, capacitance or fanout limit on
  its own result, extracted at ss, tt and ff.
- The release is one build from an empty folder on one thread count.
