.. ============================================================================
.. 21_rate_mux_recheck.rst : layout of the rate mux mend, port skew ECO
.. ============================================================================

=================================================================
Run 21: layout of the rate mux mend
=================================================================

Commit 292f1fa mends the rate mux (specification 6.2): an outgoing enable
that is still high after a held-off clear is checked again, and its clear
is applied once the clock has stopped again. The bench's ``mux_race`` run
gained a part (commit 2827c47) that fails on 60650be's rate mux in 8 of 8
tries and passes on the mended one.

``make signoff NUM_CORES=8 CPU_SET=0-7`` started at 00:43 UTC in a clean
clone of commit 292f1fa with an empty build folder, on 8 threads pinned to
cores 0 to 7.

.. table:: Stages of run 21

   ===============  ==========  ===============================================
   Stage            Minutes     Result
   ===============  ==========  ===============================================
   Synthesis        0.6         76,405 cells as sign-off's size check counts
                                them (run 20: 77,867)
   Floorplan        0.4
   Placement        41.0        setup +0.845 ns wide, +2.412 narrow, +4.129
                                shift, hold +0.494 ns (placement estimates)
   Clock stage      2.2
   Routing          129.9       -0.563 ns on global-route parasitics after
                                the hold cells (flow constraints); detailed
                                routing to 0 violations
   Final            2.3
   ECO round        about 20    routed -0.387 ns to +0.330 ns (2 endpoints,
                                4 gates resized), 67 hold cells; round 2
                                started at +0.380 ns and +0.120 ns; the
                                electrical check passed at ss, tt and ff;
                                no DRT-1231
   ===============  ==========  ===============================================

Port skew
---------

``signoff run`` on that layout failed one class, clocks, on port skew in
wide and narrow mode at ss; every other class passed or was open as listed
(size). The run was stopped before DRC once the fix below was under way.

.. code-block:: text

   FAIL  clocks       22 of 24 items passed
         fail port_skew/wide/ss_100C_1v60/dsp_clk: 0.60988 ns (at most 0.5),
              lanes[0].u_lane/u_coef_bank/wmask0_q[0]$_DFF_P_/CLK at 4.048,
              mean 3.438; 3 of 85 port registers over

The three registers end scan chains: two lane 2 chain heads take scan_in
(``product_ii_low[19]``, ``product_qi_low[15]``, on
``lanes2_lane_gate_leaf_10``) and the lane 0 coefficient bank's
``wmask0_q[0]`` drives scan_out. Sign-off times scan_in and scan_out in
wide and narrow mode too, so they count as port registers. The chain order
changed with the netlist, and on run 20's layout the chain ends lay near the
mean (port skew 0.474 ns). On this layout (ss parasitics, wide mode
constraints) their leaf buffers, clkbuf_16 cells, take about 0.3 ns from
their input nets:

