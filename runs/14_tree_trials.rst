.. ============================================================================
.. 14_tree_trials.rst : dsp_clk tree trials judged on placement
.. ============================================================================

=====================================================================
Run 14: two dsp_clk tree structures judged on the placed database
=====================================================================

The four-stage tree of specification 6.6 (trunk, head, cloned clock gate or
a clock buffer in its place, leaf) was built by the clock stage on a placed
database of release 1.0.1's flow and judged with ``make judge-tree``, which
reads the tree with global-route parasitics at ss in wide mode. The placed
database came from a development build whose far-lane step took the first
driver as the fan-in (commit 836de58 traces through buffers), so some
far-lane registers stand elsewhere than in release 1.0.1; its other
placement scripts equal that commit's. Each trial ran the clock stage without
timing repair (``MONDEGO_TREE_ONLY=1``) on one thread, about three minutes,
and the judge about five. None was routed.

The trials are one structure with three groupings. The builder is
``flow/mondego_dec/tree_four.tcl``, used by the clock stage with
``MONDEGO_TREE=four`` (trial C as committed). Trials A and B and a first run
of C were made with the same procedures edited into ``tree.tcl`` of a scratch
checkout. That first run of C gave 4.887 ns and 1.893 ns, with two leaves
and one head more in lane 2 than the run from the committed builder in the
table; the difference was not traced.

.. table:: Trials of the four-stage tree (ss, wide, global-route parasitics)

   =====  ======================================  =========  ======  ======  ========
   Trial  Grouping                                Insertion  Skew    Phase   Clones,
                                                  (ns)       (ns)    (ns)    heads
   =====  ======================================  =========  ======  ======  ========
   A      leaves of 20 within 300 um, clones of   5.563      2.536   6.210   42, 24
          3 leaves within 300 um, heads of 6                                 (lane 0)
          clones within 450 um, every group
          split where it straddles a macro
   B      as A, clones of 4 and heads of 6        5.621      2.621   5.783   22, 4
          without a span limit and without the                               (lane 0)
          macro split
   C      leaves within 400 um, clones of 4       4.857      1.844   6.006   21, 4
          within 600 um, heads of 6 within                                   (lane 0)
          1,200 um
   =====  ======================================  =========  ======  ======  ========

The next table gives the stages of trial C to its latest sink, a lane 2
register, and to its earliest, a far-lane sample register, as the judge
printed them for the committed builder (arrival at each driver's output from
the clk_a pin).

.. table:: Trial C, stages to the latest and the earliest sink

   ==========================  ===========  ==============  ==============
   Stage                       Cell         Latest sink     Earliest sink
   ==========================  ===========  ==============  ==============
   Port buffer to test mux     (as run 11)  1.060 ns        1.060 ns
   Trunk                       clkbuf_16,   +0.483 ns       +0.314 ns
                               clkbuf_4
   Pads of the early branch    3 clkbuf_16  -               +0.694 ns
   Head                        clkbuf_16    +2.030 ns       +0.371 ns
   Clone (or clock buffer)     sdlclkp_4,   +0.780 ns       +0.354 ns
                               clkbuf_4
   Leaf and sink               clkbuf_16    +0.499 ns       +0.213 ns
   Sink                                     4.857 ns        3.013 ns
   ==========================  ===========  ==============  ==============

Cause
-----

The trunk of a lane drives every head of that lane from beside the root. In
trial A the macro split and the span limits cut each lane into 19 to 24
heads, so the trunk net crossed the whole lane (2.8 ns from trunk to head
output). Without the limits (B), the clones spread so far that each head and
clone net was long. Trial C still has three or four heads on one trunk 1.3 mm from
lane 2, and the head stage takes 2.0 ns with the wire to it. The review's
estimate (3.62 ns on placement) counted one head at the far end of a
single-load trunk; no grouping of four stages gives that, because 640
registers over a lane's 0.6 by 1.0 mm need more heads than one trunk can
drive over 1.3 mm. The leaves were also split into 72 to 89 per lane where
the plan counted about 38, because the bank registers lie along the macro
edges.

