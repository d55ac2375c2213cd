// =============================================================================
// sram_256x32.v : registered wrapper of one 256x32 two-port SRAM
// =============================================================================

module sram_256x32 (
    input  wire        clk,
    input  wire        enable0,
    input  wire        write0,
    input  wire [3:0]  mask0,
    input  wire [7:0]  address0,
    input  wire [31:0] write_data0,
    output reg  [31:0] read_data0,
    input  wire        enable1,
    input  wire [7:0]  address1,
    output reg  [31:0] read_data1
);

// =============================================================================
// Input registers
// =============================================================================

reg        csb0_q;
reg        web0_q;
reg [3:0]  wmask0_q;
reg [7:0]  addr0_q;
reg [31:0] din0_q;
reg        csb1_q;
reg [7:0]  addr1_q;

always @(posedge clk) begin
    csb0_q   <= ~enable0;
    web0_q   <= ~write0;
    wmask0_q <= mask0;
    addr0_q  <= address0;
    din0_q   <= write_data0;
    csb1_q   <= ~enable1;
    addr1_q  <= address1;
end

// =============================================================================
// Macro
// =============================================================================

wire [31:0] dout0;
wire [31:0] dout1;

sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_q),
    .addr1  (addr1_q),
    .dout1  (dout1)
);

// =============================================================================
// Read-data registers
// =============================================================================

// The macro reads at the falling edge after it takes the address and turns
// dout invalid just after the next rising edge, so the data is registered at
// exactly that rising edge and only after a read.
reg reading0;
reg reading1;

always @(posedge clk) begin
    reading0 <= ~csb0_q & web0_q;
    reading1 <= ~csb1_q;
end

always @(posedge clk) begin
    if (reading0)
        read_data0 <= dout0;
    if (reading1)
        read_data1 <= dout1;
end

endmodule
