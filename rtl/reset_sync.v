// =============================================================================
// reset_sync.v : active-low reset synchronizer with scan bypass
// =============================================================================

module reset_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    wire synchronized_n;

    generate
        if (ASYNC_ASSERT != 0) begin : g_async_assert

            // Asynchronous assertion, synchronized release
            reg meta_n;
            reg stable_n;

            always @(posedge clk or negedge reset_n_in) begin
                if (!reset_n_in) begin
                    meta_n   <= 1'b0;
                    stable_n <= 1'b0;
                end else begin
                    meta_n   <= 1'b1;
                    stable_n <= meta_n;
                end
            end

            assign synchronized_n = stable_n;

        end else begin : g_sync_assert

            // Assertion and release both synchronized
            sync_cell u_sync (
                .clk (clk),
                .d   (reset_n_in),
                .q   (synchronized_n)
            );

        end
    endgenerate

    // Scan bypass
    assign reset_n_out = scan_mode ? reset_n_in : synchronized_n;

endmodule
