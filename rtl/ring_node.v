// =============================================================================
// ring_node.v : register ring node with dsp_clk handshake
// =============================================================================

module ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire        ring_in_start,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_start,
    output wire [15:0] ring_out_data,
    output reg         rate_select,
    input  wire [3:0]  mux_status,
    output reg         ring_request,
    output reg         ring_commit,
    output reg         ring_write,
    output reg  [15:0] ring_address,
    output reg  [31:0] ring_write_data,
    input  wire        dsp_ready,
    input  wire        dsp_done,
    input  wire        dsp_busy,
    input  wire [31:0] dsp_read_data
);

    localparam [3:0]  NODE_ADDRESS        = 4'hD;
    localparam [1:0]  COMMAND_READ        = 2'd1;
    localparam [1:0]  COMMAND_WRITE       = 2'd2;
    localparam [15:0] RATE_SELECT_ADDRESS = 16'h0100;
    localparam [15:0] MUX_STATUS_ADDRESS  = 16'h0101;
    localparam [15:0] SERVED_FLAG         = 16'h0200;
    localparam [15:0] ACCEPTED_FLAG       = 16'h0100;
    localparam [4:0]  FIRST_TRACKED_CYCLE = 5'd5;
    localparam [4:0]  DEADLINE_CYCLE      = 5'd20;

    // -------------------------------------------------------------------------
    // Beat line, 24 stages
    // -------------------------------------------------------------------------

    // Stage i holds the beat that was on ring_in i + 1 cycles ago. In frame
    // cycle c the header lies in stage c - 1, so the header is decoded from
    // stage 3 in cycle 4 and answered from stage 19 in cycle 20.
    reg  [23:0]  start_line;
    reg  [383:0] data_line;
    reg  [383:0] data_next;

    assign ring_out_start = start_line[23];
    assign ring_out_data  = data_line[16*23 +: 16];

    // -------------------------------------------------------------------------
    // Frame decode in frame cycle 4
    // -------------------------------------------------------------------------

    wire [15:0] header_beat  = data_line[16*3 +: 16];
    wire [15:0] address_beat = data_line[16*2 +: 16];
    wire [15:0] high_beat    = data_line[16*1 +: 16];
    wire [15:0] low_beat     = data_line[16*0 +: 16];
    wire [1:0]  command      = header_beat[11:10];

    wire frame_complete  = start_line[3] & ~start_line[2] & ~start_line[1] & ~start_line[0];
    wire command_valid   = command == COMMAND_READ || command == COMMAND_WRITE;
    wire frame_addressed = frame_complete && header_beat[15:12] == NODE_ADDRESS && command_valid && !header_beat[9];
    wire frame_write     = command == COMMAND_WRITE;

    wire rate_select_hit   = address_beat == RATE_SELECT_ADDRESS;
    wire mux_status_hit    = address_beat == MUX_STATUS_ADDRESS;
    wire ring_register_hit = rate_select_hit || mux_status_hit;

    reg  [31:0] ring_register_data;

    always @(*) begin
        ring_register_data = 32'd0;
        if (rate_select_hit) begin
            ring_register_data[0] = rate_select;
        end
        if (mux_status_hit) begin
            ring_register_data[3:0] = mux_status;
        end
    end

    // -------------------------------------------------------------------------
    // Handshake state
    // -------------------------------------------------------------------------

    reg         frame_active;
    reg  [4:0]  frame_cycle;
    reg         frame_read;
    reg         frame_accepted;
    reg  [31:0] read_hold;

    wire ready_seen;
    wire done_seen;
    wire busy_seen;

    sync_cell u_ready_sync (
        .clk (ring_clk),
        .d   (dsp_ready),
        .q   (ready_seen)
    );

    sync_cell u_done_sync (
        .clk (ring_clk),
        .d   (dsp_done),
        .q   (done_seen)
    );

    sync_cell u_busy_sync (
        .clk (ring_clk),
        .d   (dsp_busy),
        .q   (busy_seen)
    );

    wire handshake_idle = !frame_active && !ring_request && !ring_commit && !ready_seen && !done_seen && !busy_seen;
    wire start_access   = frame_addressed && !ring_register_hit && handshake_idle;
    wire waiting_ready  = ring_request && !ring_commit;
    wire ready_in_time  = waiting_ready && ready_seen;
    wire deadline       = frame_active && frame_cycle == DEADLINE_CYCLE;
    wire accepted_final = frame_accepted || ready_in_time;

    wire [31:0] returned_data = frame_accepted ? read_hold : dsp_read_data;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            frame_active    <= 1'b0;
            frame_cycle     <= 5'd0;
            frame_read      <= 1'b0;
            frame_accepted  <= 1'b0;
            read_hold       <= 32'd0;
            ring_request    <= 1'b0;
            ring_commit     <= 1'b0;
            ring_write      <= 1'b0;
            ring_address    <= 16'd0;
            ring_write_data <= 32'd0;
        end else if (start_access) begin
            frame_active    <= 1'b1;
            frame_cycle     <= FIRST_TRACKED_CYCLE;
            frame_read      <= !frame_write;
            frame_accepted  <= 1'b0;
            ring_request    <= 1'b1;
            ring_write      <= frame_write;
            ring_address    <= address_beat;
            ring_write_data <= {high_beat, low_beat};
        end else begin

            // Frame cycle count up to the deadline
            if (frame_active) begin
                frame_cycle <= frame_cycle + 5'd1;
            end
            if (deadline) begin
                frame_active <= 1'b0;
            end

            // Ready in time accepts, else the deadline withdraws the request
            if (ready_in_time) begin
                frame_accepted <= 1'b1;
                read_hold      <= dsp_read_data;
                if (ring_write) begin
                    ring_commit <= 1'b1;
                end else begin
                    ring_request <= 1'b0;
                end
            end else if (waiting_ready && deadline) begin
                ring_request <= 1'b0;
            end

            // Ready falling without done means a dsp reset cleared the write
            if (ring_commit && (done_seen || !ready_seen)) begin
                ring_request <= 1'b0;
                ring_commit  <= 1'b0;
            end

        end
    end

    // -------------------------------------------------------------------------
    // Ring registers
    // -------------------------------------------------------------------------

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            rate_select <= 1'b0;
        end else if (frame_addressed && frame_write && rate_select_hit) begin
            rate_select <= low_beat[0];
        end
    end

    // -------------------------------------------------------------------------
    // Beat line with inserted answers
    // -------------------------------------------------------------------------

    always @(*) begin
        data_next = {data_line[16*23-1:0], ring_in_data};

        // Served in cycle 4, ring registers answered at once
        if (frame_addressed) begin
            data_next[16*4 +: 16] = (header_beat & ~ACCEPTED_FLAG) | SERVED_FLAG | (ring_register_hit ? ACCEPTED_FLAG : 16'd0);
            if (ring_register_hit && !frame_write) begin
                data_next[16*2 +: 16] = ring_register_data[31:16];
                data_next[16*1 +: 16] = ring_register_data[15:0];
            end
        end

        // Accepted and read data in cycle 20
        if (deadline) begin
            data_next[16*20 +: 16] = (data_line[16*19 +: 16] & ~ACCEPTED_FLAG) | (accepted_final ? ACCEPTED_FLAG : 16'd0);
            if (frame_read && accepted_final) begin
                data_next[16*18 +: 16] = returned_data[31:16];
                data_next[16*17 +: 16] = returned_data[15:0];
            end
        end
    end

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            start_line <= 24'd0;
            data_line  <= 384'd0;
        end else begin
            start_line <= {start_line[22:0], ring_in_start};
            data_line  <= data_next;
        end
    end

endmodule
