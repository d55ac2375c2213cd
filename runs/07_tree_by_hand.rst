.. ============================================================================
.. 07_tree_by_hand.rst : dsp_clk tree built by location, placement trials
.. ============================================================================

========================================================
Run 07: dsp_clk tree built by location, placement trials
========================================================

Run 06 left the tree builder's four levels of about 0.45 ns below a trunk and
a clock gate, and missed insertion (4.31 ns), skew (0.815 ns) and the SRAM
clock order after routing. The builder now builds only the ring_clk tree. The
project's clock script builds the dsp_clk tree by location (specification
6.6): a clkbuf_16 at each clock port, a trunk buffer per branch at the root,
each clock gate at the middle of its branch, top, mid and leaf buffers over
groups split at the median, and each SRAM port on leaves of its own.

Each trial below was built on a placed database with a scratch driver that
runs the clock script's two passes around the builder without timing repair,
and was judged with ``flow/mondego_dec/clock_report.tcl`` (wide, ss,
placement parasitics) and ``flow/mondego_dec/sram_order.tcl`` (ss and ff).
The trials ran on 3 to 4 pinned cores, about two minutes each.

Trials
------

The SRAM registers first lay wherever the placer left them, so that a bank's
read and input leaves spanned up to 1 mm and their slew at ss reached
0.55 ns. They are now packed beside their pins before global placement
(``flow/mondego_dec/banks.tcl``, 618 registers), which also shortens the dout
nets that run 06 found over the macro's 27.56 fF. The read-data registers of
the first designs shared a mid with the port's leaves, which gave them 180 ps
of slew at tt. They now hang on mids of their own of 16 registers (77 ps).

.. table:: Trees on placed databases (wide, ss, placement parasitics)

   =========================================  =========  ======  ========  ==========
   Tree and placement                         Insertion  Skew    Shortest  SRAM order
                                              (ns)       (ns)    phase     ss and ff
   =========================================  =========  ======  ========  ==========
   Run 06 tree E4, builder (run 04)           4.46       0.96    5.994     fails
   H1: uppers beside the head, registers      4.458      1.634   6.164     fails
   where placed
   H2: SRAM registers at their pins, tops     3.760      0.897   6.327     pass
   of three mids
   H2 on narrow lane fences                   3.748      1.312   6.332     not run
   H3: separate bank mids (on H2's            3.923      0.883   6.286     not run
   placement)
   H3 on unit regions without lane regions    4.278      1.501   6.216     not run
   H4: lane regions, early branches padded    3.872      0.987   6.308     pass
   =========================================  =========  ======  ========  ==========

The worst SRAM order margins of H2 were +0.231 ns (read) and +0.048 ns
(input) at ss, +0.091 and +0.026 ns at ff, and every data margin (earliest
input after the pin, less 0.1 ns) was at least +0.58 ns at ss and +0.136 ns
at ff.

Narrow lane fences (lane columns 540 um wide) gave 4.89 m of wire and
overflowed global routing (543). The unit regions of run 08's placement
(three lane regions over the whole top band, timing-driven iterations
virtual) hold the lanes in their columns with 3.76 m and no overflow, and
took lane 2's sinks from a 1,347 um span to 567 um. Without lane regions,
lane 2's latest leaves lay 800 um from its gate, in lane 1's column.

Cause of the misses
-------------------

The root is 0.94 ns after the clk_a pin (port buffer 0.27 ns, rate mux
0.27 ns, test mux 0.32 ns). Below it every branch has five stages, and at ss
even a lightly loaded clkbuf_16 takes 0.26 ns. The stages measured on H4 at
lane 2 were 0.55 ns for the trunk, 0.55 for the gate with four tops, 0.48 to
0.60 for the tops (562 to 1,132 um of wire each), 0.42 for a mid and 0.35
for a leaf. The sum reaches 3.5 to 3.9 ns, and the spread of the top and mid
loads within a branch is 0.3 to 0.4 ns. The read-data registers come one
leaf stage ahead of the rest (0.25 to 0.35 ns at ss), which the order of
specification 6.5 needs, and the skew bound counts them. A level fewer would
need one buffer to drive a whole lane's mids, which no kit cell can within
the slew limits.

Weaknesses
----------

- Three tree designs (the builder's, H2 and H4) miss the insertion and skew
  bounds, so both stand in signoff/pending with the routed figures of run 08.
- Delay padding and trunk cells balance the branches' middles, not their
  latest sinks, so the branch with the widest spread sets the insertion.
- The bank leaves' input margin at ff (+0.026 ns on placement parasitics)
  comes from load, not from a stage, and routing may move it.
