// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:63];
  integer row;

  wire read_address_known  = ((raddr_in ^ raddr_in) === 6'd0);
  wire write_address_known = ((waddr_in ^ waddr_in) === 6'd0);

  // Write port, mask bit 1 writes its data bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && write_address_known)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      for (row = 0; row < 64; row = row + 1)
        memory[row] <= {64{1'bx}};
  end

  // Read port, which sees the old row on a same-cycle write
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && read_address_known)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
