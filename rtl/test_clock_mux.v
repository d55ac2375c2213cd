// =============================================================================
// test_clock_mux.v : glitch-free mux from func_clk to scan_clk
// =============================================================================

module test_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire dsp_clk
);

    // scan_mode clears the outgoing enable directly, because its clock may
    // already have stopped, and the incoming enable rises at its own low phase.
    wire functional_mode = ~scan_mode;

    // -------------------------------------------------------------------------
    // Functional side
    // -------------------------------------------------------------------------

    wire scan_mode_at_func;
    wire enable_func;

    sync_cell u_mode_to_func (
        .clk (func_clk),
        .d   (scan_mode),
        .q   (scan_mode_at_func)
    );

    sky130_fd_sc_hd__dfrtn_1 u_enable_func (
        .CLK_N   (func_clk),
        .D       (~scan_mode_at_func),
        .RESET_B (functional_mode),
        .Q       (enable_func)
    );

    // -------------------------------------------------------------------------
    // Scan side
    // -------------------------------------------------------------------------

    wire scan_mode_at_scan;
    wire enable_scan;

    sync_cell u_mode_to_scan (
        .clk (scan_clk),
        .d   (scan_mode),
        .q   (scan_mode_at_scan)
    );

    sky130_fd_sc_hd__dfrtn_1 u_enable_scan (
        .CLK_N   (scan_clk),
        .D       (scan_mode_at_scan),
        .RESET_B (scan_mode),
        .Q       (enable_scan)
    );

    // -------------------------------------------------------------------------
    // Gating and combining
    // -------------------------------------------------------------------------

    // NAND pairs as in the rate mux
    wire gated_func_n;
    wire gated_scan_n;

    sky130_fd_sc_hd__nand2_4 u_gate_func (
        .A (func_clk),
        .B (enable_func),
        .Y (gated_func_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate_scan (
        .A (scan_clk),
        .B (enable_scan),
        .Y (gated_scan_n)
    );

    sky130_fd_sc_hd__nand2_8 u_combine (
        .A (gated_func_n),
        .B (gated_scan_n),
        .Y (dsp_clk)
    );

endmodule
