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
