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
   =====  =========  ======  ======  ======  ===============================================

The release tree (the ten-stage buffer tree) judged 4.417 ns and 1.384 ns on
release 1.0.1's identical placement in run 17, and 4.772 ns and 1.721 ns
routed in run 18.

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
