.. ============================================================================
.. specification.rst : mondego_dec block specification
.. ============================================================================

=====================================
mondego_dec decimator specification
=====================================

1 Design
========

mondego_dec is the digital back end of a tunable-IF receiver whose bandpass
sigma-delta modulator sits beside it on the chip. It takes one 4-bit modulator
word per clock, mixes it to zero IF with an NCO, decimates it in a fourth-order
CIC filter and an adaptive complex FIR filter, and hands 16-bit I and Q samples
with a valid strobe to the baseband. An LMS engine measures the quantization
noise that is left in the notch of the noise transfer function (NTF) outside
the channel, steps the modulator's 32-bit loop-filter tuning code and adapts the
FIR filter's compensation taps. A register ring node gives the chip access to
the configuration registers and to the coefficient banks.

The block is one flat level in sky130hd with three MAC lanes and six
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The lane count L was set to 3
after the first synthesis (section 9). It runs in three modes on one layout.

.. table:: Modes

   ======  ==========  ==========  ========================================
   Mode    dsp_clk     Period      Use
   ======  ==========  ==========  ========================================
   wide    clk_a       13.333 ns   decimation 16, 48-tap FIR filter
   narrow  clk_b       16.667 ns   decimation 32, 96-tap FIR filter
   shift   scan_clk    40 ns       scan load and unload
   ======  ==========  ==========  ========================================

The ports, the register map and the ring protocol are given in the interface
specification (*mondego_dec interface*). This document gives the function,
the arithmetic and the internal timing that the reference model and the
testbench are written from.

2 Units
=======

The units are listed below in data-flow order. Each is one Verilog module.

.. table:: Units

   =================  ================  ==========================================
   Instance           Module            Function
   =================  ================  ==========================================
   u_rate_mux         rate_clock_mux    clk_a / clk_b glitch-free mux, ring_clk
                                        controller with stopped-clock timeout
   u_test_mux         test_clock_mux    glitch-free mux to scan_clk, gives dsp_clk
   u_dsp_reset        reset_sync        dsp_rst_n synchronizer, assertion and
                                        release
   u_ring_reset       reset_sync        ring_rst_n synchronizer, release only
   u_capture          mod_capture       falling-edge capture, rising-edge retime
   u_nco              nco               24-bit phase, 12-bit sine and cosine
   u_mixer            complex_mixer     word times cosine and minus sine
   u_cic_i, u_cic_q   cic_decimator     order 4, R = 8 or 16
   u_fir_control      fir_control       restart, sample broadcast, tap sequence,
                                        page copy and swap, port-0 arbiter
   lanes[k].u_lane    fir_lane          delay-line and coefficient banks, complex
                                        MAC, tap update
   u_fir_combine      fir_combine       lane sum, rounding, saturation, bb ports
   u_lms              lms_engine        noise estimate, window sums, tuning loop
   u_registers        dsp_registers     configuration and status, ring handshake
                                        (dsp_clk side)
   u_ring             ring_node         frame pass-through, ring_clk registers,
                                        ring handshake (ring_clk side)
   =================  ================  ==========================================

The wrappers ``sram_256x32``, ``clock_gate`` and ``sync_cell`` each hold one
macro, one ``sky130_fd_sc_hd__sdlclkp_1`` cell or one two-stage synchronizer.

3 Datapath arithmetic
=====================

The arithmetic below is exact. The reference model computes the same integers,
and the testbench compares every output word with it. All values are two's
complement unless stated. ``>>>`` is an arithmetic shift right (floor), and
``sat(x, n)`` limits x to the n-bit signed range.

3.1 Word count
--------------

Words are counted from the datapath restart (section 5.2). Word 0 is the first
word that enters the mixer after the restart. The 4-bit word ``d[w]`` is read as
a signed number from -8 to 7.

3.2 NCO
-------

The phase of word w is ``phase[w] = (phase[w-1] + F) mod 2^24`` with
``phase[0] = 0``, where F is the NCO_FREQ register. A write of NCO_FREQ takes
effect without a restart. The table index is ``p = phase[23:14]`` (10 bits),
its quadrant ``p[9:8]`` and its address ``a = p[7:0]``. The quarter-wave table
holds 256 entries of 12 bits:

.. math::

   Q[a] = \mathrm{round}\left(2047 \sin\frac{2\pi (a + 0.5)}{1024}\right)

.. table:: Sine by quadrant

   ========  ==============
   p[9:8]    sin(p)
   ========  ==============
   0         Q[a]
   1         Q[255 - a]
   2         -Q[a]
   3         -Q[255 - a]
   ========  ==============

``cos(p) = sin((p + 256) mod 1024)``. Every table value lies in -2047 to 2047.

3.3 Mixer
---------

``I[w] = d[w] * cos(p[w])`` and ``Q[w] = -(d[w] * sin(p[w]))``. Both are
16-bit values and never saturate.

3.4 CIC filter
--------------

