// =============================================================================
// fir_combine.v : lane sum, rounding, saturation and baseband registers
// =============================================================================

module fir_combine #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 flush,
    input  wire                 sum_ready,
    input  wire [34*LANES-1:0]  lane_sum_i,
    input  wire [34*LANES-1:0]  lane_sum_q,
    output reg  [15:0]          bb_i,
    output reg  [15:0]          bb_q,
    output reg                  bb_valid
);

function integer bits_for;
    input integer count;
    integer remaining;
    begin
        bits_for = 0;
        for (remaining = count - 1; remaining > 0; remaining = remaining >> 1)
            bits_for = bits_for + 1;
    end
endfunction

localparam PAIRS       = (LANES + 1) / 2;
localparam TOTAL_WIDTH = 35 + bits_for(PAIRS);
localparam ROUND_WIDTH = TOTAL_WIDTH - 11;

// =============================================================================
// Lane sum
// =============================================================================

// An odd lane count is padded with a zero lane.
wire [68*PAIRS-1:0] padded_i;
wire [68*PAIRS-1:0] padded_q;

generate
    if (2 * PAIRS > LANES) begin : g_odd
        assign padded_i = {34'd0, lane_sum_i};
        assign padded_q = {34'd0, lane_sum_q};
    end
    else begin : g_even
        assign padded_i = lane_sum_i;
        assign padded_q = lane_sum_q;
    end
endgenerate

// stage 1, lane pairs
// The pair registers load on every edge, without an enable mux, because the
// accumulators are far away across the lane band. Only the edge after
// sum_ready, when the accumulators hold the complete partial sums, is used.
reg [35*PAIRS-1:0] pair_i;
reg [35*PAIRS-1:0] pair_q;
reg                pair_valid;

genvar p;

generate
    for (p = 0; p < PAIRS; p = p + 1) begin : g_pair
        wire [33:0] even_i = padded_i[68*p +: 34];
        wire [33:0] odd_i = padded_i[68*p+34 +: 34];
        wire [33:0] even_q = padded_q[68*p +: 34];
        wire [33:0] odd_q = padded_q[68*p+34 +: 34];

        always @(posedge clk) begin
            pair_i[35*p +: 35] <= {even_i[33], even_i} + {odd_i[33], odd_i};
            pair_q[35*p +: 35] <= {even_q[33], even_q} + {odd_q[33], odd_q};
        end
    end
endgenerate

// stage 2, all pairs
integer                      pair;
reg signed [34:0]            pair_value_i;
reg signed [34:0]            pair_value_q;
reg signed [TOTAL_WIDTH-1:0] total_next_i;
reg signed [TOTAL_WIDTH-1:0] total_next_q;

always @(*) begin
    total_next_i = 0;
    total_next_q = 0;
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
        pair_value_i = pair_i[35*pair +: 35];
        pair_value_q = pair_q[35*pair +: 35];
        total_next_i = total_next_i + pair_value_i;
        total_next_q = total_next_q + pair_value_q;
    end
end

reg [TOTAL_WIDTH-1:10] total_i;
reg [TOTAL_WIDTH-1:10] total_q;
reg                    total_valid;

always @(posedge clk) begin
    if (pair_valid) begin
        total_i <= total_next_i[TOTAL_WIDTH-1:10];
        total_q <= total_next_q[TOTAL_WIDTH-1:10];
    end
end

// =============================================================================
// Rounding and saturation
// =============================================================================

// (total + 2^10) >>> 11 as the upper bits plus the first dropped bit
reg [ROUND_WIDTH-1:0] round_i;
reg [ROUND_WIDTH-1:0] round_q;
reg                   round_valid;

always @(posedge clk) begin
    if (total_valid) begin
        round_i <= total_i[TOTAL_WIDTH-1:11] + {{(ROUND_WIDTH-1){1'b0}}, total_i[10]};
        round_q <= total_q[TOTAL_WIDTH-1:11] + {{(ROUND_WIDTH-1){1'b0}}, total_q[10]};
    end
end

wire in_range_i = (&round_i[ROUND_WIDTH-1:15]) | ~(|round_i[ROUND_WIDTH-1:15]);
wire in_range_q = (&round_q[ROUND_WIDTH-1:15]) | ~(|round_q[ROUND_WIDTH-1:15]);
wire [15:0] limit_i = {round_i[ROUND_WIDTH-1], {15{~round_i[ROUND_WIDTH-1]}}};
wire [15:0] limit_q = {round_q[ROUND_WIDTH-1], {15{~round_q[ROUND_WIDTH-1]}}};

always @(posedge clk) begin
    if (reset) begin
        bb_i <= 16'd0;
        bb_q <= 16'd0;
    end
    else if (round_valid && !flush) begin
        bb_i <= in_range_i ? round_i[15:0] : limit_i;
        bb_q <= in_range_q ? round_q[15:0] : limit_q;
    end
end

// =============================================================================
// Valid pipeline
// =============================================================================

// The reset clears the strobes at once, because flush follows it one edge
// later and bb_i and bb_q are already cleared.
always @(posedge clk) begin
    if (reset | flush) begin
        pair_valid  <= 1'b0;
        total_valid <= 1'b0;
        round_valid <= 1'b0;
        bb_valid    <= 1'b0;
    end
    else begin
        pair_valid  <= sum_ready;
        total_valid <= pair_valid;
        round_valid <= total_valid;
        bb_valid    <= round_valid;
    end
end

endmodule
