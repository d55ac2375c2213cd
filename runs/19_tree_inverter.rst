.. ============================================================================
.. 19_tree_inverter.rst : dsp_clk trees of clock inverters judged on placement
.. ============================================================================

=====================================================================
Run 19: dsp_clk trees of clock inverters judged on the placed database
=====================================================================

The fourth tree structure of specification 6.6 has only clock inverters
below each gate, with an even count on every path. Its builder is
``flow/mondego_dec/tree_inverter.tcl``, used by the clock stage with
``MONDEGO_TREE=inverter`` and trial settings in ``MONDEGO_TREE_KNOBS``. The
plan was reviewed before any tree was routed (design review, section 5).

Every trial ran the clock stage without timing repair
(``MONDEGO_TREE_ONLY=1``) on four threads, pinned to cores 0 to 3, 4 to 7 or
8 to 11, on the placed database of release 1.1 (run 18's synthesis,
floorplan and placement, with their content stamps, copied into three build
folders), and was judged by ``make judge-tree`` at ss in wide mode with
global-route parasitics. A balance on global-route parasitics adds a global
route to the clock stage (about 15 minutes on four threads). No trial came
within the bounds, so none was routed in detail, as section 6.6 requires.

Findings on the way
-------------------

- The flow clones every clock inverter beside each of its register loads
  (``repair_clock_inverters``) right after the clock script's first pass.
  The first build of trial A was taken apart by it (each branch inverter
  cloned for each of its loads). The inverter builder now clones the
  falling-edge registers' own inverters before the tree is built and makes
  the flow's later call do nothing.
- A cell swap drops the wire parasitics of the cell's nets from the timer
  until they are estimated again. On trial D's database a lane head net read
  0.909 ns of slew before a swap of one of its loads and 0.361 ns after it,
  and every register below it 0.7 ns earlier, so the balance chose cells
  against bare pins. The inverter and repeater builders now estimate the
  swapped cell's nets after every swap, and the level balance starts each
  level from a whole estimate (a net estimated alone read up to 0.09 ns
  later than in the whole estimate on global-route parasitics). The buffer
  tree of the releases has the same defect in its balance, which was not
  changed, since its layout is the release's.
- ``make check-polarity`` reads the inverter count of every path on a clock
  stage database. Its script, run by hand on trial H's database, passed
  (4,002 loads, the bb_clk port among them), and with one leaf inverter taken
  out of its path (the setting of ``make check-polarity-bad``) it failed on
  20 of 4,002 loads, as it must.

Trials
------

The next table gives every judged trial in the order run. The plan's form
has the gate, a branch inverter and a repeater, one head, tops, mids and
leaves (six inverters). The load-bounded form adds levels until one inverter
remains over each branch.

