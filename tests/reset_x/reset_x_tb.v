// =============================================================================
// reset_x_tb.v : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    reg         clk_a = 1'b0;
    reg         clk_b = 1'b0;
    reg         ring_clk = 1'b0;
    reg         scan_clk = 1'b0;
    reg         dsp_rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg  [3:0]  mod_data = 4'd0;
    reg         ring_in_start = 1'b0;
    reg  [15:0] ring_in_data = 16'd0;
    reg         scan_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [8:0]  scan_in = 9'd0;

    wire [31:0] mod_tune;
    wire        bb_clk;
    wire [15:0] bb_i;
    wire [15:0] bb_q;
    wire        bb_valid;
    wire        ring_out_start;
    wire [15:0] ring_out_data;
    wire [8:0]  scan_out;

    mondego_dec dut (
        .clk_a          (clk_a),
        .clk_b          (clk_b),
        .mod_data       (mod_data),
        .mod_tune       (mod_tune),
        .bb_clk         (bb_clk),
        .bb_i           (bb_i),
        .bb_q           (bb_q),
        .bb_valid       (bb_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_start  (ring_in_start),
        .ring_in_data   (ring_in_data),
        .ring_out_start (ring_out_start),
        .ring_out_data  (ring_out_data),
        .dsp_rst_n      (dsp_rst_n),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    always #6.6665 clk_a = ~clk_a;
    always #8.3335 clk_b = ~clk_b;
    always #50.0   ring_clk = ~ring_clk;
    always #20.0   scan_clk = ~scan_clk;

    // modulator words
    always @(posedge clk_a) begin
        mod_data <= #2 mod_data + 4'd3;
    end

    integer failures;
    integer cycle;
    reg     skip_dsp_reset;

    task check_outputs;
        begin
            if ((^{bb_valid, ring_out_start, ring_out_data, mod_tune, bb_clk, scan_out}) === 1'bx) begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("unknown control output at %t: bb_valid %b ring_out_start %b mod_tune %h bb_clk %b",
                             $time, bb_valid, ring_out_start, mod_tune, bb_clk);
            end
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 10);
        failures = 0;
        skip_dsp_reset = $test$plusargs("skip_dsp_reset");
        dsp_rst_n = skip_dsp_reset;

        // ring reset first, so that the rate mux settles on clk_a
        #1000;
        ring_rst_n = 1'b1;
        #2000;
        dsp_rst_n = 1'b1;
        #1000;

        // every control output is known after reset, for 2,000 clk_a cycles
        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            @(negedge clk_a);
            check_outputs;
        end

        if (failures == 0) begin
            $display("RESET X CHECK PASSED");
        end else begin
            $display("RESET X CHECK FAILED: %0d cycles with an unknown control output", failures);
        end
        $finish;
    end

endmodule
