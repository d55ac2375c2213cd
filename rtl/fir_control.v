// =============================================================================
// fir_control.v : FIR restart, tap sequence, page control and port-0 arbiter
// =============================================================================

module fir_control #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 enable_b,
    input  wire                 run,
    input  wire [1:0]           plan_select,
    input  wire                 reload,
    input  wire                 adapt_enable,
    input  wire                 sample_valid,
    input  wire [15:0]          sample_i,
    input  wire [15:0]          sample_q,
    input  wire                 update_request,
    input  wire [7:0]           tap_error,
    input  wire                 coef_request,
    input  wire                 coef_write,
    input  wire [2:0]           coef_lane,
    input  wire [7:0]           coef_word,
    input  wire [31:0]          coef_write_data,
    output reg                  coef_done,
    output reg  [31:0]          coef_read_data,
    output reg                  flush,
    output reg                  narrow,
    output reg                  output_valid,
    output reg                  active_page,
    output wire                 restart_busy,
    output reg  [LANES-1:0]     lane_clock_enable,
    output wire [LANES-1:0]     lane_sample_write,
    output wire [8*LANES-1:0]   lane_sample_address,
    output wire [32*LANES-1:0]  lane_sample_data,
    output reg                  tap_read,
    output reg                  tap_first,
    output reg                  tap_update,
    output reg                  copy_read,
    output reg  [7:0]           coef_read_address,
    output reg  [8*LANES-1:0]   delay_read_address,
    output reg  [7:0]           update_error,
    output reg  [LANES-1:0]     coef_port_select,
    output reg                  coef_port_write,
    output reg                  coef_port_copy,
    output reg  [7:0]           coef_port_address,
    output reg  [31:0]          coef_port_data,
    input  wire [32*LANES-1:0]  lane_port_data,
    output wire                 sum_ready
);

// The delay line holds 256 samples, so LANES may be at most 7 (N = 224 in
// narrow) to keep the write of the next samples off the taps being read.
localparam [7:0] WIDE_LAST   = 16 * LANES - 1;
localparam [7:0] NARROW_LAST = 32 * LANES - 1;

// =============================================================================
// Mode and restart
// =============================================================================

wire mode_sync;

sync_cell u_mode_sync (
    .clk (clk),
    .d   (enable_b),
    .q   (mode_sync)
);

reg [1:0] plan;

wire restart = reset | ~run | (mode_sync != narrow) | (plan_select != plan) | reload;

always @(posedge clk) begin
    narrow   <= mode_sync;
    plan     <= plan_select;
    flush    <= restart;
end

wire [4:0] segment_last = narrow ? 5'd31 : 5'd15;
wire [7:0] filter_last = narrow ? NARROW_LAST : WIDE_LAST;

// =============================================================================
// Sample broadcast
// =============================================================================

reg  [7:0]  write_pointer;
reg         far_write;
reg  [7:0]  far_address;
reg  [31:0] far_data;

wire        near_write = sample_valid & ~flush;
wire [31:0] near_data = {sample_q, sample_i};

always @(posedge clk) begin
    if (flush)
        write_pointer <= 8'd0;
    else if (sample_valid)
        write_pointer <= write_pointer + 8'd1;
end

// far lane pair, one edge later
always @(posedge clk) begin
    far_write <= near_write;
    if (near_write) begin
        far_address <= write_pointer;
        far_data    <= near_data;
    end
end

genvar k;

generate
    for (k = 0; k < LANES; k = k + 1) begin : g_broadcast
        if (k < 2) begin : g_near
            assign lane_sample_write[k]          = near_write;
            assign lane_sample_address[8*k +: 8]  = write_pointer;
            assign lane_sample_data[32*k +: 32]   = near_data;
        end
        else begin : g_far
            assign lane_sample_write[k]          = far_write;
            assign lane_sample_address[8*k +: 8]  = far_address;
            assign lane_sample_data[32*k +: 32]   = far_data;
        end
    end
endgenerate

// =============================================================================
// Tap sequence
// =============================================================================

// A sweep starts on every odd sample from m0 on, the edge after the sample
// arrives, and issues one tap address per edge.
reg        filled;
reg  [4:0] tap;
reg  [1:0] swap_count;
reg        update_armed;