Each of I and Q passes through four integrators and four combs with a
differential delay of 1. The decimation R is 8 in wide and 16 in narrow.
Integrators start from 0 at the restart and wrap modulo 2^32.

- Integrators: ``v1[w] = v1[w-1] + u[w]``, then v2, v3 and v4 alike.
- Decimation: sample n takes ``v4[R(n+1) - 1]``, so its last word is
  ``w_n = R(n+1) - 1``.
- Combs: ``z[n] = y[n] - y[n-1]``, four in series, each with ``y[-1] = 0``.
- Output: ``c[n] = z4[n] >>> G``, with G = 12 in wide and 16 in narrow, taken
  as 16 bits. The gain is R^4 = 2^G, so the output never exceeds 16376
  (8 times 2047) in magnitude.

3.5 FIR filter
--------------

With L lanes the filter has ``N = S L`` taps, where the segment S is 16 in
wide and 32 in narrow (N = 48 or 96 at L = 3). One output is formed after each
odd CIC sample:

.. math::

   y[m] = \sum_{i=0}^{N-1} h[i]\, x[2m + 1 - i]

where x is the complex CIC output c and h the 12-bit complex tap of the active
page. The product is an ordinary complex product, ``(hI xI - hQ xQ) + j (hI xQ
+ hQ xI)``. The sum is exact. The output is
``bb = sat((acc + 2^10) >>> 11, 16)`` for each of I and Q.

Tap i belongs to lane ``k = i / S`` as its tap ``t = i mod S``.

The first valid output is ``m0 = N/2 - 1``, the first whose samples are all
from after the restart. Outputs before m0 are never marked valid. The output
interval is ``2R`` cycles, which equals S: 16 in wide and 32 in narrow.

3.6 Noise estimate and tuning loop
----------------------------------

The LMS engine works on the CIC output at the CIC rate.

- Difference: ``e[n] = sat(c[n] - c[n-1], 16)`` for I and Q, with
  ``c[-1] = 0``. Its high-pass response removes the channel at DC and keeps the
  notch noise around it.
- Window: ``W = 2^window_log2`` samples. Window j holds the samples
  ``jW`` to ``jW + W - 1``, counted from the restart. A write of window_log2
  takes effect without a restart. The window in progress then ends with the
  first sample n, counted from the restart, for which ``n + 1`` is a multiple
  of the new W, and its sums hold every sample since the previous window end.
- Window sums (48 bits): ``A[j] = sum eI[n-1] eQ[n]`` and
  ``B[j] = sum eQ[n-1] eI[n]`` over the window. ``e[n-1]`` is the previous
  sample also across a window boundary, and ``e[-1] = 0`` only at the
  restart. Their
  difference measures whether the residual noise lies above or below the notch
  center, which is how far the NTF notch is off its tuned frequency.
- NTF error: ``E[j] = A[j] - B[j]``, read back as ``sat(E[j], 32)``.
- Tuning code: with tune_enable set, ``code = clamp(code + (E[j] >>> step_shift),
  0, 2^32 - 1)`` once per window. The code is unsigned, and its value after a
  dsp reset is 0x8000_0000.

3.7 Tap adaptation
------------------

With adapt_enable set, each window also adapts every tap. The tap error is
``g[j] = sat(E[j] >>> tap_shift, 8)``. A page word holds each component of a
tap as a 16-bit value ``h16 = {tap[11:0], fraction[3:0]}``, of which the FIR
filter uses the upper 12 bits. The update uses the samples of the sweep of
output ``mu = (j+1) W / 2``, the output after the one that the window's last
sample completes:

.. math::

   h16_I' &= \mathrm{sat}(h16_I + ((g\, x_I) >>> 8), 16) \\
   h16_Q' &= \mathrm{sat}(h16_Q - ((g\, x_Q) >>> 8), 16)

where ``x = x[2 mu + 1 - i]`` is the sample that the filter multiplies with tap
i in that output. The updated taps are written into the shadow page, and the
pages swap so that outputs from ``mu + 2`` on use them. window_log2 is at
least 7, so W is at least N and mu always comes after the first valid output.

4 Memories
==========

Each lane holds two 256x32 banks, each behind the ``sram_256x32`` wrapper.
Port 0 is read-write and port 1 is read-only. Both ports of both banks are
clocked by the lane's gated clock.

.. table:: Bank use

   ===========  ===========================  ==================================
   Bank         Port 1                       Port 0
   ===========  ===========================  ==================================
   delay line   one tap read every cycle     one broadcast write per CIC sample
   coefficient  one tap read every cycle     page copy, tap updates, ring access
   ===========  ===========================  ==================================

A delay-line word holds I in [15:0] and Q in [31:16]. Sample n is written to
word ``n mod 256``. Every lane holds the same history, and lane k reads it at
an offset of k segments.

The coefficient bank map of one lane is given in the next table. s is the
plan set (0 to 3) and t the tap of the lane's segment.

