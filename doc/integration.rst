.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=============================
mondego_dec integration notes
=============================

1 Block
=======

mondego_dec is one flat hard block in sky130hd. Its outline is an L whose
lower-right notch holds the modulator's analog core. Signals use met1 to met4,
and the supply grid uses met4 and met5. Six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros lie in the top band.

.. table:: Outline

   ==========================  =============================================
   Item                        Value
   ==========================  =============================================
   Bounding box                2,300 x 2,250 um (5.175 mm2)
   Notch (lower right)         x 1,100 to 2,300 um, y 0 to 1,100 um
   Die polygon                 (0 0) (1100 0) (1100 1100) (2300 1100)
                               (2300 2250) (0 2250)
   L area                      3.855 mm2
   Inner corner                (1100, 1100)
   ==========================  =============================================

Nothing of the block lies in the notch: no cell, wire, strap or pin shape.

2 Pins
======

The pins lie on the edges given in the next table. Pins on horizontal edges
are on met2 and pins on vertical edges on met3, each on a routing track.

.. table:: Pin sides

   ===========================================  ====================================
   Pins                                         Edge
   ===========================================  ====================================
   clk_a, clk_b, mod_data, mod_tune             the two notch edges, next to the
                                                inner corner
   bb_clk, bb_i, bb_q, bb_valid                 left edge
   ring_clk, ring_rst_n, ring_in_*, ring_out_*  top edge, left end
   dsp_rst_n, scan_*                            top edge, above the inner corner
   ===========================================  ====================================

3 Supply
========

The block has one supply pair, VDD and VSS (the SRAMs' vccd1 and vssd1). Its
grid has met1 rails, met4 straps of 1.6 um at a pitch of 27.14 um, and met5
straps of 1.6 um at the chip's pitch of 54.4 um for each net, VSS and VDD
alternating every 27.2 um from a first strap centre 27.2 um above the die's
lower edge. The chip's own met5 straps must take the same pitch and offset,
and feed the block over its met5 pins. A grid over each SRAM drops from met5
onto the macro's met4 rings.

The limit of 3% static drop on each rail is the block's share of the chip's
budget. The drop of the chip grid above the met5 pins comes on top.

4 Clocks and resets
===================

clk_a and clk_b come from one synthesizer with the modulator's data, and at
most one of them needs to run: the block switches between them on a write of
RATE_SELECT over the ring, and forces a stopped outgoing clock off after
1.6 us. ring_clk must run whenever the block is powered, since the rate mux
controller uses it. scan_clk runs only during a scan load.

bb_clk is the block's dsp_clk, forwarded. The baseband captures bb_i, bb_q and
bb_valid on the rising edge of bb_clk, with 6.7 ns (wide) or 8.3 ns (narrow)
of output delay against the pin.

dsp_rst_n needs dsp_clk running and at least 8 of its cycles low. ring_rst_n
asserts at once and needs 3 ring_clk cycles low. After power-up, ring_rst_n
must be released before dsp_rst_n, so that dsp_clk runs on clk_a.

5 Test
======

The scan ports are scan_clk, scan_mode, scan_en, scan_in[8:0] and
scan_out[8:0]. scan_in[7:0] and scan_out[7:0] are the eight dsp_clk chains,
and scan_in[8] and scan_out[8] the ring_clk chain. The test procedure raises
scan_mode first, loads the chains, and ends with a dsp reset or a full load
after scan_mode falls, because a clock phase at scan entry or exit can be
short. mod_tune holds its value while scan_mode is 1.
