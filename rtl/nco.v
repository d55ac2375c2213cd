// =============================================================================
// nco.v : phase accumulator with quadrant-folded sine and cosine
// =============================================================================

module nco (
    input  wire        clk,
    input  wire        flush,
    input  wire [23:0] nco_freq,
    output reg  [11:0] cosine,
    output reg  [11:0] sine
);

// phase accumulator
reg [23:0] phase;

always @(posedge clk) begin
    if (flush)
        phase <= 24'd0;
    else
        phase <= phase + nco_freq;
end

// quadrant folding
wire [1:0] quadrant = phase[23:22];
wire [7:0] address  = phase[21:14];

wire [7:0] sine_address   = quadrant[0] ? ~address : address;
wire [7:0] cosine_address = quadrant[0] ? address : ~address;

wire sine_negative   = quadrant[1];
wire cosine_negative = quadrant[1] ^ quadrant[0];

wire [10:0] sine_magnitude;
wire [10:0] cosine_magnitude;

sine_table u_sine_table (
    .address (sine_address),
    .value   (sine_magnitude)
);

sine_table u_cosine_table (
    .address (cosine_address),
    .value   (cosine_magnitude)
);

// Sine and cosine follow the phase register, which the flush clears, so they
// need no clear of their own.
wire [11:0] sine_positive   = {1'b0, sine_magnitude};
wire [11:0] cosine_positive = {1'b0, cosine_magnitude};

always @(posedge clk) begin
    sine   <= sine_negative ? -sine_positive : sine_positive;
    cosine <= cosine_negative ? -cosine_positive : cosine_positive;
end

endmodule