.. table:: Coefficient bank map

   =============  ========================  =====================================
   Words          Contents                  Written by
   =============  ========================  =====================================
   48s + t        wide tap t (t < 16)       ring
   48s + 16 + t   narrow tap t (t < 32)     ring
   192 + t        page 0, tap t             page copy, tap update
   224 + t        page 1, tap t             page copy, tap update
   =============  ========================  =====================================

A plan word holds the 12-bit I tap in [11:0] and the 12-bit Q tap in [23:12].
Its bits [31:24] are stored and read back but not used. A page word has the
same fields and holds the fraction bits of I in [27:24] and of Q in [31:28],
which the page copy clears.

5 Control
=========

5.1 Output pipeline
-------------------

Cycle counts are in rising edges of dsp_clk. Word w is launched by the
modulator at edge ``t_w``. The pipeline below is fixed in both modes, and
``S + 21`` is the latency from the launch of a sample's last word to bb_valid.

.. table:: Pipeline from the launch of word w

   ======================================  =================
   Step                                    Edge
   ======================================  =================
   capture on the falling edge             within cycle w
   retime                                  t_w + 1
   mixer product                           t_w + 2
   integrators 1 to 4                      t_w + 3 to t_w + 6
   combs 1 to 4 (last word of a sample)    t_w + 7 to t_w + 10
   CIC output register c[n]                t_w + 11
   difference e[n]                         t_w + 12
   window products, two stages             t_w + 13, t_w + 14
   window sums take the term               t_w + 15
   delay-line write (lanes 0 and 1)        t_w + 13
   delay-line write (lanes 2 and more)     t_w + 14
   tap t read address taken by the bank    t_w + 14 + t
   lane partial sums complete              t_w + 17 + S
   bb_i, bb_q, bb_valid                    t_w + 21 + S
   ======================================  =================

5.2 Restart
-----------

The datapath restarts after a dsp reset, when the mode that it sees changes,
when plan_select changes, when CONTROL.reload is written with 1 and when
CONTROL.run rises. A restart clears every datapath register but bb_i and bb_q,
which keep the last output until a dsp reset clears them. It clears the sample
and window counts, the NCO phase and the window sums, so the window count in
STATUS (bits [15:8]) reads 0 while CONTROL.run is clear. It keeps the tuning
code. The restart copies the selected plan set into both pages, makes page 0
active, and holds bb_valid low until output m0. The copy runs tap by tap and
writes page 1 one tap behind page 0, so that a copy cut short by a further
restart leaves page 1 level with page 0 or one tap behind.

After a dsp reset, let r be the first rising edge of dsp_clk at which dsp_rst_n
is sampled high. Word 0 is the word launched at edge ``r + 2``. The mode
register follows its synchronizer during the reset, so a reset in narrow
restarts once, in narrow.

For a CONTROL write that takes effect at edge X (interface 3.2), word 0 is the
word launched at ``X + 1`` when run rises, and at ``X + 2`` after a reload or
a change of plan_select, also when the same write sets run. After a mode
change, word 0 is the word launched at the fourth rising edge of dsp_clk from
the new clock.

With CONTROL.run clear, the datapath is held in restart and the lane and LMS
clock gates are closed except for coefficient accesses from the ring. A change
of plan_select or a reload written while run is clear takes effect at the run
rise, when the page copy runs.

5.3 Tuning loop
---------------

Window j ends at edge ``E[j]``, at which the window sums take the term of
sample ``jW + W - 1``. The loop then takes four cycles, so that the new code is
at mod_tune at ``E[j] + 4``. The steps are given in the next table.

.. table:: Tuning loop

   ===========  ==============================================
   Edge         Register
   ===========  ==============================================
   E + 1        NTF error ``E[j] = A[j] - B[j]`` (no divider)
   E + 2        step ``E[j] >>> step_shift``
   E + 3        tuning code, added and clamped
   E + 4        mod_tune
   ===========  ==============================================

The bound is 7 cycles, which leaves 3 in reserve. The last sample of window j
completes output ``me = (j+1) W / 2 - 1``, whose bb_valid is at
``E[j] + S + 6``, so a testbench can place E[j] from the outputs that it
sees. A restart within the four edges after E[j] may or may not apply that
window's step. The step reaches mod_tune at ``E[j] + 4`` or not at all, and a
run rise leaves mod_tune unchanged.

A write of TUNE_CODE loads the code at the edge after the write takes effect
(interface 3.2), without waiting for a window, and reaches mod_tune one edge
later. The LMS clock gate opens for those two edges also while CONTROL.run is
clear.

5.4 Page swap
-------------

The tap update for window j runs during the sweep of output mu. Lane k reads
tap t at ``t_w + 14 + t`` (w the last word of sample ``2 mu + 1``), and writes
its update into the shadow page at ``t_w + 19 + t``. The last write lands
during the sweep of ``mu + 1``, so the swap takes effect at the start of the
sweep of ``mu + 2``. This offset of two outputs is shorter than a window
(W/2 outputs, at least 64). With adapt_enable clear there are no writes and no
swap. A hold (CONTROL.run clear) cuts a pass in progress. Each shadow word that
the pass was to write then reads its old or its updated value until the next
restart copies the pages.

