// ==============================================================================
// pme_probes.svh : probes bound into the FIFO and descriptor macros
// ==============================================================================

// The probes bind by module name, so a netlist without the FIFO module has no
// FIFO probe, while the descriptor probe finds the macro models in every form
// of the design.

// ------------------------------------------------------------------------------
// Request FIFO read side
// ------------------------------------------------------------------------------

module pme_fifo_probe (
  input logic        mclk,
  input logic        mclk_rst,
  input logic        fifo_valid,
  input logic [15:0] fifo_tag,
  input logic        fifo_pop
);

  import pme_ref_pkg::*;

  // Head shown at the last edge and not taken there
  bit waiting;

  initial begin
    fifo_probe_bound = 1;
    waiting = 0;
  end

  always @(posedge mclk) begin
    if (model == null || mclk_rst !== 1'b0) begin
      waiting = 0;
      fifo_head_edge.delete();
      fifo_head_taken.delete();
    end
    else begin
      if (fifo_valid === 1'b1 && !waiting) begin
        fifo_head_edge[fifo_tag] = model.mclk_cycle;
        fifo_head_taken[fifo_tag] = fifo_pop === 1'b1;
      end
      waiting = fifo_valid === 1'b1 && fifo_pop !== 1'b1;
    end
  end

endmodule

// ------------------------------------------------------------------------------
// Descriptor macros
// ------------------------------------------------------------------------------

module pme_descriptor_probe (
  input wire       clk,
  input wire       ce_in,
  input wire       we_in,
  input wire [4:0] addr_in
);

  import pme_ref_pkg::*;

  string name;

  initial begin
    descriptor_probe_bound = 1;
    name = $sformatf("%m");
  end

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      descriptor_written_row[name] = int'(addr_in);

  // The bit is flipped half a cycle away from the macro's own edge, so the
  // flip never races a read or write of the same word.
  always @(negedge clk)
    if (descriptor_flip_pending && name_has(name, descriptor_flip_unit)) begin
      fakeram_32x46.memory[descriptor_flip_row][descriptor_flip_bit] =
        ~fakeram_32x46.memory[descriptor_flip_row][descriptor_flip_bit];
      descriptor_flipped_in = name;
      descriptor_flip_pending = 0;
    end

endmodule

bind pme_req_fifo pme_fifo_probe u_head_probe (
  .mclk       (mclk),
  .mclk_rst   (mclk_rst),
  .fifo_valid (fifo_valid),
  .fifo_tag   (fifo_tag),
  .fifo_pop   (fifo_pop)
);

bind fakeram_32x46 pme_descriptor_probe u_word_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