.. table:: Trials (ss, wide, global-route parasitics)

   =====  =========  ======  ======  ======  ===============================================
   Trial  Insertion  Skew    Phase   Sinks   Settings
          (ns)       (ns)    (ns)    beyond
                                     0.5 ns
   =====  =========  ======  ======  ======  ===============================================
   A      4.939      2.243   6.420   484     the plan's form and spans, one bank mid a port,
                                             balance of branches on global route
   B      4.705      1.982   6.426   527     as A, balance on placement
   C      4.883      2.081   6.439   738     four inverters, the head beside the gate,
                                             bank leaves across a macro on ordinary mids,
                                             mids kept off the macros, placement balance
   D      5.825      3.190   6.313   1475    as B, clkinv_8 leaves, six leaves a mid kept
                                             off the macros, four mids a top, balance by
                                             level (before the swap fix)
   E      6.352      3.983   6.384   1509    load-bounded levels (0.12 pF leaves, 0.35 pF
                                             others), placement balance
   F      6.004      2.179   6.239   389     as E, balance on global route by level and
                                             branch, delay cells before early gates
   G      6.259      2.068   6.242   691     as F, 0.10 pF leaves and 0.25 pF others
   H      4.676      1.143   6.342   15      the plan's form, bank leaves as in C, five
                                             leaves a mid kept off the macros, four mids a
                                             top, balance as in F
   I      5.134      1.771   6.310   318     as H, sub-heads of three tops each in place
                                             of the repeater
   J      5.568      2.317   6.358   59      as I, mids may lie across a macro
   K      4.913      1.232   6.204   81      as H, two passes of the balance by level,
                                             clkinv_1 among the cells, each level from a
                                             whole estimate, delay cells from 0.15 ns early
   L      4.975      1.539   6.227   87      as K, six mids a top
   M      4.913      1.232   6.204   81      as K, bank leaves within 600 um of the pin
                                             (the same tree as K)
   N      6.183      2.517   6.244   233     as K, three tops a head, every head driven by
                                             the repeater
   O      5.234      1.238   6.208   78      as N, two tops a head
   P      4.336      1.100   6.456   67      as N without the balance by level
   Q      4.196      1.026   6.366   5       as P, the repeater three quarters of the way
                                             to the heads
   R      4.417      0.985   6.049   3       as Q, two passes of the balance by level on
                                             the latest register below each inverter,
                                             never past the level's latest
   S      5.581      1.923   6.237   468     as R, two tops a head
   =====  =========  ======  ======  ======  ===============================================

The release tree (the ten-stage buffer tree) judged 4.417 ns and 1.384 ns on
release 1.0.1's identical placement in run 17, and 4.772 ns and 1.721 ns
routed in run 18.

Best trial
----------

The builder's defaults are now trial Q's settings, so that
``MONDEGO_TREE=inverter`` alone builds it.

Trial Q came closest on insertion and nearly closest on skew, 4.196 ns and
1.026 ns, against 4.417 ns and 1.384 ns for the release tree on the same
placement, with 98% of the registers within 0.6 ns of each other (1% at
3.530 ns, 99% at 4.130 ns). Trial R, which balances by level on the latest
register below each inverter, gave the least skew, 0.985 ns, but 4.417 ns of
insertion and a shortest phase of 6.049 ns, 49 ps over the 6.0 ns bound,
from the clkinv_1 and clkinv_2 cells that it chose. Both of its extremes lie
under lane 2's coefficient bank port 1: the earliest an input register below
a clkinv_1 top, a clkinv_2 mid and a clkinv_1 leaf (3.432 ns), the latest a
read-data register below a clkinv_4 bank mid (4.417 ns), so even the weakest
inverters could not slow that port's small subtree to its siblings. Its
stages to the latest and the earliest sink are set against the plan in the
next table (ss, wide, from the clk_a pin).

.. table:: Trial Q against the plan (ns)

   ==========  =========  ==================================  ==================================
   Stage       Planned    Latest sink: lane 1 delay bank      Earliest sink: lane 2 coefficient
                          input register din0_q[28]           bank input register addr1_q[6]
   ==========  =========  ==================================  ==================================
   Port, muxes 0.997      1.032                               1.032
   Delay cell  -          0.238 (clkbuf_2)                    -
   Gate        0.469      0.451                               0.480
   Branch      0.264      0.216                               0.243
   Repeater    0.244      0.321                               0.579
   Head        0.294      0.637                               0.384
   Top         0.293      0.771                               0.246
   Mid         0.293      0.303 (bank mid)                    0.141
   Leaf        0.200      0.224 (clkinv_8)                    0.066 (clkinv_1)
   Sum         3.054      4.196                               3.170
   ==========  =========  ==================================  ==================================

.. code-block:: text

   Tree: 4002 sinks, 493 buffers, inverters and gates
   spread  mean 3.845 ns, 1% 3.530, 50% 3.832, 99% 4.130; 5 of 3997 sinks beyond 0.5 ns of the mean
   slew    424 clock pins over 0.24 ns at ss
           0.717 ns at lanes1_lane_gate_top_1_buffer on lanes1_lane_gate_head_0
   wide    insertion  4.196 ns  skew  1.026 ns  shortest phase  6.366 ns
           bb_clk    3.678