5.5 Port-0 arbitration
----------------------

Port 0 of each coefficient bank serves three requesters in fixed priority:
the page copy, then tap updates, then ring accesses. A ring access waits while
a copy or an update pass holds the port. An update pass claims the port from
the edge after its update request (E + 2) until its last write, so that a ring
read of a shadow word in that time returns the updated word or is not
accepted.

6 Clocks
========

6.1 Sources
-----------

.. table:: Clocks

   ========  ===========  ================================================
   Clock     Period       Source
   ========  ===========  ================================================
   clk_a     13.333 ns    modulator, with mod_data (wide)
   clk_b     16.667 ns    same synthesizer, exclusive with clk_a (narrow)
   scan_clk  40 ns        tester, shift only
   ring_clk  100 ns       chip register ring, asynchronous
   bb_clk    dsp_clk      forwarded from the dsp_clk tree
   ========  ===========  ================================================

Either of clk_a and clk_b may stop while it is not selected.

6.2 Rate mux
------------

The rate select is a ring_clk register (RATE_SELECT), because ring_clk always
runs while clk_a or clk_b may stop. ``rate_clock_mux`` gives
``(clk_a AND enable_a) OR (clk_b AND enable_b)``, built as two NAND gates and a
combining NAND gate, which takes about half the delay of an AND-OR pair at the
slow corner. Each enable flop is clocked on the falling edge of its own
clock, so that it changes only in that clock's low phase. It takes its request
through a two-stage synchronizer in its clock, together with the other clock's
enable, so that it rises only when the other enable is low. A request that
falls clears its synchronizer at once, so the enable of a deselected clock can
only fall, and does so at that clock's next falling edge.

The controller runs on ring_clk. On a change of the select it drops the
request of the outgoing clock. If the outgoing enable is still high after 16
ring_clk cycles (1.6 us), the clock is taken as stopped and its enable flop is
cleared directly. A clock that has a rising edge in the last three cycles of
that wait has started again, and its enable flop is not cleared but falls at
the clock's next falling edge. The controller then raises the request of the
incoming clock. If the outgoing enable is still seen high four cycles after
a clear that was held off, the clock has stopped again after that edge. The
controller then releases the clear, resets the activity flop and arms it
again, and applies the clear three cycles later, so that the same rule holds
for the new wait. It repeats this check every nine cycles for as long as the
outgoing enable is seen high. The timeout counts from the ring_clk edge at
which the outgoing request drops. A switch takes about 0.8 us, about 2.0 us
with the outgoing clock stopped, and 0.9 us more for each check that ends in
a clear. MUX_STATUS gives the state.

A deselected clock stays off: its request synchronizer is clear, and its
enable flop is held clear or samples a low input. An outgoing clock that stops
before its enable falls and starts again before the timeout passes at most one
high phase of its own before the enable falls. No phase of dsp_clk is shorter
than 6.67 ns, the shorter half period, and a stopped clock cannot hang the
block.

The datapath sees the mode through a dsp_clk synchronizer on enable_b, not on
the select. It therefore restarts only after the incoming clock runs, and
every word that it uses after the restart is at the new rate.

6.3 Test mux
------------

``test_clock_mux`` selects scan_clk while scan_mode is 1, with the same NAND
structure as the rate mux. scan_mode clears the
outgoing side's enable directly, because a stopped clock cannot clear it, and
the incoming side enables at its own low phase through its own synchronizer.
A short phase at scan entry or exit is allowed because a scan load or a dsp
reset follows.

6.4 Clock gates
---------------

The lane and LMS clocks pass through ``sky130_fd_sc_hd__sdlclkp`` gates with
the test enable on scan_en. A lane gate is open while the datapath runs, while
the dsp reset is asserted, and for a ring access to its coefficient bank. The
LMS gate is open while the datapath runs and during the dsp reset. Each gate
stands beside the test mux and drives one buffer, which carries its branch
(section 6.6). The enable net runs from the gate's control registers to the
root as a data net with a whole period.

6.5 SRAM clock order
--------------------

The macro has a typical view only. Its Liberty gives a hold time of -0.056 ns
on the inputs and read data from the falling edge (0.339 ns at the least),
and its model registers the inputs on the rising edge, drives dout 3 ns after
the falling edge and turns it invalid 1 ns after the next rising edge. Two
rules follow, at ss and at ff, with the 5% derates and with the spread of the
clock path that both ends share given back.

- Inputs: the earliest arrival of every macro input (address, data,
  enables, mask) must come at least 0.1 ns after the latest edge at the
  macro's clock pin. An input register launches its output after its
  clock-to-output time (0.22 ns for sdfxtp_1 at ff with 5 fF, 0.69 ns at
  ss), so its clock may come up to about 0.1 ns ahead of the pin at ff, and
  no stage is needed between the pin and the input registers.