Gates at the root
-----------------

The second structure keeps the ten-stage tree of release 1.0.1
(``tree.tcl``) with two changes (``flow/mondego_dec/tree_root.tcl``, used with
``MONDEGO_TREE=root``). Each clock gate and its head buffer stand beside
their trunk buffer at the root, so that the head buffer, not the gate,
drives the long wire to the branch. The input leaves of each SRAM port hang
on the bank mid beside the macro leaf, a stage higher than before, which
removes the input leaf from the latest path (the order of specification 6.5
then rests on the leaves' loads). It was judged once (trial R1), like the
trials above, without its own review.

.. table:: Trial R1, stages to the latest and the earliest sink

   ==========================  ===========  ==============  ==============
   Stage                       Cell         Latest sink     Earliest sink
   ==========================  ===========  ==============  ==============
   Port buffer to test mux     (as run 11)  1.017 ns        1.017 ns
   Trunk                       clkbuf_4     +0.272 ns       +0.272 ns
   Clock gate                  sdlclkp_4    +0.334 ns       +0.334 ns
   Head buffer (long wire)     clkbuf_16    +0.563 ns       +0.563 ns
   Top                         clkbuf_16    +0.758 ns       +0.477 ns
   Bank mid (read mid)         clkbuf_16    +1.173 ns       +0.283 ns
   Macro leaf                  clkbuf_16    +0.901 ns       -
   Sink                                     5.018 ns        2.947 ns
                                            (lane 1 delay   (lane 1 read
                                            bank clk1)      register)
   ==========================  ===========  ==============  ==============

Trial R2 then gave each port's input leaves mids of their own (at most five
leaves within 450 um), level with the macro leaf, under the tops. This is
the builder as committed.

.. table:: Trials of the tree with gates at the root (ss, wide, global-route parasitics)

   =====  ======================================  =========  ======  ======  ==============
   Trial  Bank leaves                             Insertion  Skew    Phase   Sinks beyond
                                                  (ns)       (ns)    (ns)    0.5 ns of the
                                                                             mean
   =====  ======================================  =========  ======  ======  ==============
   R1     input leaves on the bank mid with the   5.018      2.071   6.239   348
          macro leaf
   R2     input leaves on mids of their own       4.240      1.197   6.352   277
   =====  ======================================  =========  ======  ======  ==============

R2's latest sink is a lane 0 delay bank input register (4.240 ns: trunk
0.267, gate 0.334, head 0.525, top 1.107, input mid 0.591, input leaf
0.395 ns after the test mux at 1.019 ns), and its earliest a CIC register
(3.043 ns, behind three pad buffers). The top after the head's long wire
takes 1.1 ns, which is where the distance now costs.

In R1 the gate at the root takes 0.33 ns, against 0.90 ns in run 11, and the bulk
of the sinks came closer together than in any earlier trial (mean 3.494 ns,
99% by 4.050 ns, 348 of 3,997 sinks beyond 0.5 ns of the mean, against 1,141
in trial C). The latest sinks are now the macro clock pins: a bank mid that
drives the macro leaf and the input leaves along the macro's edges carries
a long net (1.17 ns), and the macro leaf behind it 0.90 ns. The balance then
chose clkbuf_4 for every trunk.

Result and next step
--------------------

No trial was routed. The four-stage structure misses the insertion bound by
about 1.4 ns when judged. The gates at the root gave 4.240 ns and 1.197 ns
(R2), close to what run 11's tree T5 gave when judged the same way in run 09
(4.18 to 4.35 ns, 4.432 ns routed), so it is no better than the released
tree. Its cost has moved into the first stage after the long wire. With the
trees of runs 07 to 13 these are three structures, none reviewed as a
whole but the four-stage one, and the insertion and skew bounds stay open
in ``signoff/pending``. A repeater halfway along the head's wire, and the
balance on global-route parasitics, are the next trial.
