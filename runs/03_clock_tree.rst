.. ============================================================================
.. 03_clock_tree.rst : first clock tree trials
.. ============================================================================

=================================
Run 03: first clock tree trials
=================================

``make cts`` (4 pinned cores, 2 min 13 s) built the dsp_clk tree on the
placement of run 02. ``flow/mondego_dec/clock_report.tcl`` reads insertion
from the clk_a or clk_b pin, skew as the spread of late arrivals and the
shortest high and low phase over every sink below the test mux (4,002 sinks,
SRAM clock pins and bb_clk included, the mux flops not reached), one mode per
session at ss_100C_1v60. It prints a FAIL line and exits 1 when a bound is
missed, which it did on both trees below.

The first trial, with the stock tree builder behind the flow's settings, gave
8.9 ns of insertion. The report showed four causes:

- The four lane and LMS clock gates were sinks of one H-tree over the 1,524
  ungated flops, so each gated tree started four to five levels down.
- The tree builder put each SRAM's clock pins on a tree of their own under the
  lane gate, with delay buffers, 0.8 to 1 ns earlier than the lane registers.
- Port buffering had put a ``clkdlybuf4s15_1`` for bb_clk on the root net at
  the left edge, about 1.06 mm from the test mux.
- The test mux's ``or2_4`` drove every trunk wire (0.345 pF, 1.27 ns, 1.6 ns of
  slew), since the builder moves each branch's root buffer into its sinks.

``clock.tcl`` now runs before and after the builder. Before it, the bb_clk
port buffer leaves the root net, the gates become ``sdlclkp_4`` on the root
net, the ungated sinks move behind a ``clkbuf_16`` onto a net of their own,
and the builder gets the five branch nets. After it, each SRAM's clock pins
move to the leaf that clocks its own bank's registers, each branch gets a
``clkbuf_16`` trunk driver beside the test mux, the trunk drivers are sized
to balance the branches, and bb_clk is tapped from the nearest ungated leaf
region. The SDC is then read again and timing repaired.

.. table:: Tree figures (ss_100C_1v60)

   ===========================  ===================  ===================  ==========
   Figure                       First trial          This run             Bound
   ===========================  ===================  ===================  ==========
   Insertion wide / narrow      8.94 / 8.97 ns       4.97 / 4.96 ns       3.5 ns
   Insertion shift              9.84 ns              6.01 ns              reported
   Skew, every mode             2.59 ns              0.82 ns              0.6 ns
   Shortest phase, wide         6.04 ns              6.36 ns              6.0 ns
   Tree cells                   621                  567
   ===========================  ===================  ===================  ==========

After the tree, with the mode SDCs and propagated clocks on placement
parasitics, setup and hold WNS at ss are +2.184 / +0.232 ns (wide),
+4.448 / +0.232 ns (narrow) and +4.259 / +0.245 ns (shift). Hold at ff was not
read.

The latest branch (lane 0) spends 1.41 ns from the clk_a pin to the test mux
output in four ``and2_4`` and ``or2_4`` cells (0.9 ns planned), 0.69 ns in the
trunk, 0.55 ns in the gate, 0.23 ns in a fanout-1 buffer that the builder adds
after each gate, and 1.78 ns in four H-tree levels and the leaf. Each tree of
the builder already spreads 0.65 to 0.85 ns inside itself, so balancing at the
trunks alone cannot reach 0.6 ns of skew. Under the flow SDC the repair after
the tree still sees the bb outputs at about -24.6 ns setup and -4.1 ns hold and
added 112 hold buffers there, while the mode SDCs time those ports positive,
which points at the flow SDC's generated bb_clk clocks with both corners
loaded. These three are the next work of the clock stage, and the SRAM clock
order check of specification 6.5 is still to be written.