- Read data: each read-data register must be clocked no later than 0.8 ns
  after the earliest edge at the pin, which keeps 0.2 ns of the model's
  1 ns for the register's hold time and margin. Setup to the register has
  about 3.6 ns in wide mode (6.67 ns from the falling edge, less the
  model's 3 ns), so the register may equally come before the pin.

The tree of section 6.6 puts each SRAM port's clock pin and its read-data and
input registers on leaves of one mid, the port's bank mid. The pin's leaf
drives only that clock pin and is the lightest leaf of the mid, so it comes
first, and the input and read-data leaves follow within the spread of sibling
leaves (about 0.15 ns at ss). A project check reads both rules after the clock
tree. Releases up to 1.0.1 were built and checked to earlier, stricter rules
(read-data registers no later than the pin, input registers no earlier, and
the input rule above), which imply these.

6.6 Clock tree
--------------

The dsp_clk tree is built by the project's clock script on the placed design,
by location. The tree builder builds only the ring_clk tree. Each clock port
drives one clkbuf_16 at its pin, so that no mux gate or flop hangs on a port
net, and scan_clk, which enters 1.1 mm from the test mux, gets a second
buffer beside the mux. Releases up to 1.1 use the ten-stage buffer tree
described at the end of this section. This section plans the tree of clock
inverters (``MONDEGO_TREE=inverter``) that is to replace it.

Below the test mux every sink passes its branch's clock gate, or in an
ungated branch a non-inverting clock buffer in the gate's place, and then
only clkinv cells. A branch is a lane, the LMS engine, or a group of at most
700 ungated registers split by location. The gate and the first inverter
stand beside the test mux, further inverters carry the clock over the
distance to the branch, and the levels of the branch spread it over its
registers. Every path below a gate has an even number of inverters, so that
each register, each macro clock pin and the bb_clk buffer see the polarity
that they see on the buffer tree. The falling-edge registers keep their own
clock inverters from synthesis as sinks. The flow clones those beside their
registers before the tree is built, and does not clone the tree's own
inverters. The clock script checks the count of every path once the tree
stands and again after the bb_clk tap, and stops the stage on an odd one.

.. table:: Inversions from the test mux output

   =========================  ====================================  =========
   Path                       Cells                                 Inverters
   =========================  ====================================  =========
   Gated register             sdlclkp_4, six clkinv                 6
   Ungated register           clkbuf in the gate's place, six       6
                              clkinv
   Falling-edge register      as above, then its own clkinv         7, as on
                                                                    the buffer
                                                                    tree
   Macro clock pin            as a gated register, the leaf a       6
                              clkinv_8 driving the pin alone
   bb_clk                     a leaf's net, or the net two stages   6 or 4
                              above it, then a clkbuf_8 at the pin
   =========================  ====================================  =========

The kit's Liberty gives a clkinv_16 about half the delay of a clkbuf_16 into
the same load, because it is one stage where the buffer is two (0.21 against
0.40 ns into 0.1 pF, 0.29 against 0.51 ns into 0.2 pF at ss with 0.25 ns of
input slew). At tt a clkinv_16 gives 0.14 ns of output slew into 0.2 pF and
0.20 ns into 0.3 pF, so only the leaves, whose pins are held to 150 ps at
tt by sign-off, must stay near 0.1 pF. Inner stages are held near 0.2 pF for
their delay. The next table gives the planned stages from the test mux
output to the latest sink, a lane 2 register about 1.4 mm from the root, at
ss without the derate. Loads count 0.2 fF/um of wire. The delays come from
``scripts/stage_delays.py`` on the kit's ss Liberty with the plan
``doc/clock_plan/lane_gated.plan``, starting from 0.2 ns of slew at the gate.

.. table:: Planned stages below the test mux to the latest sink (ss, wide)

   ===========  ==========  =====================================  =======  =======
   Stage        Cell        Load and wire                          Load     Delay
   ===========  ==========  =====================================  =======  =======
   Gate         sdlclkp_4   one clkinv_16 beside it                0.040    0.469
   Branch       clkinv_16   700 um and the repeater                0.178    0.264
   Repeater     clkinv_16   700 um and the head                    0.178    0.244
   Head         clkinv_16   four tops within about 500 um          0.233    0.294
   Top          clkinv_16   four mids within about 400 um          0.213    0.293
   Mid          clkinv_16   four leaves within about 400 um        0.213    0.293
   Leaf         clkinv_16   20 registers within 300 um             0.094    0.200
   Sum                                                                      2.057
   ===========  ==========  =====================================  =======  =======

With the port buffer and the two muxes as measured in run 18 (0.997 ns to
the test mux output), the plan sums to 3.05 ns, within about 3.1 ns before
routing adds its 0.3 to 0.4 ns. The port buffer and the NAND muxes keep
their cells. A pair of clock inverters (clkinv_4 and clkinv_8) in the port
buffer's place gains only 0.03 ns on the rising edge into 0.03 pF (0.224
against 0.250 ns at 0.1 ns of input slew), and each mux stage is already a
single NAND gate. The sdlclkp_4 drives only the first inverter, because it
takes 0.52 ns into 0.05 pF. In an ungated branch a clkbuf_8 takes the gate's
place (1.90 ns below the mux by ``doc/clock_plan/ungated.plan``), and its
cell, the repeater's cell and, for a branch still early by more than 0.15 ns,
a delay cell between the root and the gate (clkbuf_2, clkdlybuf4s25_1 or
clkdlybuf4s50_1, chosen by the gap) balance it against the latest branch,
with the balance made again after each delay cell. A gate's clock may come
that late, because the gate's enable is launched from the tree's leaves
about 2 ns after it.

