// =============================================================================
// lms_engine.v : notch noise estimate, window sums and tuning loop
// =============================================================================

module lms_engine (
    input  wire        clk,
    input  wire        reset,
    input  wire        flush,
    input  wire        scan_mode,
    input  wire        tune_enable,
    input  wire        adapt_enable,
    input  wire [3:0]  window_log2,
    input  wire [5:0]  step_shift,
    input  wire [5:0]  tap_shift,
    input  wire        tune_code_write,
    input  wire [31:0] tune_code_write_data,
    input  wire        sample_valid,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    output reg  [31:0] mod_tune,
    output wire [31:0] tune_code,
    output wire [31:0] ntf_error,
    output reg  [7:0]  window_count,
    output reg  [7:0]  tap_error,
    output reg         update_request
);

localparam [31:0] CODE_RESET = 32'h8000_0000;

wire clear = reset | flush;

// =============================================================================
// Difference
// =============================================================================

reg signed [15:0] sample_previous_i;
reg signed [15:0] sample_previous_q;

wire signed [15:0] sample_signed_i = sample_i;
wire signed [15:0] sample_signed_q = sample_q;

wire signed [16:0] slope_i = sample_signed_i - sample_previous_i;
wire signed [16:0] slope_q = sample_signed_q - sample_previous_q;

wire [15:0] slope_limited_i = (slope_i[16] == slope_i[15]) ? slope_i[15:0] : {slope_i[16], {15{~slope_i[16]}}};
wire [15:0] slope_limited_q = (slope_q[16] == slope_q[15]) ? slope_q[15:0] : {slope_q[16], {15{~slope_q[16]}}};

reg signed [15:0] difference_i;
reg signed [15:0] difference_q;
reg signed [15:0] difference_previous_i;
reg signed [15:0] difference_previous_q;
reg               difference_valid;

always @(posedge clk) begin
    if (clear) begin
        sample_previous_i     <= 16'sd0;
        sample_previous_q     <= 16'sd0;
        difference_i          <= 16'sd0;
        difference_q          <= 16'sd0;
        difference_previous_i <= 16'sd0;
        difference_previous_q <= 16'sd0;
        difference_valid      <= 1'b0;
    end
    else begin
        difference_valid <= sample_valid;
        if (sample_valid) begin
            sample_previous_i     <= sample_signed_i;
            sample_previous_q     <= sample_signed_q;
            difference_i          <= slope_limited_i;
            difference_q          <= slope_limited_q;
            difference_previous_i <= difference_i;
            difference_previous_q <= difference_q;
        end
    end
end

// =============================================================================
// Window products, 16 x 8 halves then their sum
// =============================================================================

