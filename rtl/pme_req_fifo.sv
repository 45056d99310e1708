// ============================================================================
// pme_req_fifo.sv : host request FIFO from hclk to mclk
// ============================================================================

module pme_req_fifo
  import pme_pkg::*;
(
  // Host side
  input  logic                         hclk,
  input  logic                         hclk_rst,
  input  logic                         peer_rst,
  input  logic                         host_req_valid,
  output logic                         host_req_ready,
  input  logic                         host_req_write,
  input  logic [HOST_TAG_WIDTH-1:0]    host_req_tag,
  input  logic [HOST_ADDR_WIDTH-1:0]   host_req_addr,

  // Engine side
  input  logic                         mclk,
  input  logic                         mclk_rst,
  input  logic                         fifo_init_done,
  output logic                         fifo_valid,
  output logic                         fifo_write,
  output logic [HOST_TAG_WIDTH-1:0]    fifo_tag,
  output logic [HOST_ADDR_WIDTH-1:6]   fifo_addr,
  input  logic                         fifo_pop
);

  localparam int INDEX_WIDTH   = $clog2(FIFO_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Crossing signals
  logic     write_reset;
  logic     write_block;
  logic     write_reset_seen;
  logic     write_block_seen;
  logic     read_reset;
  logic     read_block;
  logic     read_ready;
  logic     read_reset_seen;
  logic     read_block_seen;
  logic     read_ready_seen;
  pointer_t wr_gray;
  pointer_t wr_gray_seen;
  pointer_t rd_gray;
  pointer_t rd_gray_seen;

  // Storage, written on hclk and read on mclk
  header_t storage [FIFO_DEPTH];

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Each side's own reset is synchronised again, so its assertion also reaches
  // the pointer logic on a clock edge and no pointer is left half cleared.
  pme_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (hclk_rst),
    .q   (write_reset)
  );

  pme_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk (mclk),
    .rst (1'b0),
    .d   (mclk_rst),
    .q   (read_reset)
  );

  pme_sync #(.WIDTH(2)) u_write_status_sync (
    .clk (mclk),
    .rst (1'b0),
    .d   ({write_reset, write_block}),
    .q   ({write_reset_seen, write_block_seen})
  );

  pme_sync #(.WIDTH(3)) u_read_status_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   ({read_reset, read_block, read_ready}),
    .q   ({read_reset_seen, read_block_seen, read_ready_seen})
  );

  pme_sync #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
    .clk (mclk),
    .rst (1'b0),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  pme_sync #(.WIDTH(POINTER_WIDTH)) u_rd_gray_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  // --------------------------------------------------------------------------
  // Write side (hclk)
  // --------------------------------------------------------------------------

  logic     write_block_next;
  logic     ready_registered;
  logic     write_clear;
  logic     write_enable;
  logic     accept;
  logic     in_valid;
  header_t  in_header;
  pointer_t wr_bin;
  pointer_t wr_bin_next;
  pointer_t rd_bin_seen;
  pointer_t used_if_idle;

  // Either reset blocks this side; pointers clear once the other side is blocked too
  assign write_block_next = write_reset | read_reset_seen;
  assign write_clear      = write_block & read_block_seen;
  assign write_enable     = in_valid & ~write_block;
  assign accept           = host_req_valid & host_req_ready;

  // Either reset closes the port as it asserts, ahead of the synchronized block
  assign host_req_ready = ready_registered & ~hclk_rst & ~peer_rst;

  always_ff @(posedge hclk) begin
    write_block <= write_block_next;
  end

  // Input stage
  always_ff @(posedge hclk) begin
    if (write_block_next) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge hclk) begin
    if (host_req_ready) begin
      in_header.write <= host_req_write;
      in_header.tag   <= host_req_tag;
      in_header.addr  <= host_req_addr[HOST_ADDR_WIDTH-1:6];
    end
  end

  // Storage write
  always_ff @(posedge hclk) begin
    if (write_enable) begin
      storage[wr_bin[INDEX_WIDTH-1:0]] <= in_header;
    end
  end

  // Write pointer
  assign wr_bin_next = wr_bin + pointer_t'(1);

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= binary_to_gray(wr_bin_next);
    end
  end

  // Ready, counting the header in the input stage
  assign rd_bin_seen  = gray_to_binary(rd_gray_seen);
  assign used_if_idle = (write_enable ? wr_bin_next : wr_bin) - rd_bin_seen;

  always_ff @(posedge hclk) begin
    if (write_block_next) begin
      ready_registered <= 1'b0;
    end else if (accept) begin
      ready_registered <= read_ready_seen & (used_if_idle < pointer_t'(FIFO_DEPTH - 1));
    end else begin
      ready_registered <= read_ready_seen & (used_if_idle < pointer_t'(FIFO_DEPTH));
    end
  end

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge hclk) begin
    if (write_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Write checks
  always_ff @(posedge hclk) begin
    if (checks_armed && write_enable) begin
      assert (wr_bin - rd_bin_seen < pointer_t'(FIFO_DEPTH))
        else $error("request FIFO written while full");
    end
  end

  // --------------------------------------------------------------------------
  // Read side (mclk)
  // --------------------------------------------------------------------------

  logic     read_block_next;
  logic     read_clear;
  logic     not_empty;
  logic     head_free;
  logic     load;
  header_t  head;
  pointer_t rd_bin;
  pointer_t rd_bin_next;

  assign read_block_next = read_reset | write_reset_seen;
  assign read_clear      = read_block & write_block_seen;

  always_ff @(posedge mclk) begin
    read_block <= read_block_next;
  end

  // Ready status for the host side
  always_ff @(posedge mclk) begin
    read_ready <= ~read_block_next & ~read_block & fifo_init_done;
  end

  // Registered head, first word fall through
  assign not_empty = (wr_gray_seen != rd_gray);
  assign head_free = ~fifo_valid | fifo_pop;
  assign load      = ~read_block & not_empty & head_free;

  always_ff @(posedge mclk) begin
    if (read_block) begin
      fifo_valid <= 1'b0;
    end else if (head_free) begin
      fifo_valid <= not_empty;
    end
  end

  always_ff @(posedge mclk) begin
    if (load) begin
      head <= storage[rd_bin[INDEX_WIDTH-1:0]];
    end
  end

  assign fifo_write = head.write;
  assign fifo_tag   = head.tag;
  assign fifo_addr  = head.addr;

  // Read pointer
  assign rd_bin_next = rd_bin + pointer_t'(1);

  always_ff @(posedge mclk) begin
    if (read_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= binary_to_gray(rd_bin_next);
    end
  end

endmodule