The duty-cycle distortion of the path is small, because the inverters
alternate the edge that each of them drives. By the same plan the falling
edge of the clock reaches the latest sink 0.094 ns before the rising edge,
most of it in the gate, so the high phase at ss is 6.57 ns before the muxes'
share, against the 6.0 ns phase bound (6.435 ns at the shortest on the buffer
tree in run 18).

Each SRAM port's clock pin has a leaf of its own, a clkinv_8 at the pin,
under a bank mid with the leaves of the port's input and read-data registers
that lie within 400 um of the pin on its side of the macro. The macro's leaf
is the lightest of the mid, so it comes first, as section 6.5 needs. The
port's registers across the macro, or further away, are clocked from
ordinary mids, so that no bank mid net is routed round the macro, and the
SRAM order check reads them after the tree like every other.

Each group of loads is split at the median of its longer side until its
estimated load, pins and wire, is within the limit of its level, and a group
whose box overlaps a macro is split too. Levels are added over a branch until
one inverter, the head, remains. A branch's depth can then differ from
another's, and the inverters above the head (one for each 700 um of distance,
and one more where the count would be odd) make every branch's count even.
Trials of the fixed six-stage form above and of this bounded form are judged
side by side.

The tree is balanced on global-route parasitics in the clock stage, with the
routing stage's layers, in three steps. Within each branch, from the head
down, each inverter takes the cell of clkinv_16, clkinv_8, clkinv_4 and
clkinv_2 that brings the mean arrival of its registers closest to the latest
such mean of its level, within 0.24 ns of slew at register pins at ss (about
150 ps at tt). Then each branch chooses the cell in its gate's place and its
repeater's cell to bring its mean closest to the latest branch's, and early
branches get their delay cells. A cell swap drops the wire parasitics of the
cell's nets from the timer until they are estimated again, so each swap is
followed by an estimate of those nets. The planned skew is the spread of one
level's siblings after the balance, about 0.1 ns at each of the leaves, mids
and upper levels and 0.15 ns between branches, 0.45 ns against the 0.6 ns
bound. The baseband output registers lie by their pins at the left edge, about
1.05 mm from the root, on one ungated branch, whose mean the balance brings
to the latest branch's, so that they keep the port-skew margin (registers on port paths within 0.5 ns of the mean arrival,
0.481 ns in run 18). bb_clk is taken from the leaf net nearest the baseband
pins or the net two stages above it, whichever brings it nearer the middle of
the tree.

In narrow mode the path is the same from the clk_b pin. In shift mode
scan_clk passes its port buffer and the buffer beside the test mux (0.34 to
0.39 ns more than clk_a), which no insertion bound limits, and the tree below
the mux is the same, so the skew is that of wide mode.

Clock nets may use met1 to met4. The first inverter's wire and the
repeaters' wires and the scan_clk wire are routed at twice the width and
spacing on met3 and met4. Every tree cell is moved out of the macros and the
notch to the nearest edge before legalisation.

Trees are judged on the placed database with global-route parasitics
(``make judge-tree``) before a tree is routed. The buffer trees judged so
were the four-stage tree with cloned gates (run 14, 4.86 ns at best) and the
seven-stage tree with repeaters (``MONDEGO_TREE=repeat``, run 17, 5.17 ns and
1.27 ns at best, against 4.42 ns and 1.38 ns for the release tree on the same
placement). Both lost to routing detours round lane 1's macros, and neither
was routed. The inverter tree of this section was judged in nineteen trials
of its fixed and load-bounded forms in run 19. The best, the fixed form with
three tops a head, every head driven by a repeater three quarters of the way
to the heads and no balance by level, gave 4.196 ns and 1.026 ns (the release
tree 4.417 ns and 1.384 ns on the same placement). Its stages down to the
repeater and below the tops came out near the plan, but the heads and tops of
lanes 1 and 2 join loads on both sides of a bank, and global routing takes
their nets round the macro (1.41 ns for the two stages against 0.59 ns
planned). The least skew, 0.985 ns, came from a balance by level on the
latest register below each inverter, at 4.417 ns of insertion. No trial was
routed, and the releases keep the ten-stage buffer tree. The builder's
defaults are the settings of the 4.196 ns trial.

