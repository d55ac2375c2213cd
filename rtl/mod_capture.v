// =============================================================================
// mod_capture.v : modulator word capture and retime
// =============================================================================

module mod_capture (
    input  wire       clk,
    input  wire       flush,
    input  wire [3:0] mod_data,
    output reg  [3:0] word
);

// mod_data is taken on the falling edge because its 1.0 ns hold cannot cover
// the clock insertion at a rising edge. These four flops stay out of the scan
// chains, since scan_in leaves no time for a half-cycle path.
reg [3:0] captured;

always @(negedge clk) begin
    captured <= mod_data;
end

// retime
always @(posedge clk) begin
    if (flush)
        word <= 4'd0;
    else
        word <= captured;
end

endmodule
