// ============================================================================
// pme_secded_enc.sv : SEC-DED check bits of a cache entry
// ============================================================================

// Hsiao (64,56): data column j is the j-th 8-bit value of weight three, ascending.
module pme_secded_enc (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // Check rows
  localparam logic [55:0] ROW_MASK [8] = '{
    56'h04225844b12cb7,
    56'h0844a88952555b,
    56'h10893112649a6d,
    56'h2111c22388e38e,
    56'h421e043c0f03f0,
    56'h83e007c00ffc00,
    56'hfc0007fff00000,
    56'hfffff800000000
  };

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

endmodule