The tree of releases 1.0 and 1.0.1 had ten stages from the clk_a pin to its
latest sink, with a head, a top, a mid and, below a bank mid, a macro leaf
and an input leaf, and missed the bounds (4.432 ns and 1.436 ns in run 11).
Its stages as measured in run 11 are given next, on the signed-off database
with its extracted parasitics at ss in wide mode.

.. table:: Stages of the previous tree as measured in run 11 (ss, wide)

   ===================  ==============  ================  ===============
   Stage                Cell            To the latest     To the earliest
                                        sink              sink
   ===================  ==============  ================  ===============
   Port buffer          clkbuf_16       0.357 ns          0.357 ns
   Rate mux             two nand2_4     0.295 ns          0.295 ns
   Test mux             nand2_4,        0.352 ns          0.352 ns
                        nand2_8
   Trunk                clkbuf_16       0.376 ns          0.290 ns
   Pad buffers          two clkbuf_16   -                 0.530 ns
   Clock gate           sdlclkp_4       0.902 ns          -
   Head buffer          clkbuf_16       0.341 ns          0.370 ns
   Top                  clkbuf_16       0.479 ns          0.293 ns
   Mid (bank mid)       clkbuf_16       0.649 ns          0.277 ns
   Macro leaf           clkbuf_16       0.312 ns          -
   Leaf (input leaf)    clkbuf_16       0.368 ns          0.231 ns
   Sum                                  4.432 ns          2.996 ns
   ===================  ==============  ================  ===============

7 Resets
========

``dsp_rst_n`` resets the dsp_clk domain and ``ring_rst_n`` the ring node and
the rate mux controller. The SRAM contents are never reset.

.. table:: Resets

   ==========  =======================  ==================  =====================
   Reset       Assertion and release    Minimum low time    Clears
   ==========  =======================  ==================  =====================
   dsp_rst_n   both synchronized to     8 cycles of the     configuration,
               dsp_clk (two stages)     running dsp_clk     datapath, tuning code,
                                        (107 ns in wide,    dsp side of the ring
                                        134 ns in narrow)   handshake
   ring_rst_n  asynchronous assertion,  3 ring_clk cycles   ring node, frames in
               release synchronized     (300 ns)            flight, rate select
               to ring_clk                                  (back to wide), mux
                                                            controller
   ==========  =======================  ==================  =====================

A dsp reset alone keeps the rate select and the ring node, and ring frames that
it meets are not accepted. Because the assertion is synchronized, every
register of the domain, the SRAM input registers and mod_tune change at a clock
edge, so a reset never interrupts an SRAM write and never changes mod_tune
inside the modulator's setup and hold window. The lane and LMS clock gates are
open during the reset. dsp_clk must run during a dsp reset.

A ring reset alone keeps every dsp_clk-domain register. It returns the rate
select to wide and raises the clk_a request at once, so a running, selected
clk_a runs on. The clk_b request falls with the reset and clears its
synchronizer, so enable_b can then only fall, in clk_b's low phase, and enable_a
rises only once enable_b is low, as in any switch. A ring reset therefore
never cuts a clock phase. dsp_rst_n reaches neither mux.

In scan mode (scan_mode = 1) each reset port drives its domain directly.

8 Test
======

Scan ports stand in the RTL with scan_out tied low, and the flow replaces and
stitches the flops. There are eight chains on dsp_clk and one on ring_clk, each
beginning and ending on a rising-edge flop. The four falling-edge capture flops
are not scanned, because scan_in's 20 ns budget leaves no time for a half-cycle
path, but their retiming flops are. mod_tune is not scanned and holds its value
while scan_mode is 1. The clock mux flops are not scanned, and no chain ends on
the first stage of a synchronizer.

9 Size and floorplan
====================

9.1 Lane count
--------------

A lane synthesized to about 6,800 cells, against 4,500 planned, so four lanes
came to 43,100 cells and three to 35,800 against the estimate of 37,000. The
lane count L is 3. The filter then has 48 taps in wide and 96 in narrow, and
the block holds six SRAMs.

These counts are of an area mapping (Yosys with its default ABC script on the
typical Liberty, SRAMs as black boxes), and the estimate of 37,000 compares
with them. The flow's synthesis maps the same flops into 2.2 times the cells
but only 1.39 times the cell area, as the table below gives for the frozen RTL
(the area mapping as recounted in the run 01 record, the flow's synthesis of
run 06).

.. table:: Cells at three lanes by class

   ============================  ============  ==============
   Class                         Area mapping  Flow synthesis
   ============================  ============  ==============
   Flops                                4,627           4,628
   Clock gates                              4               4
   XOR, XNOR and majority               9,554           2,491
   Mux                                    513              93
   Buffers and inverters                  961          12,605
   Other logic gates                   18,395          58,449
   Isolation cells as gates             1,719               0
   Tie cells                                0               5
   SRAM macros                              6               6
   Total                               35,779          78,281
   Standard-cell area (mm2)             0.308           0.429
   ============================  ============  ==============

