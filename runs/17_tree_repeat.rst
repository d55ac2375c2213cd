.. ============================================================================
.. 17_tree_repeat.rst : seven-stage dsp_clk tree judged on placement
.. ============================================================================

=====================================================================
Run 17: the seven-stage dsp_clk tree judged on the placed database
=====================================================================

The third tree structure of specification 6.6 gives every sink the same
seven stages below the test mux: the gate (or a clock buffer in its place)
and a branch buffer beside the root, a repeater halfway to the branch, and a
head, tops, mids and leaves over the sinks. Each SRAM port's bank mid drives
the macro pin's leaf and the leaves of the port's input and read-data
registers. The plan was reviewed before it was judged (design review,
section 4). Its builder is ``flow/mondego_dec/tree_repeat.tcl``, used by the
clock stage with ``MONDEGO_TREE=repeat``.

Every trial ran the clock stage without timing repair
(``MONDEGO_TREE_ONLY=1``) on one thread, pinned to one of cores 8 to 11, on
the placed database of release 1.0.1 (run 15's synthesis, floorplan and
placement, with their content stamps, copied into five build folders), and
was judged by ``make judge-tree`` at ss in wide mode with global-route
parasitics. The balance of trials I to L, N to P and V to X ran a global
route inside the clock stage (about 16 minutes a trial). None was routed in
detail.

.. table:: Trials (ss, wide, global-route parasitics)

   =====  =========  ======  ======  ======  =====================================
   Trial  Insertion  Skew    Phase   Sinks   Settings
          (ns)       (ns)    (ns)    beyond
                                     0.5 ns
   =====  =========  ======  ======  ======  =====================================
   R2     4.417      1.384   6.351   217     the tree with gates at the root
                                             (``MONDEGO_TREE=root``), reference
   A      5.519      2.081   6.363   723     the plan's spans, heads as needed
   B      6.454      2.926   6.096   326     wider spans, bank span 500 um
   C      5.296      1.648   6.170   576     wider spans, one head a branch
   D      5.632      2.172   6.209   726     as A, bank span 500 um
   E      6.099      2.430   6.002   1187    one head, mid and top spans open,
                                             leaves within 300 um
   F      5.167      1.541   6.228   428     as E, tops and bank leaves kept
                                             off the macros
   G      6.079      2.391   6.054   1624    as E, leaves within 200 um
   H      6.665      2.706   5.982   844     as E, every branch chooses its
                                             repeater
   I      5.387      1.699   6.250   553     as C, bank leaves pulled towards
                                             the pin, balance on global route
                                             (its latest sink is bb_clk)
   J      5.428      1.761   6.267   1046    as I, four tops by count
   K      6.391      2.695   6.102   842     as J without the pull
   L      5.347      1.847   6.228   1341    as J, leaves within 150 um
   M      5.736      2.148   6.274   183     as I, placement balance, double
                                             width on head and top nets
   O      5.233      1.329   6.289   175     as N, double width on head and top
                                             nets
   P      5.422      1.520   6.237   550     as J, every repeater chosen,
                                             double width on head and top nets
   Q      5.426      1.524   6.167   629     as F, every repeater chosen,
                                             placement balance
   N      5.168      1.267   6.276   296     as F, every repeater chosen,
                                             balance on global route
   V      5.168      1.267   6.276   296     N's settings from the committed
                                             builder
   W      5.696      1.994   6.155   368     as V, mids kept off the macros
   X      5.353      1.414   6.159   206     as V, ungated groups of 520
   =====  =========  ======  ======  ======  =====================================

Trial V, from the committed builder, repeated trial N line for line. Its
levels: a lane has one head 755 to 1,439 um from the root, 9 to 11 tops, 11
to 14 mids and 71 to 82 leaves, where the plan gave a head four tops, and a
bank mid drives 8 to 11 leaves against the plan's five. Lane 2's repeater
spans are about 720 um. The next table gives the stages of trial N to its
latest and its earliest sink (arrival at each driver's output from the
clk_a pin).

.. table:: Trial N, stages to the latest and the earliest sink

   ==========================  ===========  ==============  ==============
   Stage                       Cell         Latest sink     Earliest sink
   ==========================  ===========  ==============  ==============
   Port buffer to test mux     (as run 15)  1.030 ns        1.030 ns
   Gate                        sdlclkp_4    +0.359 ns       +0.359 ns
   Branch buffer               clkbuf_16    +0.298 ns       +0.303 ns
   Repeater                    clkbuf_16,   +0.329 ns       +0.532 ns
                               clkbuf_4
   Head                        clkbuf_16    +0.880 ns       +0.636 ns
   Top                         clkbuf_16    +0.629 ns       +0.430 ns
   Bank mid or mid             clkbuf_16    +0.520 ns       +0.311 ns
   Leaf                        clkbuf_16    +1.119 ns       +0.298 ns
   Sink                                     5.168 ns        3.900 ns
                                            (lane 1 delay   (LMS register
                                            bank            tap_error[7])
                                            read_data1[1])
   ==========================  ===========  ==============  ==============