wire sweep_start = near_write & write_pointer[0] & (filled | (write_pointer == filter_last));
wire sweep_next = tap_read & (tap != segment_last);
wire sweep_last = tap_read & (tap == segment_last);
wire swap_now = sweep_start & (swap_count == 2'd1);
wire sweep_page = active_page ^ swap_now;
wire update_start = sweep_start & update_armed;

always @(posedge clk) begin
    if (flush)
        filled <= 1'b0;
    else if (near_write & (write_pointer == filter_last))
        filled <= 1'b1;
end

always @(posedge clk) begin
    if (flush) begin
        tap_read   <= 1'b0;
        tap_first  <= 1'b0;
        tap_update <= 1'b0;
    end
    else if (sweep_start) begin
        tap_read   <= 1'b1;
        tap_first  <= 1'b1;
        tap_update <= update_armed;
    end
    else if (sweep_next) begin
        tap_first  <= 1'b0;
    end
    else begin
        tap_read   <= 1'b0;
        tap_first  <= 1'b0;
        tap_update <= 1'b0;
    end
end

always @(posedge clk) begin
    if (sweep_start)
        tap <= 5'd0;
    else if (sweep_next)
        tap <= tap + 5'd1;
end

// lane k reads the samples k segments older than lane 0
generate
    for (k = 0; k < LANES; k = k + 1) begin : g_delay_address
        localparam [7:0] WIDE_OFFSET   = 16 * k;
        localparam [7:0] NARROW_OFFSET = 32 * k;

        wire [7:0] offset = narrow ? NARROW_OFFSET : WIDE_OFFSET;

        always @(posedge clk) begin
            if (sweep_start)
                delay_read_address[8*k +: 8] <= write_pointer - offset;
            else if (sweep_next)
                delay_read_address[8*k +: 8] <= delay_read_address[8*k +: 8] - 8'd1;
        end
    end
endgenerate

// lane partial sums are complete six edges after the last tap address
reg [5:0] sum_delay;

always @(posedge clk) begin
    if (flush)
        sum_delay <= 6'd0;
    else
        sum_delay <= {sum_delay[4:0], sweep_last};
end

assign sum_ready = sum_delay[5];

always @(posedge clk) begin
    if (flush)
        output_valid <= 1'b0;
    else if (sum_ready)
        output_valid <= 1'b1;
end

// =============================================================================
// Tap update and page swap
// =============================================================================

// The request of window j comes during the sweep of output mu - 1, so the
// next sweep to start is that of mu. Its writes end during the sweep of
// mu + 1 and the pages swap as the sweep of mu + 2 starts. A request whose
// mu comes before m0 (a window shorter than N, possible from five lanes on)
// is dropped, because that sweep never runs.
wire update_arm = update_request & adapt_enable & (filled | (write_pointer >= filter_last - 8'd1));

always @(posedge clk) begin
    if (flush)
        update_armed <= 1'b0;
    else if (update_arm)
        update_armed <= 1'b1;
    else if (update_start)
        update_armed <= 1'b0;
end

always @(posedge clk) begin
    if (update_arm)
        update_error <= tap_error;
end

always @(posedge clk) begin
    if (flush)
        swap_count <= 2'd0;
    else if (update_start)
        swap_count <= 2'd2;
    else if (sweep_start & (swap_count != 2'd0))
        swap_count <= swap_count - 2'd1;
end

always @(posedge clk) begin
    if (flush)
        active_page <= 1'b0;
    else if (swap_now)
        active_page <= ~active_page;
end

// The update pass claims port 0 from the edge after its request until its
// last write. A lane writes tap t six edges after its address, so the claim
// ends four edges after the last tap address.
reg [2:0] update_drain;

always @(posedge clk) begin
    if (flush)
        update_drain <= 3'd0;
    else if (tap_update)
        update_drain <= 3'd4;
    else if (update_drain != 3'd0)
        update_drain <= update_drain - 3'd1;
end

wire update_busy = update_arm | update_armed | tap_update | (update_drain != 3'd0);

// =============================================================================
// Page copy
// =============================================================================

// Tap t of the plan set is read through port 1 at count 2t and written to
// page 0 at count 2t + 3 and page 1 at count 2t + 4, from the lane's own
// read-data register.
reg       copy_pending;
reg       copy_active;
reg [6:0] copy_count;

wire [5:0] copy_pair = copy_count[6:1];
wire [5:0] segment_taps = {1'b0, segment_last} + 6'd1;
wire [6:0] copy_last = {segment_taps, 1'b0} + 7'd2;
wire [7:0] plan_base = {1'b0, plan, 5'd0} + {2'b00, plan, 4'd0} + {3'b000, narrow, 4'd0};

wire copy_read_next = copy_active & ~flush & ~copy_count[0] & (copy_pair < segment_taps);
wire copy_write_0 = copy_active & ~flush & copy_count[0] & (copy_pair != 6'd0) & (copy_pair <= segment_taps);
wire copy_write_1 = copy_active & ~flush & ~copy_count[0] & (copy_pair >= 6'd2);
wire [4:0] copy_write_tap = copy_count[0] ? copy_pair[4:0] - 5'd1 : copy_pair[4:0] - 5'd2;

always @(posedge clk) begin
    if (flush) begin
        copy_pending <= 1'b1;
        copy_active  <= 1'b0;
    end
    else if (copy_pending) begin
        copy_pending <= 1'b0;
        copy_active  <= 1'b1;
    end
    else if (copy_count == copy_last) begin
        copy_active  <= 1'b0;
    end
end

always @(posedge clk) begin
    if (copy_active)
        copy_count <= copy_count + 7'd1;
    else
        copy_count <= 7'd0;
end

always @(posedge clk) begin
    if (flush)
        copy_read <= 1'b0;
    else
        copy_read <= copy_read_next;
end

assign restart_busy = flush | copy_pending | copy_active;

// coefficient read address, shared by the sweep and the copy
always @(posedge clk) begin
    if (sweep_start)
        coef_read_address <= {2'b11, sweep_page, 5'd0};
    else if (sweep_next)
        coef_read_address <= coef_read_address + 8'd1;
    else if (copy_read_next)
        coef_read_address <= plan_base + {2'b00, copy_pair};
end

// =============================================================================
// Ring access
// =============================================================================

localparam [1:0] RING_IDLE    = 2'd0;
localparam [1:0] RING_ACCESS  = 2'd1;
localparam [1:0] RING_RELEASE = 2'd2;

reg [1:0] ring_state;
reg [1:0] ring_count;
reg [2:0] ring_lane;

// The copy and the update pass go first. A copy waiting for a held restart
// (run clear) does not block the ring.
wire ring_grant = (ring_state == RING_IDLE) & coef_request & ~copy_active & ~(copy_pending & ~flush) & ~update_busy;
wire ring_end = (ring_state == RING_ACCESS) & (ring_count == 2'd3);

always @(posedge clk) begin
    if (reset)
        ring_state <= RING_IDLE;
    else begin
        case (ring_state)
            RING_IDLE:
                if (ring_grant)
                    ring_state <= RING_ACCESS;
            RING_ACCESS:
                if (ring_end)
                    ring_state <= RING_RELEASE;
            RING_RELEASE:
                if (~coef_request)
                    ring_state <= RING_IDLE;
            default:
                ring_state <= RING_IDLE;
        endcase
    end
end

always @(posedge clk) begin
    if (ring_grant) begin
        ring_count <= 2'd0;
        ring_lane  <= coef_lane;
    end
    else if (ring_state == RING_ACCESS)
        ring_count <= ring_count + 2'd1;
end

// read data comes back three edges after the command
integer    lane;
reg [31:0] ring_data;

always @(*) begin
    ring_data = 32'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (ring_lane == lane[2:0])
            ring_data = lane_port_data[32*lane +: 32];
    end
end

always @(posedge clk) begin
    if (reset)
        coef_done <= 1'b0;
    else
        coef_done <= ring_end;
end

always @(posedge clk) begin
    if (ring_end)
        coef_read_data <= ring_data;
end

// =============================================================================
// Port-0 command
// =============================================================================

generate
    for (k = 0; k < LANES; k = k + 1) begin : g_port_select
        localparam [2:0] INDEX = k;

        always @(posedge clk) begin
            if (reset)
                coef_port_select[k] <= 1'b0;
            else if (ring_grant)
                coef_port_select[k] <= (coef_lane == INDEX);
            else
                coef_port_select[k] <= copy_write_0 | copy_write_1;
        end
    end
endgenerate

// Address and data hold between commands, so the bank input registers do
// not toggle while port 0 is idle. coef_port_copy does not hold, because it
// would pass the moving tap read data to them.
always @(posedge clk) begin
    if (reset)
        coef_port_copy <= 1'b0;
    else
        coef_port_copy <= copy_write_0 | copy_write_1;
end

always @(posedge clk) begin
    if (ring_grant) begin
        coef_port_write   <= coef_write;
        coef_port_address <= coef_word;
        coef_port_data    <= coef_write_data;
    end
    else if (copy_write_0 | copy_write_1) begin
        coef_port_write   <= 1'b1;
        coef_port_address <= {2'b11, copy_write_1, copy_write_tap};
    end
end

// =============================================================================
// Lane clock gates
// =============================================================================

// After run falls the gates stay open for three more edges, so the lanes
// take the flush and their banks go idle before the clock stops. The lanes
// are then clear when run rises again and need no flush at their first
// gated edge. A ring access opens its lane for the command, the access and
// the read data.
reg [1:0] run_drain;

always @(posedge clk) begin
    if (reset)
        run_drain <= 2'd0;
    else if (run)
        run_drain <= 2'd3;
    else if (run_drain != 2'd0)
        run_drain <= run_drain - 2'd1;
end

wire run_open = run | (run_drain != 2'd0);
wire ring_open = (ring_state == RING_ACCESS) & (ring_count < 2'd2);

generate
    for (k = 0; k < LANES; k = k + 1) begin : g_clock_enable
        localparam [2:0] INDEX = k;

        always @(posedge clk) begin
            lane_clock_enable[k] <= reset | run_open | (ring_grant & (coef_lane == INDEX)) | (ring_open & (ring_lane == INDEX));
        end
    end
endgenerate

endmodule
