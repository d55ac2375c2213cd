// =============================================================================
// rate_clock_mux.v : glitch-free clk_a / clk_b mux with ring_clk controller
// =============================================================================

module rate_clock_mux (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       ring_clk,
    input  wire       ring_reset_n,
    input  wire       rate_select,
    output wire       func_clk,
    output wire       enable_a,
    output wire       enable_b,
    output wire [3:0] mux_status
);

    // -------------------------------------------------------------------------
    // Controller on ring_clk
    // -------------------------------------------------------------------------

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_DROP  = 2'd1;
    localparam [1:0] STATE_RAISE = 2'd2;

    // An enable seen low this many cycles after its request fell has really
    // fallen, because the ring_clk synchronizer lags by two cycles.
    localparam [4:0] SETTLE_CYCLES  = 5'd3;
    localparam [4:0] TIMEOUT_CYCLES = 5'd15;
    localparam [4:0] ARM_CYCLES     = 5'd12;

    // Check after a timeout
    localparam [4:0] RELEASE_CYCLES = 5'd3;
    localparam [4:0] REARM_CYCLES   = 5'd5;
    localparam [4:0] RECLEAR_CYCLES = 5'd8;

    reg  [1:0] state;
    reg  [4:0] timer;
    reg        selected_b;
    reg        request_a;
    reg        request_b;
    reg        clear_a_n;
    reg        clear_b_n;
    reg        timed_out;
    reg        probe_a_n;
    reg        probe_b_n;

    wire       enable_a_ring;
    wire       enable_b_ring;

    sync_cell u_enable_a_to_ring (
        .clk (ring_clk),
        .d   (enable_a),
        .q   (enable_a_ring)
    );

    sync_cell u_enable_b_to_ring (
        .clk (ring_clk),
        .d   (enable_b),
        .q   (enable_b_ring)
    );

    wire outgoing_enabled = selected_b ? enable_a_ring : enable_b_ring;
    wire incoming_enabled = selected_b ? enable_b_ring : enable_a_ring;
    wire select_changed   = rate_select != selected_b;
    wire outgoing_off     = (timer >= SETTLE_CYCLES) && !outgoing_enabled;
    wire outgoing_stopped = timer == TIMEOUT_CYCLES;

    // Each request rises through a two-stage synchronizer in its own clock
    // and clears that synchronizer at once when it falls, so the enable of a
    // deselected side can only fall, at its clock's next falling edge.
    //
    // A reset wants clk_a at once and leaves both clears released, so a
    // running, selected clk_a keeps running. The interlock holds clk_a off
    // until enable_b, which can then only fall, is seen low.
    //
    // An outgoing clock that stops before its enable falls is cleared at the
    // timeout. Its activity flop is armed three cycles before, and a rising
    // edge after that holds the clear off, so a clock that has started again
    // is never cut in a phase and its enable falls at its next falling edge.
    //
    // One rising edge does not prove that the clock runs on, because it may
    // stop high after it. While the outgoing enable is still seen high after
    // a held-off clear, the clear is released, the activity flop is reset
    // and armed again, and the clear is applied three cycles later. The
    // activity flop is reset only while the clear is released, to avoid a
    // clear that cuts a phase. A deselected side stays cleared.
    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            state      <= STATE_DROP;
            timer      <= 5'd0;
            selected_b <= 1'b0;
            request_a  <= 1'b1;
            request_b  <= 1'b0;
            clear_a_n  <= 1'b1;
            clear_b_n  <= 1'b1;
            timed_out  <= 1'b0;
            probe_a_n  <= 1'b0;
            probe_b_n  <= 1'b0;
        end else begin
            case (state)
                STATE_DROP: begin
                    timer <= timer + 5'd1;
                    if (timer == ARM_CYCLES) begin
                        if (selected_b) begin
                            probe_a_n <= 1'b1;
                        end else begin
                            probe_b_n <= 1'b1;
                        end
                    end
                    if (outgoing_off || outgoing_stopped) begin
                        state <= STATE_RAISE;
                        timer <= 5'd0;
                        if (selected_b) begin
                            clear_a_n <= 1'b0;
                            clear_b_n <= 1'b1;
                            request_b <= 1'b1;
                        end else begin
                            clear_b_n <= 1'b0;
                            clear_a_n <= 1'b1;
                            request_a <= 1'b1;
                        end
                        if (!outgoing_off) begin
                            timed_out <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (select_changed) begin
                        state      <= STATE_DROP;
                        timer      <= 5'd0;
                        selected_b <= rate_select;
                        request_a  <= 1'b0;
                        request_b  <= 1'b0;
                        timed_out  <= 1'b0;
                        if (rate_select) begin
                            probe_b_n <= 1'b0;
                        end else begin
                            probe_a_n <= 1'b0;
                        end
                    end else if (state == STATE_RAISE && incoming_enabled) begin
                        state <= STATE_IDLE;
                        if (selected_b) begin
                            clear_a_n <= 1'b0;
                        end else begin
                            clear_b_n <= 1'b0;
                        end
                    end else if (state == STATE_RAISE && timed_out) begin
                        timer <= timer + 5'd1;
                        if (timer == RELEASE_CYCLES) begin
                            if (!outgoing_enabled) begin
                                timer <= timer;
                            end else if (selected_b) begin
                                clear_a_n <= 1'b1;
                            end else begin
                                clear_b_n <= 1'b1;
                            end
                        end
                        if (timer == REARM_CYCLES - 5'd1) begin
                            if (selected_b) begin
                                probe_a_n <= 1'b0;
                            end else begin
                                probe_b_n <= 1'b0;
                            end
                        end
                        if (timer == REARM_CYCLES) begin
                            if (selected_b) begin
                                probe_a_n <= 1'b1;
                            end else begin
                                probe_b_n <= 1'b1;
                            end
                        end
                        if (timer == RECLEAR_CYCLES) begin
                            timer <= 5'd0;
                            if (selected_b) begin
                                clear_a_n <= 1'b0;
                            end else begin
                                clear_b_n <= 1'b0;
                            end
                        end
                    end
                end
            endcase
        end
    end

    assign mux_status = {timed_out, state != STATE_IDLE, enable_b_ring, enable_a_ring};

    // -------------------------------------------------------------------------
    // clk_a side
    // -------------------------------------------------------------------------

    wire request_a_meta;
    wire request_a_synced;
    wire enable_b_at_a;
    wire running_a;
    wire enable_a_clear_n;

    sky130_fd_sc_hd__dfrtp_1 u_request_a_meta (
        .CLK     (clk_a),
        .D       (1'b1),
        .RESET_B (request_a),
        .Q       (request_a_meta)
    );

    sky130_fd_sc_hd__dfrtp_1 u_request_a_sync (
        .CLK     (clk_a),
        .D       (request_a_meta),
        .RESET_B (request_a),
        .Q       (request_a_synced)
    );

    sync_cell u_enable_b_to_a (
        .clk (clk_a),
        .d   (enable_b),
        .q   (enable_b_at_a)
    );

    wire next_enable_a = request_a_synced & ~enable_b_at_a;

    sky130_fd_sc_hd__dfrtp_1 u_running_a (
        .CLK     (clk_a),
        .D       (1'b1),
        .RESET_B (probe_a_n),
        .Q       (running_a)
    );

    sky130_fd_sc_hd__or2_2 u_enable_a_clear (
        .A (clear_a_n),
        .B (running_a),
        .X (enable_a_clear_n)
    );

    sky130_fd_sc_hd__dfrtn_1 u_enable_a (
        .CLK_N   (clk_a),
        .D       (next_enable_a),
        .RESET_B (enable_a_clear_n),
        .Q       (enable_a)
    );

    // -------------------------------------------------------------------------
    // clk_b side
    // -------------------------------------------------------------------------

    wire request_b_meta;
    wire request_b_synced;
    wire enable_a_at_b;
    wire running_b;
    wire enable_b_clear_n;

    sky130_fd_sc_hd__dfrtp_1 u_request_b_meta (
        .CLK     (clk_b),
        .D       (1'b1),
        .RESET_B (request_b),
        .Q       (request_b_meta)
    );

    sky130_fd_sc_hd__dfrtp_1 u_request_b_sync (
        .CLK     (clk_b),
        .D       (request_b_meta),
        .RESET_B (request_b),
        .Q       (request_b_synced)
    );

    sync_cell u_enable_a_to_b (
        .clk (clk_b),
        .d   (enable_a),
        .q   (enable_a_at_b)
    );

    wire next_enable_b = request_b_synced & ~enable_a_at_b;

    sky130_fd_sc_hd__dfrtp_1 u_running_b (
        .CLK     (clk_b),
        .D       (1'b1),
        .RESET_B (probe_b_n),
        .Q       (running_b)
    );

    sky130_fd_sc_hd__or2_2 u_enable_b_clear (
        .A (clear_b_n),
        .B (running_b),
        .X (enable_b_clear_n)
    );

    sky130_fd_sc_hd__dfrtn_1 u_enable_b (
        .CLK_N   (clk_b),
        .D       (next_enable_b),
        .RESET_B (enable_b_clear_n),
        .Q       (enable_b)
    );

    // -------------------------------------------------------------------------
    // Gating and combining
    // -------------------------------------------------------------------------

    // NAND pairs pass each clock inverted and the combining NAND restores it.
    // They take half the delay of an AND-OR pair at the slow corner.
    wire gated_a_n;
    wire gated_b_n;

    sky130_fd_sc_hd__nand2_4 u_gate_a (
        .A (clk_a),
        .B (enable_a),
        .Y (gated_a_n)
    );

    sky130_fd_sc_hd__nand2_4 u_gate_b (
        .A (clk_b),
        .B (enable_b),
        .Y (gated_b_n)
    );

    sky130_fd_sc_hd__nand2_4 u_combine (
        .A (gated_a_n),
        .B (gated_b_n),
        .Y (func_clk)
    );

endmodule
