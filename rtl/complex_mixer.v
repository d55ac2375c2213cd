// =============================================================================
// complex_mixer.v : modulator word times cosine and minus sine
// =============================================================================

module complex_mixer (
    input  wire        clk,
    input  wire        flush,
    input  wire [3:0]  word,
    input  wire [11:0] cosine,
    input  wire [11:0] sine,
    output reg  [15:0] mix_i,
    output reg  [15:0] mix_q
);

wire signed [3:0]  word_signed   = word;
wire signed [11:0] cosine_signed = cosine;
wire signed [11:0] sine_signed   = sine;

// Both products stay within 16 bits (8 * 2047), so the negation cannot wrap.
wire signed [15:0] product_i = word_signed * cosine_signed;
wire signed [15:0] product_q = word_signed * sine_signed;

always @(posedge clk) begin
    if (flush) begin
        mix_i <= 16'd0;
        mix_q <= 16'd0;
    end
    else begin
        mix_i <= product_i;
        mix_q <= -product_q;
    end
end

endmodule
