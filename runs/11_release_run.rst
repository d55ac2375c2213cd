.. ============================================================================
.. 11_release_run.rst : release run, routed tree T5 with the two-round ECO
.. ============================================================================

=====================================================================
Run 11: release run, routed tree T5 and the two-round ECO, signed off
=====================================================================

``make signoff`` ran from an empty build folder at commit bdfac04 on 8
pinned threads (cores 0 to 7) with tree T5 of run 09 (input leaves halfway
between macro leaf and registers, clock nets on met1 to met4), hold repair
by delay cells at global routing (141 cells, margin 0.10 ns) and the
two-round ECO of that commit. Synthesis took 1 minute, placement 42 (global
28, repair 14), the clock stage 2, global routing with antennas and hold 10,
detailed routing 45 (0 violations, one antenna net left by the flow's own
check), the final stage 4 and the ECO round about 25.

Sign-off of that ECO round found four faults (below). They were mended in
the ECO script (commit a7318d0) and in the SDF netlist writer (commit
e1cb990). A second checkout, cloned at a7318d0, took the build folder of the first
up to the final stage (every stage stamp equal by content, so nothing before
the ECO ran again) and ran ``make signoff`` from the ECO round on, on 7
pinned threads (cores 8 to 14); it pulled e1cb990 during its ECO round,
which changed only the SDF netlist writer that ``make switch-sdf`` reads
later. Its ECO took 42 minutes with the
extractions, sign-off 24 (DRC 19 of them). The layout signed off is that
second ECO round's (flow variant eco). The pending list was then emptied of
sign-off's own rows, and ``signoff run --record`` on the same database
(commit 871580e) renewed ``runs/signoff.csv``.

.. figure:: 11_final_units.png

   The routed layout of this run, cells by unit (``make pictures RUN="Run 11"``).

Results by class
----------------

Timing is the worst over wide, narrow and shift at ss, tt and ff.

.. table:: ``signoff run`` on the routed database (base), the first ECO round (bdfac04) and the second (a7318d0)

   ==============  =======================  =======================  =======================
   Class           Routed (base)            First ECO round          Second ECO round
   ==============  =======================  =======================  =======================
   Setup           -0.122 ns, one lane 2    +0.997 ns                +0.998 ns (wide, ss)
                   endpoint behind a
                   4.6 ns slew
   Hold            +0.039 ns                +0.120 ns                +0.120 ns (ff)
   Port skew       0.512 ns at ss (0.5)     0.470 ns                 0.470 ns
   Clock slew      417 ps at tt (150), the  121 ps                   121 ps
                   rate mux controller
   Electrical      97 slew pins at ss,      56 slew pins at ss,      pass
                   worst 4.596 ns; 2        worst 2.368 ns; 1
                   capacitance pins         capacitance pin
   Antenna         1 net (net11892, met1    2 nets (net11892 and     pass
                   side ratio 1,452         net11956, 942 on met2)
                   against 400)
   Others          pass                     pass                     pass: design, bench,
                                                                     coverage, mutants,
                                                                     size, structure,
                                                                     equiv, rtl, gatesim,
                                                                     crossings, placement,
                                                                     macros, grid, routing,
                                                                     parasitics, corners,
                                                                     sdc, constrained,
                                                                     exceptions, power
                                                                     100.3 mW, IR 0.056%,
                                                                     DRC 0, LVS, goals
   ==============  =======================  =======================  =======================

The verdict of that run was FAIL only because the
pending list still held rows for slack, clocks and electrical, under which
nothing failed, and because ``runs/signoff.csv`` held run 06's figures. With
those rows gone, ``signoff run --record`` on the same database gave SIGNOFF
PASS (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), and ``signoff run --release`` at commit a5cbedc gave
SIGNOFF PASS with the release bars (30 checks passed; frozen, rebuilt, levels and faults not applicable).

A rebuild from an empty build folder at commit 190da1c (release 1.0) was
run later as run 12 and failed sign-off on the electrical class: a far-lane
broadcast net that this run's second round passed by chance stayed 18 ps
over the slew limit there.

