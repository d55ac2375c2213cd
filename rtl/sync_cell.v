// =============================================================================
// sync_cell.v : two-stage synchronizer, no reset
// =============================================================================

module sync_cell (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        meta   <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
