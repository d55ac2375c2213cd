// =============================================================================
// mondego_dec.v : sigma-delta receiver back end, top level
// =============================================================================

module mondego_dec #(
    parameter LANES = 3
) (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire [3:0]  mod_data,
    output wire [31:0] mod_tune,

    output wire        bb_clk,
    output wire [15:0] bb_i,
    output wire [15:0] bb_q,
    output wire        bb_valid,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,

    input  wire        dsp_rst_n,

    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    wire        ring_reset_n;
    wire        rate_select;
    wire        func_clk;
    wire        enable_a;
    wire        enable_b;
    wire [3:0]  mux_status;
    wire        dsp_clk;
    wire        dsp_reset_n;
    wire        reset;

    reset_sync #(
        .ASYNC_ASSERT (1)
    ) u_ring_reset (
        .clk         (ring_clk),
        .reset_n_in  (ring_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (ring_reset_n)
    );

    rate_clock_mux u_rate_mux (
        .clk_a        (clk_a),
        .clk_b        (clk_b),
        .ring_clk     (ring_clk),
        .ring_reset_n (ring_reset_n),
        .rate_select  (rate_select),
        .func_clk     (func_clk),
        .enable_a     (enable_a),
        .enable_b     (enable_b),
        .mux_status   (mux_status)
    );

    test_clock_mux u_test_mux (
        .func_clk  (func_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .dsp_clk   (dsp_clk)
    );

    reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_dsp_reset (
        .clk         (dsp_clk),
        .reset_n_in  (dsp_rst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (dsp_reset_n)
    );

    assign reset  = ~dsp_reset_n;
    assign bb_clk = dsp_clk;

    // scan chains are stitched by the flow
    assign scan_out = 9'b0;

    // -------------------------------------------------------------------------
    // Ring node and registers
    // -------------------------------------------------------------------------

    wire        ring_request;
    wire        ring_commit;
    wire        ring_write;
    wire [15:0] ring_address;
    wire [31:0] ring_write_data;
    wire        dsp_ready;
    wire        dsp_done;
    wire        dsp_busy;
    wire [31:0] dsp_read_data;

    wire        run;
    wire        tune_enable;
    wire        adapt_enable;
    wire [1:0]  plan_select;
    wire        reload;
    wire [23:0] nco_freq;
    wire [3:0]  window_log2;
    wire [5:0]  step_shift;
    wire [5:0]  tap_shift;
    wire        tune_code_write;
    wire [31:0] tune_code_write_data;
    wire [31:0] tune_code;
    wire        narrow;
    wire        output_valid;
    wire        active_page;
    wire        restart_busy;
    wire [7:0]  window_count;
    wire [31:0] ntf_error;
    wire        coef_request;
    wire        coef_write;
    wire [2:0]  coef_lane;
    wire [7:0]  coef_word;
    wire [31:0] coef_write_data;
    wire        coef_done;
    wire [31:0] coef_read_data;
    wire        lms_clock_enable;

    ring_node u_ring (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_reset_n),
        .ring_in_start   (ring_in_start),
        .ring_in_data    (ring_in_data),
        .ring_out_start  (ring_out_start),
        .ring_out_data   (ring_out_data),
        .rate_select     (rate_select),
        .mux_status      (mux_status),
        .ring_request    (ring_request),
        .ring_commit     (ring_commit),
        .ring_write      (ring_write),
        .ring_address    (ring_address),
        .ring_write_data (ring_write_data),
        .dsp_ready       (dsp_ready),
        .dsp_done        (dsp_done),
        .dsp_busy        (dsp_busy),
        .dsp_read_data   (dsp_read_data)
    );

    dsp_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk                  (dsp_clk),
        .reset                (reset),
        .ring_request         (ring_request),
        .ring_commit          (ring_commit),
        .ring_write           (ring_write),
        .ring_address         (ring_address),
        .ring_write_data      (ring_write_data),
        .dsp_ready            (dsp_ready),
        .dsp_done             (dsp_done),
        .dsp_busy             (dsp_busy),
        .dsp_read_data        (dsp_read_data),
        .run                  (run),
        .tune_enable          (tune_enable),
        .adapt_enable         (adapt_enable),
        .plan_select          (plan_select),
        .reload               (reload),
        .nco_freq             (nco_freq),
        .window_log2          (window_log2),
        .step_shift           (step_shift),
        .tap_shift            (tap_shift),
        .tune_code_write      (tune_code_write),
        .tune_code_write_data (tune_code_write_data),
        .tune_code            (tune_code),
        .narrow               (narrow),
        .output_valid         (output_valid),
        .active_page          (active_page),
        .restart_busy         (restart_busy),
        .window_count         (window_count),
        .ntf_error            (ntf_error),
        .coef_request         (coef_request),
        .coef_write           (coef_write),
        .coef_lane            (coef_lane),
        .coef_word            (coef_word),
        .coef_write_data      (coef_write_data),
        .coef_done            (coef_done),
        .coef_read_data       (coef_read_data),
        .lms_clock_enable     (lms_clock_enable)
    );

    // -------------------------------------------------------------------------
    // Front end
    // -------------------------------------------------------------------------

    wire        flush;
    wire [3:0]  word;
    wire [11:0] cosine;
    wire [11:0] sine;
    wire [15:0] mix_i;
    wire [15:0] mix_q;
    wire        sample_valid;
    wire [15:0] sample_i;
    wire [15:0] sample_q;

    mod_capture u_capture (
        .clk      (dsp_clk),
        .flush    (flush),
        .mod_data (mod_data),
        .word     (word)
    );

    nco u_nco (
        .clk      (dsp_clk),
        .flush    (flush),
        .nco_freq (nco_freq),
        .cosine   (cosine),
        .sine     (sine)
    );

    complex_mixer u_mixer (
        .clk    (dsp_clk),
        .flush  (flush),
        .word   (word),
        .cosine (cosine),
        .sine   (sine),
        .mix_i  (mix_i),
        .mix_q  (mix_q)
    );

    cic_decimator u_cic_i (
        .clk          (dsp_clk),
        .flush        (flush),
        .narrow       (narrow),
        .in           (mix_i),
        .sample_valid (sample_valid),
        .sample       (sample_i)
    );

    // both decimators count alike, so one valid serves
    cic_decimator u_cic_q (
        .clk          (dsp_clk),
        .flush        (flush),
        .narrow       (narrow),
        .in           (mix_q),
        .sample_valid (),
        .sample       (sample_q)
    );

    // -------------------------------------------------------------------------
    // FIR control and lanes
    // -------------------------------------------------------------------------

    wire                update_request;
    wire [7:0]          tap_error;
    wire [LANES-1:0]    lane_clock_enable;
    wire [LANES-1:0]    lane_sample_write;
    wire [8*LANES-1:0]  lane_sample_address;
    wire [32*LANES-1:0] lane_sample_data;
    wire                tap_read;
    wire                tap_first;
    wire                tap_update;
    wire                copy_read;
    wire [7:0]          coef_read_address;
    wire [8*LANES-1:0]  delay_read_address;
    wire [7:0]          update_error;
    wire [LANES-1:0]    coef_port_select;
    wire                coef_port_write;
    wire                coef_port_copy;
    wire [7:0]          coef_port_address;
    wire [31:0]         coef_port_data;
    wire [32*LANES-1:0] lane_port_data;
    wire                sum_ready;
    wire [34*LANES-1:0] lane_sum_i;
    wire [34*LANES-1:0] lane_sum_q;

    fir_control #(
        .LANES (LANES)
    ) u_fir_control (
        .clk                 (dsp_clk),
        .reset               (reset),
        .enable_b            (enable_b),
        .run                 (run),
        .plan_select         (plan_select),
        .reload              (reload),
        .adapt_enable        (adapt_enable),
        .sample_valid        (sample_valid),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .update_request      (update_request),
        .tap_error           (tap_error),
        .coef_request        (coef_request),
        .coef_write          (coef_write),
        .coef_lane           (coef_lane),
        .coef_word           (coef_word),
        .coef_write_data     (coef_write_data),
        .coef_done           (coef_done),
        .coef_read_data      (coef_read_data),
        .flush               (flush),
        .narrow              (narrow),
        .output_valid        (output_valid),
        .active_page         (active_page),
        .restart_busy        (restart_busy),
        .lane_clock_enable   (lane_clock_enable),
        .lane_sample_write   (lane_sample_write),
        .lane_sample_address (lane_sample_address),
        .lane_sample_data    (lane_sample_data),
        .tap_read            (tap_read),
        .tap_first           (tap_first),
        .tap_update          (tap_update),
        .copy_read           (copy_read),
        .coef_read_address   (coef_read_address),
        .delay_read_address  (delay_read_address),
        .update_error        (update_error),
        .coef_port_select    (coef_port_select),
        .coef_port_write     (coef_port_write),
        .coef_port_copy      (coef_port_copy),
        .coef_port_address   (coef_port_address),
        .coef_port_data      (coef_port_data),
        .lane_port_data      (lane_port_data),
        .sum_ready           (sum_ready)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire lane_clk;

            clock_gate u_lane_gate (
                .clk         (dsp_clk),
                .enable      (lane_clock_enable[lane]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            fir_lane u_lane (
                .clk                 (lane_clk),
                .flush               (flush),
                .sample_write        (lane_sample_write[lane]),
                .sample_address      (lane_sample_address[8*lane +: 8]),
                .sample_data         (lane_sample_data[32*lane +: 32]),
                .tap_read            (tap_read),
                .tap_first           (tap_first),
                .tap_update          (tap_update),
                .copy_read           (copy_read),
                .coef_read_address   (coef_read_address),
                .delay_read_address  (delay_read_address[8*lane +: 8]),
                .update_error        (update_error),
                .coef_port_select    (coef_port_select[lane]),
                .coef_port_write     (coef_port_write),
                .coef_port_copy      (coef_port_copy),
                .coef_port_address   (coef_port_address),
                .coef_port_data      (coef_port_data),
                .coef_port_read_data (lane_port_data[32*lane +: 32]),
                .sum_i               (lane_sum_i[34*lane +: 34]),
                .sum_q               (lane_sum_q[34*lane +: 34])
            );
        end
    endgenerate

    fir_combine #(
        .LANES (LANES)
    ) u_fir_combine (
        .clk        (dsp_clk),
        .reset      (reset),
        .flush      (flush),
        .sum_ready  (sum_ready),
        .lane_sum_i (lane_sum_i),
        .lane_sum_q (lane_sum_q),
        .bb_i       (bb_i),
        .bb_q       (bb_q),
        .bb_valid   (bb_valid)
    );

    // -------------------------------------------------------------------------
    // LMS engine
    // -------------------------------------------------------------------------

    wire lms_clk;

    clock_gate u_lms_gate (
        .clk         (dsp_clk),
        .enable      (lms_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (lms_clk)
    );

    lms_engine u_lms (
        .clk                  (lms_clk),
        .reset                (reset),
        .flush                (flush),
        .scan_mode            (scan_mode),
        .tune_enable          (tune_enable),
        .adapt_enable         (adapt_enable),
        .window_log2          (window_log2),
        .step_shift           (step_shift),
        .tap_shift            (tap_shift),
        .tune_code_write      (tune_code_write),
        .tune_code_write_data (tune_code_write_data),
        .sample_valid         (sample_valid),
        .sample_i             (sample_i),
        .sample_q             (sample_q),
        .mod_tune             (mod_tune),
        .tune_code            (tune_code),
        .ntf_error            (ntf_error),
        .window_count         (window_count),
        .tap_error            (tap_error),
        .update_request       (update_request)
    );

endmodule
