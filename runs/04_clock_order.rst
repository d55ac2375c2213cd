.. ============================================================================
.. 04_clock_order.rst : clock muxes, SRAM leaves and the flow's bb_clk
.. ============================================================================

======================================================
Run 04: clock muxes, SRAM leaves and the flow's bb_clk
======================================================

The clock stage was rerun on a new placement (``make place`` and ``make cts``
on 4 to 8 pinned cores, 2.5 to 6 min a tree) after three changes, with four
trial trees on copies of the same placement. The figures come from
``flow/mondego_dec/clock_report.tcl`` and ``flow/mondego_dec/sram_order.tcl``
in wide mode at ss_100C_1v60 on placement parasitics, the order check at
ff_n40C_1v95 as well.

Clock muxes
-----------

The four AND and OR cells of the two muxes took 1.41 ns of the 4.97 ns
insertion in run 03. Both muxes are now two gating NAND cells and a combining
NAND cell, which give 0.50 ns rise and 0.52 ns fall for the pair at ss (0.26 ns
input slew, 30 fF load) against 1.04 and 1.55 ns. With the buffer of fanout
one that the builder put after each clock gate removed as well, the tree of
run 03's script came to 4.31 ns of insertion (trial A).

Flow SDC
--------

The repair after the tree had seen the baseband outputs 24.6 ns late and
added 112 hold buffers there. The flow SDC made bb_clk three generated clocks
while both corners were loaded, and their latency mixed the corners. bb_clk
now has no clock of its own in the flow, and the outputs count from the port's
arrival. The repair after the tree found no setup violation, and no hold
buffer went to the baseband outputs.

SRAM clock order
----------------

The new check of specification 6.5 failed on trial A at both corners: each
bank's input registers were clocked up to 0.58 ns before the macro pin, since
run 03 had put both clock pins on the bank's busiest leaf, whose slew made the
macro late. The read order held within 0.03 ns.

Each macro first got three sibling leaves on the net above its read-data
registers' main leaf, for those registers, its two clock pins and its input
registers. The macro and input leaf cells are chosen from the clkbuf cells so
that the macro comes at least 0.12 ns after the last read-data register and
the input registers as long after the macro. Delay cells and cells weaker than
clkbuf_4 were tried (trials B and C, with and without resizing every leaf
towards a common target) and cost the phase bound and up to 2.2 ns of skew,
so they were dropped (trial D).

The path report of trial D showed the earliest registers on a net one level
above the leaves, beside that level's buffers. Seventeen such registers move
onto leaves of their own (E1). The SRAM leaves came one after another below
an ordinary leaf's net and ended 0.4 to 0.5 ns after the other leaves, so
they now hang one level higher (E3), and each bank's 64 or 32 read-data
registers are split over two leaves by height, which makes the read leaves
faster (E4).

.. table:: Trees on the same placement (ss, wide; order margins at ss)

   ===================  =========  =======  ========  ===========  ===========  =====
   Trial                Insertion  Skew     Shortest  Input order  Read order   Hold
                        (ns)       (ns)     phase     (worst, ns)  (worst, ns)  bufs
   ===================  =========  =======  ========  ===========  ===========  =====
   Run 03               4.97       0.82     6.36      not checked  not checked  112
   A: NAND muxes        4.31       0.86     6.05      -0.58        -0.03        97
   B, C: delay cells    5.59       2.13     5.87      -0.05        +0.02        525
   D: three leaves      4.87       1.42     5.996     -0.13        -0.04        299
   E1: leaf depth       4.87       1.23     5.996     -0.13        -0.04        292
   E3: a level up       4.46       0.84     5.994     -0.13        -0.03        148
   E4: split read leaf  4.46       0.96     5.994     -0.045       -0.019       146
   ===================  =========  =======  ========  ===========  ===========  =====

E4 is the stage as committed. At ff its worst margins are -0.020 ns (input,
wmask0_q of the lane 1 coefficient bank) and -0.023 ns (read, lane 2
coefficient bank). Trial D was routed as well and went through a whole
sign-off run (run 05).

Open
----

Insertion (4.46 ns against 3.5), skew (0.96 ns against 0.6), the shortest
phase (5.994 ns against 6.0) and the SRAM clock order (-0.045 ns against 0)
are missed on placement parasitics. The builder's lane trees take four levels
of about 0.45 ns each at ss below a trunk of 0.5 to 0.65 ns and a clock gate
of 0.55 ns, so 3.5 ns needs a tree built by hand with fewer, stronger levels.
The phase loss of about 0.67 ns comes from rise and fall differences summed
over about ten stages. Neither was attempted in this run.
