.. ============================================================================
.. 01_first_synthesis.rst : trial synthesis and the lane count
.. ============================================================================

======================================
Run 01: first synthesis and lane count
======================================

The full RTL was synthesized hierarchically with ``scripts/size_synth.ys``
(Yosys ``synth``, then ``dfflibmap`` and ``abc`` on the sky130hd typical
Liberty, the SRAMs as black boxes), once with four lanes and once with three.
This mapping is for area, not for speed, so the flow's timing-driven synthesis
gives more cells. The count includes every cell, registers and the sine tables
too.

The counts per unit are compared with the plan's estimates in the next table.

.. table:: Cells per unit

   ===================  =========  ==========  ==========================
   Unit                 Plan       Synthesis   Note
   ===================  =========  ==========  ==========================
   fir_lane (each)      4,500      6,756       includes both bank wrappers
   lms_engine           6,000      6,096
   cic_decimator (2)    4,500      4,066
   fir_combine          1,000      1,393       at four lanes
   fir_control          1,500      681         at four lanes
   dsp_registers        1,200      607
   ring_node            900        766         408 flops of pass-through
   nco with tables      2,500      887
   complex_mixer        400        457
   mod_capture          50         16
   clock muxes          150        76
   ===================  =========  ==========  ==========================

.. table:: Totals by lane count

   =====  ===========  =================
   L      Cells        Off 37,000
   =====  ===========  =================
   4      43,119       +6,119
   3      35,782       -1,218
   =====  ===========  =================

A lane costs about 6,800 cells, so four lanes lie 6,100 cells above the
estimate and three lie 1,200 below. The lane count is set to 3 (N = 48 taps in
wide and 96 in narrow, six SRAMs). Five lanes were not synthesized, since they
add another lane above four.

The lanes are larger than planned because each holds its complex MAC as four
12x16 products over two stages, and the tap update as two 8x16 products with
their saturation. Nothing was padded or cut.

The flow's own synthesis (run 02) maps for speed, with Kogge-Stone adders and
without ABC, and gives 78,275 cells at three lanes (the figure synth_cells of
``signoff``). Its size check passes against the ceiling of the limits. The
lane count rests on the comparison above, which uses one mapping for both
counts.
