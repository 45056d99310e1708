// ==============================================================================
// pme_probes.svh : probes bound into the FIFO, registers and memory macros
// ==============================================================================

// The probes bind by module name, so a netlist without the FIFO or register
// module has no probe there, while the descriptor and cache probes find the
// macro models in every form of the design.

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
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      string key;
      key = $sformatf("%s row %0d.", name, addr_in);
      descriptor_written_row[name] = int'(addr_in);
      descriptor_row_writes[key] = descriptor_row_writes.exists(key) ? descriptor_row_writes[key] + 1 : 1;
    end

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

// ------------------------------------------------------------------------------
// Remap cache way macros
// ------------------------------------------------------------------------------

module pme_cache_probe (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [7:0]  addr_in,
  input wire [63:0] wd_in
);

  import pme_ref_pkg::*;

  string       name;
  int unsigned index;

  initial begin
    cache_probe_bound = 1;
    name = $sformatf("%m");
    index = cache_macro_names.size();
    cache_macro_names.push_back(name);
    if (index >= 4)
      $error("cache probe: more than four 256x64 macros");
  end

  // The read on the pins, taken at the coming edge
  always @(ce_in or we_in or addr_in)
    if (index < 4) begin
      cache_read_next[index] = ce_in === 1'b1 && we_in === 1'b0;
      cache_read_row[index] = addr_in;
    end

  // Reads and writes at the macro's own edge, as the macro takes them
  always @(posedge clk)
    if (model != null && ce_in === 1'b1 && index < 4) begin
      if (we_in === 1'b1) begin
        cache_shadow[index][addr_in] = wd_in;
        model.cache_word_written(index, addr_in);
      end
      else if (we_in === 1'b0)
        model.cache_word_read(index, addr_in, fakeram_256x64.memory[addr_in], name);
    end

  // The macro clock is gated, so the flip waits on the request rather than
  // on an edge. The bench requests it at a falling mclk edge, away from every
  // macro edge.
  always begin
    wait (cache_flip_pending && cache_flip_macro == index);
    fakeram_256x64.memory[cache_flip_row] = fakeram_256x64.memory[cache_flip_row] ^ cache_flip_mask;
    cache_shadow[index][cache_flip_row] = fakeram_256x64.memory[cache_flip_row];
    cache_flip_pending = 0;
  end

endmodule

// ------------------------------------------------------------------------------
// Register writes and check-bit flags
// ------------------------------------------------------------------------------

module pme_register_probe (
  input logic        mclk,
  input logic        write_valid,
  input logic [11:0] write_addr,
  input logic [3:0]  write_strb,
  input logic [3:0]  single_errors,
  input logic [3:0]  double_errors
);

  import pme_ref_pkg::*;

  localparam int FLAG_HISTORY = 256;

  bit writing;

  initial begin
    register_probe_bound = 1;
    probe_write_count = 0;
    probe_write_edge = -1;
    writing = 0;
  end

  // Sampled at the falling edge, away from every register update, and named
  // by the rising edge that ends the cycle
  always @(negedge mclk)
    if (model != null) begin
      if (write_valid === 1'b1 && !writing) begin
        probe_write_count++;
        probe_write_edge = model.mclk_cycle + 1;
        probe_write_address = write_addr;
        probe_write_strobe = write_strb;
      end
      writing = write_valid === 1'b1;
      if (!$isunknown({single_errors, double_errors}) && (single_errors != 4'd0 || double_errors != 4'd0)) begin
        probe_flags.push_back('{model.mclk_cycle + 1, $countones(single_errors), $countones(double_errors)});
        if (probe_flags.size() > FLAG_HISTORY)
          void'(probe_flags.pop_front());
      end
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

bind fakeram_256x64 pme_cache_probe u_check_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind pme_regs pme_register_probe u_clear_probe (
  .mclk          (mclk),
  .write_valid   (write_valid),
  .write_addr    (write_addr),
  .write_strb    (write_strb),
  .single_errors (cache_single_error),
  .double_errors (cache_double_error)
);
