// ============================================================================
// fakeram_32x46.v : behavioural model of the 32x46 single-port macro
// ============================================================================

module fakeram_32x46 (
  output reg  [45:0]  rd_out,
  input  wire [45:0]  wd_in,
  input  wire [4:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [45:0] memory [0:31];
  integer row;

  wire address_known = ((addr_in ^ addr_in) === 5'd0);

  // Read before write, so a write cycle returns the old word. Unknown
  // controls make every word that they could write unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && address_known) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= {46{1'bx}};
    end else begin
      rd_out <= {46{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (row = 0; row < 32; row = row + 1)
          memory[row] <= {46{1'bx}};
    end
  end

endmodule