.. figure:: 19_tree.png

   The dsp_clk tree of trial Q by level on its clock stage database, with
   flight lines from each driver (``tree_dump.tcl`` and ``tree_picture.py``
   run by hand on that database and a DEF written from it). Levels 1 to 3
   are the gates (or the delay cells before them), branch inverters and
   repeaters of the branches without delay cells, 4 the heads, 5 the tops, 6
   the mids and bank mids, 7 the leaves. A branch with delay cells has its
   levels shifted by their number (levels 8 to 10).

Cause
-----

The stages down to the repeater and below the top came out near the plan.
The heads and tops of lane 1 and lane 2 did not: their nets join loads on
both sides of a bank, and global routing takes them round the macro (up to
0.72 ns of slew at a top's input), as the review's case K16 estimated. The
latest sink is a lane 1 register below such a head and top (1.41 ns for the
two stages against 0.59 ns planned). The earliest is a lane 2 input register
on a small leaf under a light mid, which the balance by branch cannot slow
without slowing its whole lane, and the balance by level, which could, made
the other trials later by more than it gained (trials K to O against H, P
and Q). The insertion bound would need the heads and tops to keep to the
plan, which on this floorplan means a separate head for each side of each
bank, the gate cloned per side (K16), and the skew bound a balance of the
small subtrees that does not raise the latest sink.

Setup since run 12
------------------

Setup at wide ss fell from +0.985 ns (run 12, the rebuild of release 1.0) to
+0.528 ns (run 15, release 1.0.1, rebuilt unchanged in runs 16 and 18). No
inverter tree was routed, so the path is named here from the release
databases. Run 12's database was not kept, so only its worst slack over all
endpoints is known, not its path.

On run 16's database with sign-off's ss parasitics in wide mode, a timing
session that loads the design as sign-off does gave the same +0.528 ns on
this path:

.. code-block:: text

   startpoint  u_fir_control/update_error[7]   (clock branch free_0, 3.597 ns)
   endpoint    lanes[2].u_lane/step_i[8]/D     (lane 2 branch, 3.475 ns)
   clock reconvergence credit                  +0.110 ns
   data path   11.963 ns = clock to output 1.137
                         + broadcast to lane 2, 11 buffers and 1 inverter 4.500
                         + lane 2 logic 6.326
   slack       +0.528 ns (required 16.088, arrival 15.560)

The clock costs this path 0.013 ns net, and the far-lane sample registers,
which release 1.0.1 moved and which became the earliest sinks, are not on
it. Release 1.0.1 added a second ``repair_design -max_wire_length 400`` pass
(1,599 buffers), and five of the path's eleven buffers come from it (1.947 ns
of the broadcast at sign-off). On placement parasitics the same path is worst
at +1.452 ns as built and at +1.808 ns with those 1,599 buffers taken out,
with its required time unchanged. That accounts for about 0.36 ns of the
0.457 ns. The remaining 0.1 ns, the run 12 layout's own worst path and the
slack of this path in run 12 (at least +0.985 ns, its worst over all
endpoints) were not determined.

Not done
--------

- No trial met the bounds with margin, so no inverter tree was routed, and
  no ``make check-clock``, ``make check-sram-order`` or ``make port-paths``
  figures exist for one. The hold and port paths before and after, which the
  record of a routed tree would give, are therefore not given. Release 1.1's
  port paths are in run 18's record.
- The bank side split with cloned gates (K16) and a joint choice of the
  delay cell, gate-place cell and repeater cell (K20) were not built.
- The trials were judged in wide mode only. Narrow mode has the same tree
  below the test mux, and shift mode adds only the scan_clk buffers above it.
- The SRAM clock order of the trial trees was printed by the clock stage for
  each port (on the trial's own parasitics) but not checked by the project's
  check, which needs a routed database.
