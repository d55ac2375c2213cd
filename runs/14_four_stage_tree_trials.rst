.. ============================================================================
.. 14_four_stage_tree_trials.rst : four-stage dsp_clk tree judged on placement
.. ============================================================================

=====================================================================
Run 14: the four-stage dsp_clk tree judged on the placed database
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

Result and next step
--------------------

The four-stage structure misses the insertion bound by about 1.4 ns when
judged, so it was not routed. The next structure keeps a repeater where a
net crosses more than about 500 um: the clock gate beside the root driving a
head buffer beside it, the head carrying the distance to the lane, and the
SRAM pins and their registers on ordinary leaves as section 6.5 of the
specification allows. Its estimate from run 11's measured stages (routed) is
3.36 ns, with little margin.
