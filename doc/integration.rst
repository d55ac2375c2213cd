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
controller uses it. scan_clk runs only during a scan load. The 6.0 ns bound on
the shortest dsp_clk phase holds for clk_a and clk_b with a 50% duty cycle at
the pins. Each 1% of duty error takes about 0.13 ns (clk_a) or 0.17 ns (clk_b)
from the margin at ss, which was 0.47 ns in run 20, release 1.2 (shortest
phase at the sinks 6.470 ns).

bb_clk is the block's dsp_clk, forwarded. The baseband captures bb_i, bb_q and
bb_valid on the rising edge of bb_clk, with 6.7 ns (wide) or 8.3 ns (narrow)
of output delay against the pin.

dsp_rst_n needs dsp_clk running and at least 8 of its cycles low. ring_rst_n
asserts at once and needs 3 ring_clk cycles low. After power-up, ring_rst_n
must be released before dsp_rst_n, so that dsp_clk runs on clk_a.

4.1 Rate switch
---------------

The rate is selected by a write of RATE_SELECT (0x0100) over the ring, 1 for
narrow and 0 for wide. The register is in the ring_clk domain, so the write is
always accepted. The rate mux drops the outgoing clock in its low phase and
raises the incoming clock in its own low phase once the outgoing enable is
seen low. The datapath then restarts on the new clock, and bb_valid rises
again after the new rate's pipeline has filled. MUX_STATUS (0x0101) reads 0x2
in narrow and 0x1 in wide once the switch is complete, and bit 3 set means
that the outgoing clock was taken as stopped. An output of the old rate can
still leave at the edge where the restart takes effect, so the baseband should
take the first output at the new rate once the next interval matches it.

The switch was simulated on the run 20 final netlist with the layout's delays
(``make switch-sdf``, seed 1, four switches each way at ss and at ff). Cycles
are dsp_clk cycles from the select write.

.. table:: Rate switch with SDF (run 20 netlist)

   ======  ===============  ===================  ===================  ==============
   Corner  Direction        To the new mode      To the first valid   Shortest phase
                                                 output
   ======  ===============  ===================  ===================  ==============
   ss      wide to narrow   56 to 57             1,645 to 1,646       6.534 ns
   ss      narrow to wide   46                   467                  6.534 ns
   ff      wide to narrow   56                   1,645                6.626 ns
   ff      narrow to wide   45 to 46             466 to 467           6.626 ns
   ======  ===============  ===================  ===================  ==============

The simulation applies no timing checks, since Icarus has none, and its
delays are not derated. A stopped clock, the 1.6 us timeout and a reset
during a switch are covered by the RTL bench only.

4.2 Clock latency and budgets
-----------------------------

The port budgets of the mode SDCs count from the mean clock arrival at the
registers on port paths, so the chip must place its clock edges at the pins
with the block's insertion in mind. The next table gives the measured
insertion from each clock pin to the latest dsp_clk sink at ss, and the
arrival of the forwarded bb_clk at its pin, from the final database with its
extracted parasitics (``make check-clock``, run 20, release 1.2's ECO
round database).

.. table:: Clock latency at ss (run 20)

   ======  ========  ===============  ===============  ==============
   Mode    Clock     Earliest sink    Latest sink      bb_clk at pin
   ======  ========  ===============  ===============  ==============
   wide    clk_a     2.999 ns         4.735 ns         3.674 ns
   narrow  clk_b     3.029 ns         4.766 ns         3.705 ns
   shift   scan_clk  3.430 ns         5.167 ns         4.105 ns
   ======  ========  ===============  ===============  ==============