.. code-block:: text

   lanes2_lane_gate_leaf_10_buffer   A 3.850 ns   X 4.178 ns   (input net lanes2_lane_gate_mid_2)
   lanes0_lane_gate_input_0_4_buffer A 3.948 ns   X 4.263 ns   (input net lanes0_lane_gate_macro_0,
                                                                 the macro's clk0 at 3.946 ns)

The ECO round now takes the registers on port paths in the flow
constraints and moves one that is more than 0.35 ns after their mean.

- First try (3c21f3c): stopped at once on STA-2204, because ``all_clocks``
  came as one list element.
- Second try (81c3860): a clkbuf_4 of its own, beside the register, on the
  leaf buffer's input net. In the flow constraints scan_en reached 3,989
  registers, so scan_en and scan_mode are left out, as the wide and narrow
  modes hold them; the round found 549 registers, mean 3.840 ns, and the
  same three at +0.692, +0.693 and +0.776 ns. After routing, round 2 found
  them at +0.630, +0.630 and +0.769 ns: the new buffer at ss took about as
  long as the clkbuf_16 leaf, and round 2 stacked a second buffer on each.
- Third try (014ee8c): the register's clock pin joins the leaf buffer's
  input net itself, in the first round only and ahead of the setup repair.

.. table:: ECO round of run 21 at 014ee8c (the round's own timing, flow constraints)

   ======================  =============================================
   Step                    Result
   ======================  =============================================
   Start (routed, base)    setup -0.387 ns, hold +0.022 ns
   Round 1 port registers  549 registers, mean 3.840 ns; three moved,
                           at +0.692, +0.693 and +0.776 ns
   Round 1 repair          +0.330 ns; hold cells; routed without DRT-1231
   Round 2 (extracted)     setup +0.376 ns, hold +0.115 ns at the start;
                           the three registers at +0.401, +0.399 and
                           +0.479 ns (left); 2 hold cells
   Electrical check        pass at ss, tt and ff
   ======================  =============================================

Sign-off
--------

``signoff run --record`` on that layout, in a second clone at 014ee8c,
wrote ``runs/signoff.csv`` (committed as f88ab7f) and gave SIGNOFF OPEN:
28 passed, size open (76,405 cells against 55,500, listed). Figures:

.. code-block:: text

   setup  +0.369 ns (wide, ss)   narrow +3.603   shift +2.699
   hold   +0.119 ns (ff, every mode)
   port skew 0.325 ns (ss, bound 0.5)   clock slew 137 ps (tt, bound 150)
   power 101.2 mW (tt)   IR drop 0.056%   DRC 0   LVS clean
   coverage 99.4% lines, 99.0% branches   mutants 29 of 30, 17 of 20

.. table:: Before and after the port register move (sign-off, wide, ss)

   ===================  ==================  ==================
   Figure               014ee8c's parent    after the move
                        (first layout)
   ===================  ==================  ==================
   Port skew            0.610 ns (fail)     0.325 ns
   Setup                not read            +0.369 ns
   Clocks class         22 of 24            24 of 24
   ===================  ==================  ==================

The first layout's run was stopped before its figures were written, so only
its port skew and the classes that had passed (every class but clocks, DRC
not reached) are known.

Project checks on the layout, run by hand before the release run: check-clock
failed (insertion 4.738 ns wide, 4.771 narrow, 5.100 shift, skew 1.629 ns,
shortest phase 6.474 ns) and check-sram-order failed on lane 0's
coefficient bank:

.. code-block:: text

   SRAM clock order at ss, wide mode, margins in ns
   bank                           regs     read register                     input register                      data pin
   lanes[0].u_lane/u_coef_bank   55/64   -0.052 read_data0[1]$_DFFE_PP_      0.004 wmask0_q[0]$_DFF_P_          0.759 din0[0]
   (five more banks: read at least +0.109, inputs at least +0.233)
   at ff: lanes[0] coefficient bank read -0.010, input +0.002, the rest at least +0.041

The moved ``wmask0_q[0]`` now sits on the macro pin's net, 0.004 ns after
the pin at ss by the check's rule. Specification 6.5's input rule (data at
least 0.1 ns after the pin) holds by the register's clock-to-output time.
switch-sdf at ss passed (shortest phase 6.525 ns, longest recovery 1,646
cycles); the other project checks ran in the release run below.

.. image:: 21_final_units.png

Routed layout after the ECO round (``eco/6_final.def``, ``units.py`` run by
hand with the target's arguments and the title "Run 21, routed").

Release run at f88ab7f
----------------------

Commit f88ab7f holds the renewed ``runs/signoff.csv``; no flow input
changed, so the stamps kept every stage and the ECO round. ``make signoff
NUM_CORES=8 CPU_SET=0-7`` in the same clone at f88ab7f, from 05:33 UTC:

.. table:: Release run of run 21 at f88ab7f

   ===================  ==========  ============================================
   Step                 Minutes     Result
   ===================  ==========  ============================================
   Stages up to ECO     0           kept by their stamps
   ``signoff run``      19          SIGNOFF OPEN: 29 passed (record among
                                    them, 22 of 22 figures within 2%), size
                                    open (76,405 cells, listed)
   Project checks       16          check-floorplan, check-scan (nine chains,
                                    493 to 504 flops), check-reset-x,
                                    check-gates (12 runs, 0 failed),
                                    switch-sdf (shortest phase 6.525 ns at
                                    ss, 6.607 ns at ff, longest recovery
                                    1,646 cycles) and views pass;
                                    check-clock and check-sram-order fail
                                    with the figures above
   ===================  ==========  ============================================

The whole ``make signoff`` took 35.3 minutes and exits non-zero (status
2), as written, since check-clock and
check-sram-order fail; both stand in ``signoff/pending``.

What was not run or stays open
------------------------------

- The stages up to the ECO round were not run again at the release commit;
  their stamps hash their inputs, which did not change after 014ee8c.
- The integration notes' figures of the clock latency, the models, the
  netlists and parasitics and the rate switch with SDF still come from
  run 20; ``make view-figures`` was not run on this layout.
- No placed picture, tree picture or port-path report was made.
- The ECO round's set of port registers (549 registers in the flow
  constraints) is not sign-off's (85 in wide mode), and its 0.35 ns bound
  was set from this layout's figures.
- dsp_clk insertion and skew (specification 6.6), the SRAM clock order
  check's read margin and the size stay open.
