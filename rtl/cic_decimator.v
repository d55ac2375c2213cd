// =============================================================================
// cic_decimator.v : fourth-order CIC decimator, R = 8 or 16
// =============================================================================

module cic_decimator (
    input  wire        clk,
    input  wire        flush,
    input  wire        narrow,
    input  wire [15:0] in,
    output reg         sample_valid,
    output reg  [15:0] sample
);

// integrators
reg [31:0] integrator_1;
reg [31:0] integrator_2;
reg [31:0] integrator_3;
reg [31:0] integrator_4;

wire [31:0] in_extended = {{16{in[15]}}, in};

always @(posedge clk) begin
    if (flush) begin
        integrator_1 <= 32'd0;
        integrator_2 <= 32'd0;
        integrator_3 <= 32'd0;
        integrator_4 <= 32'd0;
    end
    else begin
        integrator_1 <= integrator_1 + in_extended;
        integrator_2 <= integrator_2 + integrator_1;
        integrator_3 <= integrator_3 + integrator_2;
        integrator_4 <= integrator_4 + integrator_3;
    end
end

// Comb 1 takes the last word of a sample from integrator_4 at t_w + 7. The
// flush edge launches word 0, so this is R + 6 edges after the flush for the
// first sample and every R edges after that. The count therefore ends at
// R + 5 and restarts at 6.
reg  [4:0] cycle_count;

wire [4:0] last_count = narrow ? 5'd21 : 5'd13;
wire       comb_strobe_1 = (cycle_count == last_count);

always @(posedge clk) begin
    if (flush)
        cycle_count <= 5'd0;
    else if (comb_strobe_1)
        cycle_count <= 5'd6;
    else
        cycle_count <= cycle_count + 5'd1;
end

reg comb_strobe_2;
reg comb_strobe_3;
reg comb_strobe_4;
reg output_strobe;

always @(posedge clk) begin
    if (flush) begin
        comb_strobe_2 <= 1'b0;
        comb_strobe_3 <= 1'b0;
        comb_strobe_4 <= 1'b0;
        output_strobe <= 1'b0;
        sample_valid  <= 1'b0;
    end
    else begin
        comb_strobe_2 <= comb_strobe_1;
        comb_strobe_3 <= comb_strobe_2;
        comb_strobe_4 <= comb_strobe_3;
        output_strobe <= comb_strobe_4;
        sample_valid  <= output_strobe;
    end
end

// combs
// Each comb output is recomputed every cycle and is used only in the cycle
// after its strobe. The delay registers hold y[n-1] and load on the strobe.
reg [31:0] comb_1;
reg [31:0] comb_2;
reg [31:0] comb_3;
reg [31:12] comb_4;

reg [31:0] delay_1;
reg [31:0] delay_2;
reg [31:0] delay_3;
reg [31:0] delay_4;

// The output never uses the 12 lowest bits of the last comb, so only their
// borrow is formed.
wire borrow_4 = comb_3[11:0] < delay_4[11:0];

always @(posedge clk) begin
    comb_1 <= integrator_4 - delay_1;
    comb_2 <= comb_1 - delay_2;
    comb_3 <= comb_2 - delay_3;
    comb_4 <= comb_3[31:12] - delay_4[31:12] - {19'd0, borrow_4};
end

always @(posedge clk) begin
    if (flush) begin
        delay_1 <= 32'd0;
        delay_2 <= 32'd0;
        delay_3 <= 32'd0;
        delay_4 <= 32'd0;
    end
    else begin
        if (comb_strobe_1)
            delay_1 <= integrator_4;
        if (comb_strobe_2)
            delay_2 <= comb_1;
        if (comb_strobe_3)
            delay_3 <= comb_2;
        if (comb_strobe_4)
            delay_4 <= comb_3;
    end
end

// output, gain 2^12 in wide and 2^16 in narrow
always @(posedge clk) begin
    if (output_strobe)
        sample <= narrow ? comb_4[31:16] : comb_4[27:12];
end

endmodule
