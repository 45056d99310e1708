// ============================================================================
// pme_cpl_queue.sv : completion queue from mclk to cclk
// ============================================================================

module pme_cpl_queue
  import pme_pkg::*;
(
  // Engine side (mclk)
  input  logic        mclk,
  input  logic        write_clear,
  input  logic        write_block,
  input  logic        cpl_push,
  input  completion_t cpl_entry,
  output logic [4:0]  cpl_free,

  // Software side (cclk)
  input  logic        cclk,
  input  logic        read_clear,
  input  logic        pop,
  output logic        head_valid,
  output completion_t head_entry,
  output logic [4:0]  count
);

  localparam int INDEX_WIDTH   = $clog2(CPL_QUEUE_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  completion_t storage [CPL_QUEUE_DEPTH];
  pointer_t    wr_ptr;
  pointer_t    rd_ptr;
  pointer_t    used;

  assign used = wr_ptr - rd_ptr;

  // --------------------------------------------------------------------------
  // Write side (mclk)
  // --------------------------------------------------------------------------

  pointer_t wr_base;

  // A push in the clearing cycle lands in the emptied queue
  assign wr_base  = write_clear ? '0 : wr_ptr;
  assign cpl_free = write_block ? 5'd0 : 5'(CPL_QUEUE_DEPTH - int'(used));

  always_ff @(posedge mclk) begin
    wr_ptr <= wr_base + pointer_t'(cpl_push);
  end

  always_ff @(posedge mclk) begin
    if (cpl_push) begin
      storage[wr_base[INDEX_WIDTH-1:0]] <= cpl_entry;
    end
  end

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge mclk) begin
    if (write_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // A cclk reset clears the read pointer at its first cclk edge and the
  // write pointer two to three mclk edges later. Between the two the pointer
  // difference means nothing, so pushes there are not checked. They are
  // dropped by the write clear, within the completions that the reset may lose.
  logic read_clear_seen;
  logic read_cleared_first;

  initial begin
    read_clear_seen    = 1'b0;
    read_cleared_first = 1'b0;
  end

  always @(posedge mclk) begin
    read_clear_seen <= read_clear;
    if (write_clear) begin
      read_cleared_first <= 1'b0;
    end else if (read_clear && !read_clear_seen) begin
      read_cleared_first <= 1'b1;
    end
  end

  // Push checks
  always_ff @(posedge mclk) begin
    if (checks_armed && cpl_push && !write_clear && !read_cleared_first) begin
      assert (used < pointer_t'(CPL_QUEUE_DEPTH))
        else $error("completion queue pushed while full");
    end
  end

  // --------------------------------------------------------------------------
  // Read side (cclk)
  // --------------------------------------------------------------------------

  assign count      = read_clear ? 5'd0 : used;
  assign head_valid = (count != 5'd0);
  assign head_entry = storage[rd_ptr[INDEX_WIDTH-1:0]];

  always_ff @(posedge cclk) begin
    if (read_clear) begin
      rd_ptr <= '0;
    end else if (pop & head_valid) begin
      rd_ptr <= rd_ptr + pointer_t'(1);
    end
  end

endmodule
