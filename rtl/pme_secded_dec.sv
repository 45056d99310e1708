// ============================================================================
// pme_secded_dec.sv : SEC-DED syndrome and error flags of a cache word
// ============================================================================

module pme_secded_dec (
  input  logic [63:0] word,
  output logic [7:0]  syndrome,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0] expected_check;
  logic [3:0] weight;

  // Recomputed check bits
  pme_secded_enc u_encode (
    .data  (word[55:0]),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ word[63:56];

  // Syndrome weight
  always_comb begin
    weight = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      weight = weight + {3'd0, syndrome[bit_index]};
    end
  end

  // A weight of one or three names exactly one column; every other nonzero weight is uncorrectable.
  assign single_error = (weight == 4'd1) || (weight == 4'd3);
  assign double_error = (weight != 4'd0) && !single_error;

endmodule