// A takes eI[n-1] * eQ[n] and B takes eQ[n-1] * eI[n]. The second factor is
// split into a signed upper byte and an unsigned lower byte.
wire signed [7:0] high_byte_a = difference_q[15:8];
wire signed [7:0] high_byte_b = difference_i[15:8];
wire signed [8:0] low_byte_a  = {1'b0, difference_q[7:0]};
wire signed [8:0] low_byte_b  = {1'b0, difference_i[7:0]};

reg signed [23:0] partial_high_a;
reg signed [23:0] partial_high_b;
reg signed [23:0] partial_low_a;
reg signed [23:0] partial_low_b;
reg               partial_valid;

always @(posedge clk) begin
    partial_high_a <= difference_previous_i * high_byte_a;
    partial_high_b <= difference_previous_q * high_byte_b;
    partial_low_a  <= difference_previous_i * low_byte_a;
    partial_low_b  <= difference_previous_q * low_byte_b;
end

wire signed [31:0] partial_high_a_shifted = {partial_high_a, 8'd0};
wire signed [31:0] partial_high_b_shifted = {partial_high_b, 8'd0};
wire signed [31:0] partial_low_a_extended = {{8{partial_low_a[23]}}, partial_low_a};
wire signed [31:0] partial_low_b_extended = {{8{partial_low_b[23]}}, partial_low_b};

reg signed [31:0] term_a;
reg signed [31:0] term_b;
reg               term_valid;

always @(posedge clk) begin
    term_a <= partial_high_a_shifted + partial_low_a_extended;
    term_b <= partial_high_b_shifted + partial_low_b_extended;
end

always @(posedge clk) begin
    if (clear) begin
        partial_valid <= 1'b0;
        term_valid    <= 1'b0;
    end
    else begin
        partial_valid <= difference_valid;
        term_valid    <= partial_valid;
    end
end

// =============================================================================
// Window sums
// =============================================================================

wire signed [47:0] term_a_extended = {{16{term_a[31]}}, term_a};
wire signed [47:0] term_b_extended = {{16{term_b[31]}}, term_b};

reg signed [47:0] sum_a;
reg signed [47:0] sum_b;
reg        [13:0] sample_count;
reg               window_end;

// Bits 0 to 6 always lie inside the window, since window_log2 is at least 7.
wire [6:0] window_span = {window_log2 > 4'd13,
                          window_log2 > 4'd12,
                          window_log2 > 4'd11,
                          window_log2 > 4'd10,
                          window_log2 > 4'd9,
                          window_log2 > 4'd8,
                          window_log2 > 4'd7};

wire window_last = (&sample_count[6:0]) & (&(sample_count[13:7] | ~window_span));

always @(posedge clk) begin
    if (clear) begin
        sum_a        <= 48'sd0;
        sum_b        <= 48'sd0;
        sample_count <= 14'd0;
        window_end   <= 1'b0;
    end
    else begin
        window_end <= term_valid & window_last;
        if (window_end) begin
            sum_a <= 48'sd0;
            sum_b <= 48'sd0;
        end
        else if (term_valid) begin
            sum_a <= sum_a + term_a_extended;
            sum_b <= sum_b + term_b_extended;
        end
        if (term_valid)
            sample_count <= sample_count + 14'd1;
    end
end

// =============================================================================
// NTF error, step and tap error
// =============================================================================

// A flush clears the loop flags, so a window whose step has not reached the
// code by then is dropped. The error register keeps its last value, because
// NTF_ERROR reads the last completed window.
reg signed [48:0] error;
reg               error_valid;

wire signed [48:0] sum_a_extended = {sum_a[47], sum_a};
wire signed [48:0] sum_b_extended = {sum_b[47], sum_b};

always @(posedge clk) begin
    if (reset)
        error <= 49'sd0;
    else if (window_end & ~flush)
        error <= sum_a_extended - sum_b_extended;
end

always @(posedge clk) begin
    if (clear) begin
        error_valid  <= 1'b0;
        window_count <= 8'd0;
    end
    else begin
        error_valid <= window_end;
        if (window_end)
            window_count <= window_count + 8'd1;
    end
end

assign ntf_error = (&error[48:31] | ~|error[48:31]) ? error[31:0] : {error[48], {31{~error[48]}}};

reg signed [48:0] step;
reg               step_valid;

wire signed [48:0] tap_scaled = error >>> tap_shift;

wire [7:0] tap_limited = (&tap_scaled[48:7] | ~|tap_scaled[48:7]) ? tap_scaled[7:0] : {tap_scaled[48], {7{~tap_scaled[48]}}};

always @(posedge clk) begin
    step <= error >>> step_shift;
end

always @(posedge clk) begin
    if (clear) begin
        step_valid     <= 1'b0;
        update_request <= 1'b0;
    end
    else begin
        step_valid     <= error_valid;
        update_request <= error_valid & adapt_enable;
    end
end

always @(posedge clk) begin
    if (reset)
        tap_error <= 8'd0;
    else if (error_valid & ~flush)
        tap_error <= tap_limited;
end

// =============================================================================
// Tuning code
// =============================================================================

reg [31:0] code;

wire signed [49:0] code_extended = {18'd0, code};
wire signed [49:0] code_sum      = code_extended + step;

wire [31:0] code_limited = code_sum[49] ? 32'd0 : (|code_sum[48:32] ? 32'hFFFF_FFFF : code_sum[31:0]);

// A register write wins over a window update at the same edge.
always @(posedge clk) begin
    if (reset)
        code <= CODE_RESET;
    else if (tune_code_write)
        code <= tune_code_write_data;
    else if (step_valid & tune_enable)
        code <= code_limited;
end

assign tune_code = code;

// mod_tune holds in scan mode, even through a reset, so that the modulator
// never sees a shifted or cleared code while the tester runs.
always @(posedge clk) begin
    if (~scan_mode) begin
        if (reset)
            mod_tune <= CODE_RESET;
        else
            mod_tune <= code;
    end
end

endmodule
