.. ============================================================================
.. 05_first_signoff.rst : first routed layout and first whole sign-off run
.. ============================================================================

=============================================================
Run 05: first routed layout and first whole sign-off run
=============================================================

The tree of run 04's trial D was routed and finished on 8 pinned cores
(global route 5.9 min, detailed route 47.4 min to 0 violations, fill, final
report, GDS), and ``signoff run signoff/mondego_dec.toml`` ran whole on it
(all three modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, 7 cores,
about 24 min, DRC the longest at 23.6 min). The run used a copy of the
repository outside its usual place, so the lock comparison did not run; the
project's own checks ran on the same database. The clock tree of this layout
is trial D, not the committed E4, which run 06 routes.

Results by class
----------------

.. table:: Checks of the whole run

   ==========================  ========================================================
   Class                       Result
   ==========================  ========================================================
   Function (design, bench,    pass: coverage 99.6% lines, 99.1% branches; mutants pass
   coverage, mutants, goals)   both bars
   Gate-level simulation       17 of 18 pass; test=scan fails on the final netlist
   Equivalence (equiv, rtl)    pass
   Crossings                   128 crossings in each functional mode had no entry
   Placement, macros, grid     pass
   Routing                     pass, 0 router violations, 2,381 mm of wire
   Antenna                     1 net over: an SRAM address on met3, ratio 19,988
                               against 19,649
   DRC, LVS                    pass (0 DRC results; SRAMs as the kit's black boxes)
   Power, IR drop              99.5 mW on the wide workload; drop 0.056% on VSS and
                               VDD (limit 3%)
   Setup                       worst +1.331 ns (wide, ss); every mode and corner met
   Hold                        -0.009 ns (tt) and -0.001 ns (ff), 1 to 2 endpoints,
                               tap_read to the lane 1 delay bank's csb1_q
   Clocks                      tree check: the mux flops hang on the clock ports with no
                               buffer; port skew 0.68 ns at the capture flops (0.5);
                               clock slew up to 1,083 ps at tt (150), 635 of 4,528 pins
   Electrical                  734 pins over their slew limit at ss, 640 of them
                               antenna diodes and 97 SRAM address and mask pins (up to
                               2.33 ns against 1.5); capacitance over on 44 pins at ss
   SDC, constrained,           pass
   exceptions, corners,
   parasitics
   ==========================  ========================================================

Lines from the run:

.. code-block:: text

   fail final/test=scan: ... ring beat of cycle 212 came out as 0/9650 in cycle 236,
        expected it unchanged (0/d900)
   fail hold/wide/tt_025C_1v80: -0.009405 ns (at least 0), u_fir_control/tap_read ...
        to lanes[1].u_lane/u_delay_bank/csb1_q$_DFF_P_/D; 2 of 9268 endpoints miss
   fail slew/wide/ss_100C_1v60: 734 pins over; worst lanes[0].u_lane/u_delay_bank/
        u_macro/web0 2.328 ns (at most 1.5)
   fail tree/wide: clk_a, clk_b: drives 5 registers with no tree between

Diagnosis and fixes
-------------------

The failing scan run was a testbench fault. Its ring checker ignored beats
that entered the node after scan_en rose, but not beats already inside it. On
the synthesized netlist scan_en does nothing, while on the final netlist it
shifts the ring node's registers, so those beats came out changed. The bench
now also leaves the beats in flight unchecked when a shift starts.

The crossings are the resets, the mux clears, the six handshake synchronizers
and the two buses that the handshake qualifies. Each now has an entry in the
sign-off configuration, after which the crossings check passed on this
layout (run alone).

The slew failures come from the antenna diodes, which are inserted after the
global-route repair and load its nets. The repair of that stage now keeps
margins of 50% on slew and 20% on capacitance. The same stage's stock antenna
repair stopped once on a cell that a diode had pushed onto a tap, so the
antennas are now repaired only by the project's step, which legalizes and
routes the moved cells again.

The clock report took an antenna diode on a clock net for the earliest sink
(3.5 ns of skew) and now skips diodes.

Project checks
--------------

``make check-clock`` and ``make check-sram-order`` failed, as run 04 expected.
On the extracted layout the SRAM order margins came to -0.19 ns (read, lane 2
coefficient bank) and -0.18 ns (input, lane 1 coefficient bank) at ss, and
-0.13 and -0.10 ns at ff. ``make check-scan`` passed on the final netlist
(nine chains, 476 to 503 flops). Each check's bad variant failed as it must:
the clock report on the placed database (44.9 ns insertion), the order check
with the first macro delayed, and the scan simulation on the unstitched
netlist.

Not fixed here
--------------

The tree check, port skew and clock slew at tt need changes to the clock
stage that this run did not make. The hold misses are 9 ps at most and were
not mended.
