// =============================================================================
// dsp_registers.v : dsp_clk registers and dsp side of the ring handshake
// =============================================================================

module dsp_registers #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        ring_request,
    input  wire        ring_commit,
    input  wire        ring_write,
    input  wire [15:0] ring_address,
    input  wire [31:0] ring_write_data,
    output reg         dsp_ready,
    output reg         dsp_done,
    output reg         dsp_busy,
    output reg  [31:0] dsp_read_data,
    output reg         run,
    output reg         tune_enable,
    output reg         adapt_enable,
    output reg  [1:0]  plan_select,
    output reg         reload,
    output reg  [23:0] nco_freq,
    output wire [3:0]  window_log2,
    output reg  [5:0]  step_shift,
    output reg  [5:0]  tap_shift,
    output reg         tune_code_write,
    output wire [31:0] tune_code_write_data,
    input  wire [31:0] tune_code,
    input  wire        narrow,
    input  wire        output_valid,
    input  wire        active_page,
    input  wire        restart_busy,
    input  wire [7:0]  window_count,
    input  wire [31:0] ntf_error,
    output reg         coef_request,
    output reg         coef_write,
    output wire [2:0]  coef_lane,
    output wire [7:0]  coef_word,
    output wire [31:0] coef_write_data,
    input  wire        coef_done,
    input  wire [31:0] coef_read_data,
    output wire        lms_clock_enable
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam [15:0] ID_ADDRESS         = 16'h0000;
    localparam [15:0] CONTROL_ADDRESS    = 16'h0001;
    localparam [15:0] NCO_FREQ_ADDRESS   = 16'h0002;
    localparam [15:0] LMS_CONFIG_ADDRESS = 16'h0003;
    localparam [15:0] TUNE_CODE_ADDRESS  = 16'h0004;
    localparam [15:0] STATUS_ADDRESS     = 16'h0005;
    localparam [15:0] NTF_ERROR_ADDRESS  = 16'h0006;
    localparam [4:0]  COEFFICIENT_BLOCK  = 5'b00010;
    localparam [31:0] ID_VALUE           = 32'h4D44_4543;
    localparam [3:0]  LANE_COUNT         = LANES[3:0];

    localparam [3:0]  WINDOW_LOG2_MIN    = 4'd7;
    localparam [3:0]  WINDOW_LOG2_MAX    = 4'd14;

    localparam [2:0]  STATE_IDLE         = 3'd0;
    localparam [2:0]  STATE_DECODE       = 3'd1;
    localparam [2:0]  STATE_FETCH        = 3'd2;
    localparam [2:0]  STATE_READY        = 3'd3;
    localparam [2:0]  STATE_STORE        = 3'd4;
    localparam [2:0]  STATE_DONE         = 3'd5;

    // -------------------------------------------------------------------------
    // Request crossing
    // -------------------------------------------------------------------------

    wire request_seen;
    wire commit_seen;

    sync_cell u_request_sync (
        .clk (clk),
        .d   (ring_request),
        .q   (request_seen)
    );

    sync_cell u_commit_sync (
        .clk (clk),
        .d   (ring_commit),
        .q   (commit_seen)
    );

    // -------------------------------------------------------------------------
    // Access decode
    // -------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         armed;
    reg  [15:0] access_address;
    reg         access_write;
    reg  [31:0] access_data;
    reg  [3:0]  window_log2_raw;

    wire coefficient_hit = access_address[15:11] == COEFFICIENT_BLOCK && {1'b0, access_address[10:8]} < LANE_COUNT;
    wire plan_word       = access_address[7:6] != 2'b11;

    reg  [31:0] register_data;

    always @(*) begin
        register_data = 32'd0;
        case (access_address)
            ID_ADDRESS: begin
                register_data = ID_VALUE;
            end
            CONTROL_ADDRESS: begin
                register_data[0]   = run;
                register_data[1]   = tune_enable;
                register_data[2]   = adapt_enable;
                register_data[5:4] = plan_select;
            end
            NCO_FREQ_ADDRESS: begin
                register_data[23:0] = nco_freq;
            end
            LMS_CONFIG_ADDRESS: begin
                register_data[3:0]   = window_log2_raw;
                register_data[13:8]  = step_shift;
                register_data[21:16] = tap_shift;
            end
            TUNE_CODE_ADDRESS: begin
                register_data = tune_code;
            end
            STATUS_ADDRESS: begin
                register_data[0]    = narrow;
                register_data[1]    = output_valid;
                register_data[2]    = active_page;
                register_data[3]    = restart_busy;
                register_data[15:8] = window_count;
            end
            NTF_ERROR_ADDRESS: begin
                register_data = ntf_error;
            end
            default: begin
                register_data = 32'd0;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Handshake and register writes
    // -------------------------------------------------------------------------

    // After a reset the request must be seen low once before it is answered,
    // so that no request from before the reset is carried out after it.
    // dsp_read_data has no reset because the ring side may sample it just as
    // a reset drops dsp_ready. dsp_busy holds the node off from taking the
    // request away and raising it again for another frame before this side
    // is back in idle, because a request that is low only while dsp_clk is
    // stopped is never seen low here.
    always @(posedge clk) begin
        if (reset) begin
            state           <= STATE_IDLE;
            armed           <= 1'b0;
            dsp_ready       <= 1'b0;
            dsp_done        <= 1'b0;
            dsp_busy        <= 1'b0;
            coef_request    <= 1'b0;
            coef_write      <= 1'b0;
            access_address  <= 16'd0;
            access_write    <= 1'b0;
            access_data     <= 32'd0;
            run             <= 1'b1;
            tune_enable     <= 1'b1;
            adapt_enable    <= 1'b1;
            plan_select     <= 2'd0;
            reload          <= 1'b0;
            nco_freq        <= 24'h40_0000;
            window_log2_raw <= 4'd8;
            step_shift      <= 6'd16;
            tap_shift       <= 6'd28;
            tune_code_write <= 1'b0;
        end else begin
            reload          <= 1'b0;
            tune_code_write <= 1'b0;

            if (!request_seen) begin
                armed <= 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (armed && request_seen) begin
                        access_address <= ring_address;
                        access_write   <= ring_write;
                        access_data    <= ring_write_data;
                        dsp_busy       <= 1'b1;
                        state          <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    if (coefficient_hit && !access_write) begin
                        coef_request <= 1'b1;
                        coef_write   <= 1'b0;
                        state        <= STATE_FETCH;
                    end else begin
                        dsp_read_data <= register_data;
                        dsp_ready     <= 1'b1;
                        state         <= STATE_READY;
                    end
                end

                STATE_FETCH: begin
                    if (coef_done) begin
                        coef_request  <= 1'b0;
                        dsp_read_data <= coef_read_data;
                        dsp_ready     <= 1'b1;
                        state         <= STATE_READY;
                    end
                end

                STATE_READY: begin
                    if (!request_seen) begin
                        dsp_ready <= 1'b0;
                        dsp_busy  <= 1'b0;
                        state     <= STATE_IDLE;
                    end else if (commit_seen && access_write) begin
                        if (coefficient_hit && plan_word) begin
                            coef_request <= 1'b1;
                            coef_write   <= 1'b1;
                            state        <= STATE_STORE;
                        end else begin
                            dsp_done <= 1'b1;
                            state    <= STATE_DONE;
                            case (access_address)
                                CONTROL_ADDRESS: begin
                                    run          <= access_data[0];
                                    tune_enable  <= access_data[1];
                                    adapt_enable <= access_data[2];
                                    plan_select  <= access_data[5:4];
                                    reload       <= access_data[8];
                                end
                                NCO_FREQ_ADDRESS: begin
                                    nco_freq <= access_data[23:0];
                                end
                                LMS_CONFIG_ADDRESS: begin
                                    window_log2_raw <= access_data[3:0];
                                    step_shift      <= access_data[13:8];
                                    tap_shift       <= access_data[21:16];
                                end
                                TUNE_CODE_ADDRESS: begin
                                    tune_code_write <= 1'b1;
                                end
                                default: ;
                            endcase
                        end
                    end
                end

                STATE_STORE: begin
                    if (coef_done) begin
                        coef_request <= 1'b0;
                        coef_write   <= 1'b0;
                        dsp_done     <= 1'b1;
                        state        <= STATE_DONE;
                    end
                end

                STATE_DONE: begin
                    if (!request_seen) begin
                        dsp_ready <= 1'b0;
                        dsp_done  <= 1'b0;
                        dsp_busy  <= 1'b0;
                        state     <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    assign window_log2 = window_log2_raw < WINDOW_LOG2_MIN ? WINDOW_LOG2_MIN :
                         window_log2_raw > WINDOW_LOG2_MAX ? WINDOW_LOG2_MAX :
                         window_log2_raw;

    assign tune_code_write_data = access_data;
    assign coef_lane            = access_address[10:8];
    assign coef_word            = access_address[7:0];
    assign coef_write_data      = access_data;

    // The gate stays open one edge past a TUNE_CODE write, so that mod_tune
    // follows the code also while the datapath is stopped. After run falls it
    // stays open three more edges, so the engine takes the flush and a step
    // under way reaches mod_tune then or never.
    reg       tune_code_follow;
    reg [1:0] run_drain;

    always @(posedge clk) begin
        tune_code_follow <= tune_code_write;
    end

    always @(posedge clk) begin
        if (reset)
            run_drain <= 2'd0;
        else if (run)
            run_drain <= 2'd3;
        else if (run_drain != 2'd0)
            run_drain <= run_drain - 2'd1;
    end

    assign lms_clock_enable = run | (run_drain != 2'd0) | reset | tune_code_write | tune_code_follow;

endmodule