The mean clock arrival at the registers on port paths, which the port
budgets count from, is 3.340 ns in wide, 3.367 ns in narrow and 3.759 ns in
shift at ss (1.856, 1.872 and 2.099 ns at tt; 1.231, 1.242 and 1.381 ns at
ff), and no such register is clocked more than 0.474 ns from that mean
(sign-off's clocks check, run 20). The furthest is an SRAM input register
(lane 0's coefficient bank, wmask0_q[0]); the latest sinks of the tree are
lane 2's sum registers.

The latency misses the block's bound of 3.5 ns (see the README). A chip that
balances clk_a, clk_b and scan_clk against other blocks must take these
figures. The modulator data is captured on the falling edge, so its hold
against the latency needs no delay at the chip (specification 9.3).

4.3 SRAM timing
---------------

The SRAM has a typical-corner model only. Its read path (half a period from
the falling edge to the read-data register) and the order of its clock pin
against its registers (specification 6.5) are therefore estimates at ss and
ff. The read data registers are clocked one leaf stage ahead of the macro's
clock pin and the input registers after it, which the project's order check
measures at ss and ff.

5 Test
======

The scan ports are scan_clk, scan_mode, scan_en, scan_in[8:0] and
scan_out[8:0]. scan_in[7:0] and scan_out[7:0] are the eight dsp_clk chains,
and scan_in[8] and scan_out[8] the ring_clk chain. The test procedure raises
scan_mode first, loads the chains, and ends with a dsp reset or a full load
after scan_mode falls, because a clock phase at scan entry or exit can be
short. mod_tune holds its value while scan_mode is 1. The clock gates are open
while scan_en is 1 and the SRAM enables come from scanned registers, so the
coefficient banks are written while the chains shift and must be loaded again
after a scan test.

6 Views
=======

The views for chip integration are written from the final database by
``make views`` into ``build/views``. Each view is read back once it is
written, and the target fails on a missing or empty file or on a failed check
(section 6.6). The next table lists the views.

.. table:: Views

   ==================================  ===============  ========================================
   File                                Corner and mode  Content
   ==================================  ===============  ========================================
   gds/mondego_dec.gds                 all              layout as streamed by the flow, with the
                                                        cells' and SRAMs' layouts merged
   lef/mondego_dec.lef                 all              abstract with pins and obstructions
   verilog/mondego_dec.v               all              netlist of logic cells and SRAMs
   verilog/mondego_dec_physical.v      all              netlist of every cell, with supplies
   spef/mondego_dec_CORNER.spef        ss, tt, ff       parasitics extracted by OpenRCX
   lib/mondego_dec_MODE_CORNER.lib     every pair       timing model written by OpenSTA
   sdc/mondego_dec_MODE.sdc            each mode, tt    mode constraints as read after the tree
   ==================================  ===============  ========================================

6.1 Corners
-----------

Each corner pairs a kit library with a set of extraction rules, as the next
table shows. The SRAM has only its typical view
(``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C``), which times it at every
corner.

.. table:: Corners

   ======  ================================  ==================================
   Corner  Cell library                      Extraction rules
   ======  ================================  ==================================
   ss      sky130_fd_sc_hd__ss_100C_1v60     rules.openrcx.sky130A.max.calibre
   tt      sky130_fd_sc_hd__tt_025C_1v80     rules.openrcx.sky130A.nom.calibre
   ff      sky130_fd_sc_hd__ff_n40C_1v95     rules.openrcx.sky130A.min.calibre
   ======  ================================  ==================================

The rules are the kit's OpenRCX sets in ``libs.tech/openlane``, the sets that
sign-off extracts with. The sky130hd platform of OpenROAD-flow-scripts has one
rules file only (``rcx_patterns.rules``, nominal wires), which the flow's
final report uses for ``6_final.spef``.

6.2 Abstract
------------

A LEF macro has a rectangular size, so the abstract gives the bounding box
(2,300 x 2,250 um) as SIZE and draws the L with obstructions.
``write_abstract_lef`` writes the bounding box only, and its bloated
obstructions cover the whole box on every layer, notch included. The sky130hd
technology LEF defines no overlap layer, and OpenROAD drops an OBS section
that names one. The abstract therefore carries the die polygon as a POLYGON
obstruction on li1, met1 to met4 and the cut layers between them, and nothing
in the notch. The notch stays free for the analog core, and the pins on its
edges can be reached from it. A placer that checks overlap against SIZE alone
reports the analog core as an overlap, which must be waived.

met5 has no obstruction. Its only shapes are the supply straps of section 3,
which form the VDD and VSS pins (41 straps each, USE POWER and USE GROUND),
and chip wiring may use met5 between them. Each signal pin is a 1 um stub on
met2 or met3 at its edge of section 2.

The abstract has no antenna data (no ANTENNAGATEAREA or ANTENNADIFFAREA on any
pin), so the chip's antenna check does not see the gates behind the block's
inputs.

6.3 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session of its own, with
one mode and one corner loaded and that corner's parasitics read, because
with several corners loaded every model takes the slow corner's
clock-to-output. The modes come from
``constraints/models/mondego_dec_model_MODE.sdc`` and not from the mode SDCs.
The writer gives arcs only to clocks defined on ports, while the mode SDCs
derive dsp_clk and bb_clk as generated clocks inside the block, so a model
written from the wide SDC has no arc to clk_a at all. The writer also counts
a port's driving cell into every arc, and the model SDCs set none. Each holds
the mode's source clock and ring_clk on their ports, the mode's case analysis,
and false paths from the resets (in shift also from mod_data).

The next table gives the clocks of each model and the signal pins that have
no arc in it.

.. table:: Model clocks

   ======  ================  ===================================================
   Mode    Clocks            Pins without arcs
   ======  ================  ===================================================
   wide    clk_a, ring_clk   clk_b, scan_clk, scan_mode, scan_en, dsp_rst_n,
                             ring_rst_n
   narrow  clk_b, ring_clk   clk_a, scan_clk, scan_mode, scan_en, dsp_rst_n,
                             ring_rst_n
   shift   scan_clk,         clk_a, clk_b, mod_data, scan_mode, scan_en,
           ring_clk          dsp_rst_n, ring_rst_n
   ======  ================  ===================================================

Every model holds setup and hold checks from the inputs to their clocks,
clock-to-output arcs, and the insertion of each clock to its registers as
minimum and maximum clock tree paths. mod_data is checked against the falling
edge of clk_a or clk_b. bb_clk is a clock-to-output arc of the mode's source
clock. It rises only after a rising source edge and falls only after a
falling one, but the writer fills the other transition of each bb_clk arc
with a negative delay (down to -6.72 ns at ss in wide, -8.38 ns in narrow
and -20.05 ns in shift, run 20, ``make views``).
Those tables are deleted after writing, since a top would take them as the
earliest bb_clk edges. A generated clock at the block's bb_clk pin finds no
path through the model in OpenSTA, so a top times the baseband interface with
bb_clk as this clock-to-output arc.

The next table gives figures of the models at the smallest load of their
tables (0.5 fF), from ``make views`` on the run 20 database (release 1.2).
Insertion is the rising maximum clock tree path of the source clock, and
both outputs are the rising arcs from it.

.. table:: Model figures (ns)

   ======  ======  ==========  ===========  ===============
   Mode    Corner  Insertion   bb_clk rise  bb_valid output
   ======  ======  ==========  ===========  ===============
   wide    ss      4.395       3.310        4.590
   wide    tt      2.471       1.852        2.494
   wide    ff      1.602       1.230        1.628
   narrow  ss      4.416       3.332        4.612
   narrow  tt      2.485       1.866        2.507
   narrow  ff      1.612       1.240        1.638
   shift   ss      4.815       3.730        5.011
   shift   tt      2.713       2.095        2.736
   shift   ff      1.752       1.380        1.777
   ======  ======  ==========  ===========  ===============

The wide model's insertion at ss (4.395 ns) lies below the clock report's
latest sink of section 4.2 (4.735 ns). The clock report applies the mode
SDC's 5% late derate, which the writer sets aside (below); that accounts for
about 0.22 ns of the difference, and the remaining 0.12 ns was not traced.

Insertion is the maximum clock tree path of the mode's source clock. The
models leave out the following.

- OCV derates. The writer sets derating factors aside, so the arcs carry
  neither the 5% on kit cells and wires nor the SRAM's 10% of the sign-off
  SDCs. A model written with the derates read equals one written without.
- The earliest path. Each clock-to-output arc is the latest path at its
  corner. At ff in wide the earliest and latest rising arrivals at an
  output's driver differ by up to 0.201 ns (bb_i[8], run 20 database with
  the ff SPEF of ``make views``, ``make view-figures``; 0.197 ns in run
  15), which a hold check at the top does not see. Run 06's database gave
  14 ps there; the change was not traced.
- The SRAM's corners. Its typical view serves at every corner, and the
  models carry no SRAM timing check beyond what that view gives. Paths inside
  the block, those through the SRAMs included, are in no model. They are
  signed off with the block.
- Rate switching and crossings. Each model holds one mode's clocks, so none
  describes the block while the rate mux switches, and the crossings between
  the source clocks and ring_clk appear in none.
- Resets. dsp_rst_n and ring_rst_n have no arcs, and their release follows
  section 4.
- Supplies and power. VDD and VSS are inputs of zero capacitance, not
  pg_pin groups, and the models hold no power or leakage data.
- Design rules. No pin carries max_transition or max_capacitance. The mode
  SDCs bound every transition at 1.5 ns.
- Outline area. The cell's area is the sum of its instances' Liberty areas,
  SRAMs included (1,679,099 um2 in run 20), not the area of the L
  (3,855,000 um2).

6.4 Netlists and parasitics
---------------------------

``mondego_dec.v`` holds the logic cells and the six SRAMs (81,755 instances
in run 20) without supply ports, and leaves out the fill, tap, decap and
antenna diode cells (317,941). The layout has no decap cells. ``mondego_dec_physical.v``
holds every cell, with VDD and VSS as ports and each cell's supply pins
connected.

Each SPEF holds every routed net (82,070 in run 20) with its coupling
capacitance.
Coupling below 0.1 fF is grounded. The SPEF names the diodes' pins, so it
belongs with the physical netlist, which OpenSTA annotates without a warning.
With the logical netlist, OpenSTA warns for each diode pin (18,207 warnings
at ff on run 20's database) and leaves 133 drivers unannotated and 462
partly annotated there (``make view-figures``). The drivers that stay
unannotated with either netlist have no wire (floating clock tree dummy
loads, unused SRAM outputs and unused tie outputs).

6.5 Mode SDCs
-------------

Each mode SDC of ``build/views`` is written by ``write_sdc`` after the
committed mode SDC was read at tt, with the tt parasitics and the tree built.
The port budgets of the committed files count from the mean clock arrival,
and the sign-off helper that they source names the register nearest that
mean as ``-reference_pin``. The written file keeps that register and needs no
helper. The register was picked at tt, while sign-off picks one at each
corner, so at ss and ff the reference can differ from sign-off's. The written
files keep ``set_driving_cell``, as the committed ones do.

6.6 Checks
----------

``make views`` checks each view as the next table shows.

.. table:: View checks

   ================  ==========================================================
   View              Check
   ================  ==========================================================
   every file        present and not empty
   LEF               reads in OpenROAD, SIZE is the die's bounding box, the
                     pins are the final database's 132 ports, every signal pin
                     lies on an edge of the L on met2 or met3, VDD and VSS hold
                     the database's met5 straps, obstructions lie on exactly
                     li1, met1 to met4 and their cuts and cover the L and
                     nothing else
   SPEF              names mondego_dec, the same net count at every corner
   logical netlist   links in OpenSTA, no supply port, no fill, tap, decap or
                     diode cell
   physical netlist  its ports are the logical ones with VDD and VSS, its logic
                     cells are those of the logical netlist
   Liberty           reads in OpenSTA, the pins are the netlist's ports with VDD
                     and VSS, arcs relate to the mode's source clock and
                     ring_clk only, no clock-to-output entry below zero,
                     bb_valid's clock-to-output is shorter at ff than at tt and
                     at tt than at ss
   SDC               reads in OpenSTA on the logical netlist, derives dsp_clk
                     from the mode's source clock
   ================  ==========================================================

The GDS is checked for presence only. No check compares the LEF, the Liberty
models or the netlists with the GDS, and no check times a top with the models
against flat timing. ``make views-bad`` feeds the checks the stock abstract,
which obstructs the notch, and a model written from the wide mode SDC, which
has no arc to clk_a, and must fail on both.

``make views`` takes about 8 minutes on one core, most of it in the nine
model sessions of about half a minute each.
