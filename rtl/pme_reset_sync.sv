// ============================================================================
// pme_reset_sync.sv : asynchronous assertion, synchronous release
// ============================================================================

module pme_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic first_stage;
  logic second_stage;

  // The only asynchronous flops of the design, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  assign rst_sync = second_stage;

endmodule