Excerpt of ``signoff run --release`` at commit a5cbedc (one line a check):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  crossings    9 of 9 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  placement    4 of 4 items passed, 246 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   28 of 28 items passed, 252 s
   PASS  corners      15 of 15 items passed, 253 s
   PASS  slack        75 of 75 items passed, 253 s
   PASS  macros       7 of 7 items passed, 312 s
   PASS  constrained  26 of 26 items passed, 431 s
   PASS  clocks       24 of 24 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 431 s
   PASS  sdc          35 of 35 items passed, 432 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  power        5 of 5 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  gatesim      18 of 18 items passed, 526 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 627 s
   PASS  lvs          10 of 10 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1312 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mondego_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The faults of the first ECO round
---------------------------------

- A lane 2 net (``lanes[2].u_lane/_09961_``, a nand3_4 with three loads
  216 um apart) was routed over about 1.5 mm round the lane 2 macros:
  360 fF and 2.37 ns of slew. repair_design judges wires by estimate
  (EST-0027 in the round's log) and could only resize the driver. Routing
  it again in the first round gave the same route (360 fF on the round's
  extraction); the second round gave it a buffer halfway, which passed.
- A 1.36 mm net from a flow repair buffer carried 51 antenna diodes of the
  routing stage and was 20 ps over the slew limit at each of them. It lost
  its diodes and got a buffer halfway; the antenna passes found nothing on
  it afterwards.
- The antenna passes judged only nets that the round had routed again, so
  net11892 (left by the routing stage) and net11956 stayed. Judging every
  signal net, the first round put in ten diodes in three passes (net11892
  took three before its met1 ratio fell under the rule), and the second
  round found none.
- ``make switch-sdf`` stopped on the interconnect delays to the round's
  diodes, which the netlist without physical cells leaves out; it drops them
  now, as it did for the flow's own diodes.

Own checks
----------

.. table:: The project's checks on the second ECO round's database

   =====================  ====================================================  ======
   Check                  Figures                                               Result
   =====================  ====================================================  ======
   make check-floorplan   utilization over the L 44.1%, pins, notch, SRAMs      pass
   make check-scan        nine chains, each exactly its stitched length         pass
                          (493 x 7, 494, 503)
   make check-reset-x     no unknown control output after reset                 pass
   make check-clock       insertion 4.432 ns wide, 4.425 narrow, 4.817 shift;   fail
                          skew 1.436 ns; shortest phase 6.485 ns
   make check-sram-order  worst margins at ss: read 0.055 ns, input 0.235 ns;   pass
                          at ff: read 0.024 ns, input 0.084 ns, every input
                          pin at least 0.183 ns after the macro pin (0.1)
   make check-gates       nine bench runs with probes in the four gate cells,   pass
                          0 failed
   make switch-sdf        four switches each way, seed 1: recovery at most      pass
                          1,647 cycles; shortest phase 6.525 ns at ss,
                          6.612 ns at ff
   make views             GDS, abstract LEF, both netlists, SPEF at ss, tt      pass
                          and ff, nine Liberty models and three mode SDCs
                          written, each read back by the views checks
   =====================  ====================================================  ======

The clock report's skew runs from the front end's earliest register
(2.996 ns at ss) to the lane 2 delay bank's input registers (4.432 ns),
which the SRAM clock order puts a stage after the macro pin on purpose
(specification 6.5 and 6.6); sign-off's port skew, over the registers on
port paths, is 0.470 ns. The insertion and skew bounds of the specification
stay missed after the three tree designs of runs 07 and 09, and stand in
``signoff/pending`` as a project row.

The clock report prints the stages of its latest and earliest sinks' clock
paths since commit eb61fb7; the stage table
of specification 6.6 comes from that report, run once by hand on this run's
database in wide mode with the ss parasitics of ``make views``. Its other
figures equal those of ``make check-clock`` above.

Noticed
-------

- The flow's ``check_antennas`` after detailed routing and sign-off's
  antenna check agree on net11892, but the routing stage's own antenna
  repair (at global routing) did not mend it. Its met1 area ratio (290 on
  the register's gate) means a met1 run of roughly 300 um on that pin, which
  only detailed routing makes.
- net11892 already had eight diodes within 4 um of the failing pin, and its
  required ratio stayed at the no-diode 400 through two more; only the third
  diode of the round cleared it. The likely cause, not examined further, is
  that the router joins such diodes to the net above met1, so that they do
  not share the gate's met1 piece.
- The pictures of this run were drawn from the second round's database by
  ``make pictures`` in the second checkout.
