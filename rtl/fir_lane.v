// =============================================================================
// fir_lane.v : one MAC lane with its delay-line and coefficient banks
// =============================================================================

module fir_lane (
    input  wire               clk,
    input  wire               flush,
    input  wire               sample_write,
    input  wire [7:0]         sample_address,
    input  wire [31:0]        sample_data,
    input  wire               tap_read,
    input  wire               tap_first,
    input  wire               tap_update,
    input  wire               copy_read,
    input  wire [7:0]         coef_read_address,
    input  wire [7:0]         delay_read_address,
    input  wire [7:0]         update_error,
    input  wire               coef_port_select,
    input  wire               coef_port_write,
    input  wire               coef_port_copy,
    input  wire [7:0]         coef_port_address,
    input  wire [31:0]        coef_port_data,
    output wire [31:0]        coef_port_read_data,
    output reg  [33:0]        sum_i,
    output reg  [33:0]        sum_q
);

// =============================================================================
// Tap pipeline
// =============================================================================

// Stage s holds the tap whose address fir_control issued s edges earlier.
// Stage 3 meets the read data, stage 5 feeds the accumulator and the
// shadow-page write.
reg [4:0]  stage_valid;
reg [4:0]  stage_first;
reg [4:0]  stage_update;
reg [29:0] stage_word;

always @(posedge clk) begin
    if (flush) begin
        stage_valid  <= 5'd0;
        stage_first  <= 5'd0;
        stage_update <= 5'd0;
    end
    else begin
        stage_valid  <= {stage_valid[3:0], tap_read};
        stage_first  <= {stage_first[3:0], tap_first};
        stage_update <= {stage_update[3:0], tap_update};
    end
end

always @(posedge clk) begin
    stage_word <= {stage_word[23:0], coef_read_address[5:0]};
end

// =============================================================================
// Banks
// =============================================================================

wire [31:0] delay_word;
wire [31:0] coef_word;
wire [31:0] delay_port_data;

sram_256x32 u_delay_bank (
    .clk         (clk),
    .enable0     (sample_write),
    .write0      (1'b1),
    .mask0       (4'b1111),
    .address0    (sample_address),
    .write_data0 (sample_data),
    .read_data0  (delay_port_data),
    .enable1     (tap_read),
    .address1    (delay_read_address),
    .read_data1  (delay_word)
);

// coefficient port 0
// The shadow-page write of a tap update has the port to itself, because
// fir_control issues no copy or ring command while an update pass is in
// flight.
wire        update_write = stage_update[4];
wire [7:0]  update_address = {2'b11, ~stage_word[29], stage_word[28:24]};
wire [31:0] update_data;

wire        coef_enable0 = update_write | coef_port_select;
wire        coef_write0 = update_write | coef_port_write;
wire [7:0]  coef_address0 = update_write ? update_address : coef_port_address;
wire [31:0] copy_data = {8'd0, coef_word[23:0]};
wire [31:0] command_data = coef_port_copy ? copy_data : coef_port_data;
wire [31:0] coef_data0 = update_write ? update_data : command_data;

sram_256x32 u_coef_bank (
    .clk         (clk),
    .enable0     (coef_enable0),
    .write0      (coef_write0),
    .mask0       (4'b1111),
    .address0    (coef_address0),
    .write_data0 (coef_data0),
    .read_data0  (coef_port_read_data),
    .enable1     (tap_read | copy_read),
    .address1    (coef_read_address),
    .read_data1  (coef_word)
);

// =============================================================================
// Complex MAC
// =============================================================================

wire signed [11:0] coef_i = coef_word[11:0];
wire signed [11:0] coef_q = coef_word[23:12];
wire signed [7:0]  x_i_high = delay_word[15:8];
wire signed [7:0]  x_q_high = delay_word[31:24];
wire signed [8:0]  x_i_low = {1'b0, delay_word[7:0]};
wire signed [8:0]  x_q_low = {1'b0, delay_word[23:16]};

// stage 4, each 12x16 product as two 12x8 halves
reg signed [19:0] product_ii_high;
reg signed [19:0] product_ii_low;
reg signed [19:0] product_qq_high;
reg signed [19:0] product_qq_low;
reg signed [19:0] product_iq_high;
reg signed [19:0] product_iq_low;
reg signed [19:0] product_qi_high;
reg signed [19:0] product_qi_low;

always @(posedge clk) begin
    product_ii_high <= coef_i * x_i_high;
    product_ii_low  <= coef_i * x_i_low;
    product_qq_high <= coef_q * x_q_high;
    product_qq_low  <= coef_q * x_q_low;
    product_iq_high <= coef_i * x_q_high;
    product_iq_low  <= coef_i * x_q_low;
    product_qi_high <= coef_q * x_i_high;
    product_qi_low  <= coef_q * x_i_low;
end

// stage 5, real and imaginary parts
function [28:0] extend;
    input [19:0] value;
    begin
        extend = {{9{value[19]}}, value};
    end
endfunction

wire [20:0] high_real = {product_ii_high[19], product_ii_high} - {product_qq_high[19], product_qq_high};
wire [20:0] high_imag = {product_iq_high[19], product_iq_high} + {product_qi_high[19], product_qi_high};

reg [28:0] product_real;
reg [28:0] product_imag;

always @(posedge clk) begin
    product_real <= {high_real, 8'd0} + extend(product_ii_low) - extend(product_qq_low);
    product_imag <= {high_imag, 8'd0} + extend(product_iq_low) + extend(product_qi_low);
end

// accumulator
wire [33:0] term_i = {{5{product_real[28]}}, product_real};
wire [33:0] term_q = {{5{product_imag[28]}}, product_imag};

always @(posedge clk) begin
    if (stage_valid[4]) begin
        if (stage_first[4]) begin
            sum_i <= term_i;
            sum_q <= term_q;
        end
        else begin
            sum_i <= sum_i + term_i;
            sum_q <= sum_q + term_q;
        end
    end
end

// =============================================================================
// Tap update
// =============================================================================

wire signed [7:0]  tap_error = update_error;
wire signed [15:0] x_i = delay_word[15:0];
wire signed [15:0] x_q = delay_word[31:16];
wire signed [23:0] step_product_i = tap_error * x_i;
wire signed [23:0] step_product_q = tap_error * x_q;

// stage 4, the shift drops the low product bits
reg signed [15:0] step_i;
reg signed [15:0] step_q;
reg signed [15:0] tap_i;
reg signed [15:0] tap_q;

always @(posedge clk) begin
    if (stage_update[2]) begin
        step_i <= step_product_i[23:8];
        step_q <= step_product_q[23:8];
        tap_i  <= {coef_word[11:0], coef_word[27:24]};
        tap_q  <= {coef_word[23:12], coef_word[31:28]};
    end
end

// stage 5
reg signed [16:0] tap_sum_i;
reg signed [16:0] tap_sum_q;

always @(posedge clk) begin
    if (stage_update[3]) begin
        tap_sum_i <= tap_i + step_i;
        tap_sum_q <= tap_q - step_q;
    end
end

// saturation into the page word
wire [15:0] new_tap_i = (tap_sum_i[16] == tap_sum_i[15]) ? tap_sum_i[15:0] : {tap_sum_i[16], {15{~tap_sum_i[16]}}};
wire [15:0] new_tap_q = (tap_sum_q[16] == tap_sum_q[15]) ? tap_sum_q[15:0] : {tap_sum_q[16], {15{~tap_sum_q[16]}}};

assign update_data = {new_tap_q[3:0], new_tap_i[3:0], new_tap_q[15:4], new_tap_i[15:4]};

endmodule