Most of the difference (37,700 of 42,500 cells) comes from the flow's ABC
script. Its tree mapper (``map``) maps into small NAND and NOR gates with
inverters and builds the sum and carry functions without the XOR, XNOR and
majority cells that ``&nf`` of the default script picks. Its buffering adds
about 2,000 buffers. Neither netlist holds full or half adders, because the
flow's adder map is empty and the area mapping never extracts them. The
outline is sized on the flow's 0.429 mm2.

9.2 Outline
-----------

The outline is an L. Its bounding box is 2,300 by 2,250 um, and the notch at
the lower right, which holds the modulator's analog core, is 1,200 by 1,100 um.
The L's area is 3.855 mm2. The sizes follow from the cell and macro areas.
The outline is fixed at RTL freeze as below (um, counterclockwise from the
origin).

.. table:: Outline

   =================  ==========================================================
   Item               Value
   =================  ==========================================================
   Die polygon        (0, 0) (1100, 0) (1100, 1100) (2300, 1100) (2300, 2250)
                      (0, 2250)
   Core polygon       (10.12, 10.88) (1089.28, 10.88) (1089.28, 1112.48)
                      (2289.42, 1112.48) (2289.42, 2238.56) (10.12, 2238.56)
   Bounding box       2,300 x 2,250 um, 5,175,000 um2
   Die area (the L)   3,855,000 um2
   =================  ==========================================================

.. table:: Area budget

   ===================================  ============
   Item                                 Area
   ===================================  ============
   Standard cells at first synthesis    0.429 mm2
   Six SRAMs (479.78 x 397.5 um each)   1.144 mm2
   Sum                                  1.573 mm2
   Core at 45% utilization              3.50 mm2
   Core L as built                      3.755 mm2
   ===================================  ============

The top band (2,300 by 1,150 um) holds the three lanes as columns, each with
its delay-line bank at the bottom (R0), its coefficient bank at the top (MX)
and a channel of 230 um between them for the lane's logic. Two SRAM heights
(795 um), the channel and two gaps of about 62 um to the band's edges make up
the band's height. Lane 0 stands over the left leg and lanes 1 and 2 over the
notch. The clock muxes sit at the inner corner (1,100, 1,100), next to the
modulator pins on the two notch edges. The baseband pins are on the left edge,
and the ring and scan pins on the top edge.

9.3 Timing budgets
------------------

The budgets below take the insertion delay bound of 3.5 ns from the clock pin
and the clock-to-output time of sdfxtp_1 at the slow corner (0.84 ns).

.. table:: Budgets in wide mode

   ===========================  ==============================================
   Path                         Budget
   ===========================  ==============================================
   mod_data to the capture      the falling edge at the flop comes 6.67 +
   flop                         3.5 = 10.2 ns after the pin's rising edge,
                                5.5 ns after the latest arrival (4.7 ns) and
                                4.1 ns before the next word (14.3 ns)
   mod_tune to the modulator    3.5 + 0.84 + 0.5 ns of wire and buffer is
                                4.84 ns against 13.333 - 4.7 - 0.4 = 8.2 ns
   SRAM read                    half a period (6.67 ns) from the falling edge
                                to the read-data register, an estimate on a
                                typical-only model
   bb outputs                   13.333 - 6.7 - 0.4 = 6.2 ns from the bb_clk
                                pin's edge, with the registers near the pins
   ===========================  ==============================================

A rising-edge capture of mod_data would need 2.6 ns of hold delay on each bit,
so the falling edge is used. The released tree misses the insertion bound
(4.78 ns at its latest sink in run 15). At that insertion the falling edge
comes 2.9 ns before the next word, and mod_tune needs 6.1 ns against 8.2 ns,
so both budgets still hold. Sign-off times both on the routed tree.

The scan ports keep their budgets in wide and narrow mode and are timed
there, although scan_en is held low. Each scan_out bit is the output of the
last register of its chain, a functional register, so the pin toggles while
the block runs. Its output delay (6.7 ns wide, 8.4 ns narrow, 50 ns against
ring_clk for scan_out[8]) then only bounds the block's own delay to the pin.
Each scan_in bit reaches only the SCD pin of its chain's first register. The
kit's scan registers put no condition on SCE in their SCD setup and hold
checks, so case analysis on scan_en cannot remove the check, and the timer
times scan_in in every mode (as it times each register's Q to the next SCD).
These checks pass with margin: in run 18 the least were 3.18 ns of setup and
0.24 ns of hold on scan_in, and 3.32 ns and 0.47 ns on scan_out, over wide
and narrow at ss and ff. A set_disable_timing of the SCD arcs in the two
modes would remove the scan_in checks. It is not applied, because the checks
pass, shift mode times the same arcs in earnest, and an added exception would
widen what the sign-off record covers.
