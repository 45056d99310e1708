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

  // Push checks
  always_ff @(posedge mclk) begin
    if (cpl_push & ~write_clear) begin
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
