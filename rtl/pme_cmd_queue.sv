// ============================================================================
// pme_cmd_queue.sv : command queue from cclk to mclk
// ============================================================================

module pme_cmd_queue
  import pme_pkg::*;
(
  // Software side (cclk)
  input  logic       cclk,
  input  logic       push,
  input  command_t   push_entry,
  output logic [3:0] free_count,

  // Engine side (mclk)
  input  logic       mclk,
  input  logic       clear,
  output logic       cmd_valid,
  output command_t   cmd_entry,
  input  logic       cmd_pop
);

  localparam int INDEX_WIDTH   = $clog2(CMD_QUEUE_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  command_t storage [CMD_QUEUE_DEPTH];
  pointer_t wr_ptr;
  pointer_t rd_ptr;

  // Both pointers clear from the one mclk register, so neither side sees the
  // other's pointer cleared first.

  // --------------------------------------------------------------------------
  // Write side (cclk)
  // --------------------------------------------------------------------------

  pointer_t used;

  assign used       = wr_ptr - rd_ptr;
  assign free_count = clear ? 4'd0 : 4'(CMD_QUEUE_DEPTH - int'(used));

  always_ff @(posedge cclk) begin
    if (clear) begin
      wr_ptr <= '0;
    end else if (push) begin
      wr_ptr <= wr_ptr + pointer_t'(1);
    end
  end

  always_ff @(posedge cclk) begin
    if (push) begin
      storage[wr_ptr[INDEX_WIDTH-1:0]] <= push_entry;
    end
  end

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge cclk) begin
    if (clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Push checks
  always_ff @(posedge cclk) begin
    if (checks_armed && push && !clear) begin
      assert (used < pointer_t'(CMD_QUEUE_DEPTH))
        else $error("command queue pushed while full");
    end
  end

  // --------------------------------------------------------------------------
  // Read side (mclk)
  // --------------------------------------------------------------------------

  logic     take;
  logic     took;
  command_t head_current;
  command_t head_following;
  pointer_t rd_following;

  assign take         = cmd_valid & cmd_pop;
  assign rd_following = rd_ptr + pointer_t'(1);

  always_ff @(posedge mclk) begin
    if (clear) begin
      rd_ptr <= '0;
    end else if (take) begin
      rd_ptr <= rd_following;
    end
  end

  always_ff @(posedge mclk) begin
    if (clear) begin
      cmd_valid <= 1'b0;
    end else if (take) begin
      cmd_valid <= (wr_ptr != rd_following);
    end else begin
      cmd_valid <= (wr_ptr != rd_ptr);
    end
  end

  // Head, the entry at the read pointer. Both candidates are registered and
  // the pop of the cycle before picks one, so the late pop loads no entry.
  always_ff @(posedge mclk) begin
    took           <= take;
    head_current   <= storage[rd_ptr[INDEX_WIDTH-1:0]];
    head_following <= storage[rd_following[INDEX_WIDTH-1:0]];
  end

  assign cmd_entry = took ? head_following : head_current;

endmodule