.. code-block:: text

   Tree: 4002 sinks, 475 buffers, inverters and gates
   spread  mean 4.440 ns, 1% 3.942, 50% 4.383, 99% 5.035; 296 of 3997 sinks beyond 0.5 ns of the mean
   slew    215 clock pins over 0.24 ns at ss
           1.076 ns at lanes1_lane_gate_read_3_0_buffer on lanes1_lane_gate_bank_3
   wide    insertion  5.168 ns  skew  1.267 ns  shortest phase  6.276 ns

.. figure:: 17_tree.png

   The dsp_clk tree of trial N by level on its clock stage database, with
   flight lines from each driver (``tree_dump.tcl`` and ``tree_picture.py``
   run by hand on that database and a DEF written from it). Levels 1 to 4
   are the gates, branch buffers, repeaters and heads, 5 the tops, 6 the
   mids and bank mids, 7 the leaves.

Cause
-----

The stages above the head came out as planned (gate 0.36 ns, branch buffer
0.30, repeater 0.33 against 0.33, 0.39 and 0.45 ns). Below the head the
nets are long. Global routing takes lane 1's nets round its macros and the
band above the notch: the head net of lane 1 came to 4,457 um of wire in
trial I, and a bank mid net whose pins lie within 163 by 109 um to 628 um.
Lane 1's delay bank port 1 has its input registers on three sides of the
macro, so its bank mid net wraps the macro's corner and reaches 1.08 ns of
slew, over the plan's 0.6 ns, and the read leaf behind it takes 1.12 ns.
At the plan's spans a lane needed several heads on one repeater (trial A)
and the sum grew further. Double-width wire on the head and top nets
(trials M, O) did not help.

The early end is the LMS branch. Within the slew limit the slowest cells
for its repeater leave it 0.39 ns ahead of the lanes, and the near ungated
group 0.44 ns ahead. On placement parasitics the three lanes came within
0.2 ns of each other, and on global route lane 1 was up to 0.7 ns later, so
the balance on global-route parasitics took the skew from 1.524 ns (Q) to
1.267 ns (N).

The SRAM order was read at ss on the judge's parasitics only. Read-data
registers came 0.01 to 0.10 ns after their macro pin (the rule allows
0.8 ns). Input registers came within 0.08 ns before the pin, except on lane
1's delay bank port 1, where they came up to 0.48 ns before it and would
likely fail the input rule at ff. ``make check-sram-order`` needs a routed
tree and was not run.

Three structures
----------------

The next table gives the three tree structures and their best figures at
ss in wide mode. Only the first was routed.

.. table:: Tree structures against the 3.5 ns and 0.6 ns bounds

   ===============================  ==============  =========  ======  ==========
   Structure                        Figures         Insertion  Skew    Record
                                                    (ns)       (ns)
   ===============================  ==============  =========  ======  ==========
   Ten stages, gate beside its      routed          4.432      1.436   run 11
   registers (releases 1.0,         (release 1.0)
   1.0.1)
   same, gates and heads at the     judged          4.240      1.197   run 14
   root (trial R2)                  (older
                                    placement)
   Four stages, cloned gates        judged          4.857      1.844   run 14
   (trial C)                        (older
                                    placement)
   Seven stages for every sink,     judged          5.168      1.267   run 17
   repeater (trial N)
   ===============================  ==============  =========  ======  ==========

R2 on release 1.0.1's placement gave 4.417 ns and 1.384 ns, and the
released tree was routed at 4.772 ns and 1.721 ns in run 15. No structure
came within 0.7 ns of the insertion bound or within 0.6 ns of the skew
bound. The design review (section 4, K8) found, by the Liberty alone, that
with the root at the inner corner even a five-stage tree over one 1.49 mm
trunk takes 3.53 to 3.62 ns before routing and derate.

What was not run
----------------

- No tree of this run was routed, and ``make check-clock``,
  ``make check-sram-order`` and ``make switch-sdf`` were not run on it.
- The clock stage with timing repair (without ``MONDEGO_TREE_ONLY``) was not
  run with this tree.
- Trial I's judge stopped after its summary, because its latest sink was the
  bb_clk port and the clock report's stage walk fails on a port.
- Trial A's clock stage ran twice, because its builder was edited while it
  ran. Two runs of trials V and W were stopped and started again with their
  final settings.
- Whether the clock stage's global route for the balance leaves route guides
  in the clock stage's database was not checked.
- The tree dump first counted 354 of the 475 cells, because its cell
  pattern missed the clock delay cells (clkdlybuf4s50_1) in the gates'
  places, and the picture left the ungated branches out. The pattern was
  fixed before the picture was taken.
