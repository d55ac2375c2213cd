.. ============================================================================
.. interface.rst : ports, registers and ring protocol
.. ============================================================================

=====================
mondego_dec interface
=====================

1 Ports
=======

The ports of ``mondego_dec`` are listed in the next table, grouped by
interface. Every port is a scalar or a packed vector.

.. table:: Ports

   ================  ===  =====  ===========  ========================================
   Port              Dir  Width  Clock        Function
   ================  ===  =====  ===========  ========================================
   clk_a             in   1                   wide-mode sample clock, 75 MHz
   clk_b             in   1                   narrow-mode sample clock, 60 MHz
   mod_data          in   4      clk_a/clk_b  modulator word, signed
   mod_tune          out  32     clk_a/clk_b  loop-filter tuning code, unsigned
   bb_clk            out  1                   forwarded dsp_clk
   bb_i              out  16     bb_clk       output I, signed
   bb_q              out  16     bb_clk       output Q, signed
   bb_valid          out  1      bb_clk       one-cycle strobe per output
   ring_clk          in   1                   register ring clock, 10 MHz
   ring_rst_n        in   1      async        ring node reset, active low
   ring_in_start     in   1      ring_clk     first beat of a frame
   ring_in_data      in   16     ring_clk     frame beat
   ring_out_start    out  1      ring_clk     first beat of a frame
   ring_out_data     out  16     ring_clk     frame beat
   dsp_rst_n         in   1      async        dsp_clk domain reset, active low
   scan_clk          in   1                   scan shift clock, 25 MHz
   scan_mode         in   1      static       selects scan_clk, bypasses reset
                                              synchronizers
   scan_en           in   1      scan_clk     shift enable, opens clock gates
   scan_in           in   9      scan_clk     chain inputs (8 dsp_clk, 1 ring_clk)
   scan_out          out  9      scan_clk     chain outputs
   ================  ===  =====  ===========  ========================================

2 Pin timing
============

The budgets below are at the block's pins. The modulator's clock arrives with
its data, so its ports are timed against the clk_a or clk_b pin. The baseband
is timed against bb_clk at its pin.

.. table:: Pin budgets

   =====================  ============  ======================================
   Ports                  Modes         Budget
   =====================  ============  ======================================
   mod_data               wide, narrow  valid 1.0 to 4.7 ns after the clock
                                        pin's rising edge
   mod_tune               wide, narrow  4.7 ns setup and 0.5 ns hold at the
                                        modulator against the clock pin
   bb_i, bb_q, bb_valid   wide          6.7 ns output delay against bb_clk
   bb_i, bb_q, bb_valid   narrow        8.3 ns output delay against bb_clk
   ring_in_*, ring_out_*  wide, narrow  45 ns in and out, ring_clk
   scan_in, scan_out      shift         20 ns in and out, scan_clk
   =====================  ============  ======================================

mod_data is captured on the falling edge of dsp_clk. bb_i and bb_q change only
at the rising edge of bb_clk at which bb_valid rises, and hold until the next
output. A dsp reset clears them to 0. mod_tune changes only at a rising edge of dsp_clk, and holds while
scan_mode is 1.

3 Ring protocol
===============

3.1 Frames
----------

The ring carries one 16-bit beat per ring_clk cycle. A frame is four beats,
the first marked by ring_in_start. Beats outside a frame are idle. The node
passes every beat, idle or not, from ring_in to ring_out with a fixed latency
of 24 ring_clk cycles, and changes only the frames addressed to it.

.. table:: Frame beats

   ====  ========  ================================================
   Beat  Bits      Field
   ====  ========  ================================================
   0     [15:12]   node address (this node: 0xD)
   0     [11:10]   command: 1 read, 2 write, 0 and 3 no operation
   0     [9]       served, set by the addressed node
   0     [8]       accepted, set by the addressed node
   0     [7:0]     tag, passed unchanged
   1     [15:0]    register address
   2     [15:0]    data [31:16]
   3     [15:0]    data [15:0]
   ====  ========  ================================================

A frame is addressed to the node when its address is 0xD, its command is read
or write and its served bit is clear. The node then sets served, and sets
accepted if it carried out the access and clears it otherwise. An accepted
read returns its data in beats 2 and 3. Beats 2 and 3 of a write, and of a
read that is not accepted, pass unchanged. A start beat inside a frame begins
a new frame, and the earlier frame passes unchanged.

Frame cycle c is the ring_clk cycle in which ring_in carries beat c of the
frame, the header being cycle 0. The node marks the frame served once its four
beats are in (cycle 4), and the frame leaves ring_out in cycles 24 to 27. A
ring reset drops the beats inside the node and those that enter during the
reset or within two ring_clk cycles of its release. ring_out carries idle
beats of data 0 in their place.

3.2 Access to the dsp_clk domain
--------------------------------

Registers in the ring_clk domain (RATE_SELECT and MUX_STATUS) are always
accepted. Every other access crosses to the dsp_clk domain by a four-phase
handshake with a commit.

1. At the ring_clk edge that ends frame cycle 4 (the header is cycle 0) the
   node raises its request, with the address, command and data held in
   ring_clk registers.
2. The dsp side reads the register or bank word, or only prepares a write, and
   answers ready. A write has no effect yet.
3. If ready reaches the node by frame cycle 20, the node accepts the frame,
   and for a write raises commit. Only then does the dsp side carry out the
   write, and it answers done.
4. The node drops request and commit once it has ready (and done for a
   write), or at frame cycle 20 without ready. The dsp side then drops its
   answers.

A frame is not accepted when ready misses frame cycle 20, or when the previous
handshake has not returned to idle by frame cycle 4. A write that is not
accepted never takes effect, then or later. The node raises commit by the
ring_clk edge that ends frame cycle 20. An accepted register write then takes
effect at the third or fourth running dsp_clk edge after commit rises, and a
coefficient write once port 0 is free after that, unless a dsp reset comes
first. A dsp reset clears the dsp side
of the handshake, and the dsp side answers nothing until it has seen the
request low, so no request of before the reset executes after it.

At 60 MHz the dsp side has about 90 cycles between the request and the
deadline. A handshake needs the previous one to be past its frame cycle 20 and
idle on both sides, so a frame that comes less than 17 ring_clk cycles after
the frame of the previous handshake is not accepted. Frames of RATE_SELECT and
MUX_STATUS and frames refused at frame cycle 4 start no handshake and do not
count. Only RATE_SELECT and MUX_STATUS are served in the ring_clk domain, and
every other address, unmapped ones included, takes the handshake.

4 Registers
===========

The registers are listed in the next table. Addresses are 16 bits. Unused bits
read as 0 and are ignored on write. A read or write of an unmapped address is
accepted, reads 0 and has no effect.

.. table:: Register map

   =======  ============  ======  ========  ===========  =================================
   Address  Name          Domain  Access    Reset        Fields
   =======  ============  ======  ========  ===========  =================================
   0x0000   ID            dsp     read      0x4D44_4543  block identifier
   0x0001   CONTROL       dsp     rw        0x0000_0007  [0] run, [1] tune_enable,
                                                         [2] adapt_enable,
                                                         [5:4] plan_select,
                                                         [8] reload (write 1, reads 0)
   0x0002   NCO_FREQ      dsp     rw        0x0040_0000  [23:0] phase step F
   0x0003   LMS_CONFIG    dsp     rw        0x001C_1008  [3:0] window_log2,
                                                         [13:8] step_shift,
                                                         [21:16] tap_shift
   0x0004   TUNE_CODE     dsp     rw        0x8000_0000  [31:0] tuning code
   0x0005   STATUS        dsp     read                   [0] narrow, [1] output valid,
                                                         [2] active page,
                                                         [3] restart in progress,
                                                         [15:8] window count
   0x0006   NTF_ERROR     dsp     read      0            last sat(E[j], 32)
   0x0100   RATE_SELECT   ring    rw        0            [0] 0 wide, 1 narrow
   0x0101   MUX_STATUS    ring    read                   [0] clk_a enabled,
                                                         [1] clk_b enabled,
                                                         [2] switch in progress,
                                                         [3] last switch timed out
   0x1000+  COEFFICIENT   dsp     rw                     lane k, word a at
                                                         0x1000 + 256 k + a
   =======  ============  ======  ========  ===========  =================================

A write of a read-only register (ID, STATUS, NTF_ERROR or MUX_STATUS) is
accepted and has no effect. window_log2 values below 7 act as 7 and values
above 14 act as 14, and LMS_CONFIG reads back as written. NTF_ERROR keeps the
last window's value across a restart, and only a dsp reset clears it. STATUS
bit 3 is set while CONTROL.run is clear and from a restart until its page copy
ends. The window count counts the windows completed since the restart, modulo
256. A COEFFICIENT write reaches only words 0 to 191 (the plan sets). A write
of a page word is accepted and has no effect, and a read of any word returns
it. A COEFFICIENT access of a lane that does not exist is unmapped. A plan set
that is written reaches the pages at the next restart.

5 Orderings and outcomes
========================

Where two requests can meet on one address or resource, the outcome is fixed
as given below.

.. table:: Meeting requests

   =============================================  ================================================
   Case                                           Outcome
   =============================================  ================================================
   ring access and tap update on coefficient      the update pass goes first, the ring access
   port 0                                         waits and is served after it or not accepted
   ring access and page copy on port 0            the copy goes first, as above
   delay-line write and tap read                  never one address: a read covers the N newest
                                                  samples and the write the next, with 256 words
   page swap and FIR read                         the swap acts between sweeps, never within one
   tap update write and FIR read                  different pages, never one address
   ring write and FIR read                        different words (plan sets against pages)
   ring access during a dsp reset                 not accepted, no effect
   ring access during a rate switch or with       not accepted if dsp_clk does not give ready by
   dsp_clk stopped                                frame cycle 20, no effect
   ring access in the first cycle after a dsp     served normally with reset values
   reset
   ring reset with a handshake in flight          request and commit drop and the frame is lost.
                                                  A write whose commit was raised may still take
                                                  effect, and no other access has an effect
   TUNE_CODE write at a window end                the write wins if both land at one edge
   =============================================  ================================================
