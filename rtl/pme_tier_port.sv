// ============================================================================
// pme_tier_port.sv : request queue, output stage and responses of one tier
// ============================================================================

module pme_tier_port
  import pme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Pipeline queue input
  input  logic                       pipe_valid,
  input  logic                       pipe_write,
  input  logic [LINE_ADDR_WIDTH-1:0] pipe_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  pipe_tag,
  input  logic [WMASK_WIDTH-1:0]     pipe_wmask,
  input  logic [ENTRY_WIDTH-1:0]     pipe_wentry,
  output logic [3:0]                 pipe_free,

  // Copier input
  input  logic                       copy_valid,
  output logic                       copy_ready,
  input  logic                       copy_write,
  input  logic [LINE_ADDR_WIDTH-1:0] copy_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  copy_tag,
  input  logic [DATA_WIDTH-1:0]      copy_wdata,

  // Queue sequence counters
  output logic [7:0]                 seq_in,
  output logic [7:0]                 seq_out,

  // Responses to the engine
  output logic                       rsp_valid,
  output logic [TIER_TAG_WIDTH-1:0]  rsp_tag,
  output logic [DATA_WIDTH-1:0]      rsp_data,
  input  logic                       rsp_taken,
  output logic                       drop,

  // Tier request port
  output logic                       tier_req_valid,
  input  logic                       tier_req_ready,
  output logic                       tier_req_write,
  output logic [LINE_ADDR_WIDTH-1:0] tier_req_addr,
  output logic [TIER_TAG_WIDTH-1:0]  tier_req_tag,
  output logic [WMASK_WIDTH-1:0]     tier_req_wmask,
  output logic [DATA_WIDTH-1:0]      tier_req_wdata,

  // Tier response port
  input  logic                       tier_rsp_valid,
  output logic                       tier_rsp_ready,
  input  logic [TIER_TAG_WIDTH-1:0]  tier_rsp_tag,
  input  logic [DATA_WIDTH-1:0]      tier_rsp_data
);

  localparam int INDEX_WIDTH = $clog2(TIER_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;

  typedef logic [INDEX_WIDTH-1:0] index_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  tier_request_t storage [TIER_QUEUE_DEPTH];
  tier_request_t entry_in;
  tier_request_t head;
  index_t        wr_index;
  index_t        rd_index;
  count_t        count;
  count_t        count_next;
  logic          pop;

  // Host requests and reads carry no data
  assign entry_in.write  = pipe_write;
  assign entry_in.addr   = pipe_addr;
  assign entry_in.tag    = pipe_tag;
  assign entry_in.wmask  = pipe_wmask;
  assign entry_in.wentry = (pipe_write && pipe_tag[TIER_TAG_WIDTH-1 -: 2] != SOURCE_HOST) ? pipe_wentry : '0;

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      storage[wr_index] <= entry_in;
    end
  end

  assign head       = storage[rd_index];
  assign count_next = count + count_t'(pipe_valid) - count_t'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_index  <= '0;
      rd_index  <= '0;
      count     <= '0;
      pipe_free <= 4'(TIER_QUEUE_DEPTH);
    end else begin
      wr_index  <= wr_index + index_t'(pipe_valid);
      rd_index  <= rd_index + index_t'(pop);
      count     <= count_next;
      pipe_free <= 4'(TIER_QUEUE_DEPTH - int'(count_next));
    end
  end

  // Push checks
  always_ff @(posedge clk) begin
    if (!rst && pipe_valid) begin
      assert (count < count_t'(TIER_QUEUE_DEPTH))
        else $error("tier queue pushed while full");
    end
  end

  // --------------------------------------------------------------------------
  // Output arbitration, round robin between queue head and copier
  // --------------------------------------------------------------------------

  logic queue_waiting;
  logic copy_turn;
  logic grant_copy;
  logic grant_queue;
  logic load;
  logic out_enable;
  logic out_valid;
  logic out_from_queue;
  logic last_was_copy;

  assign queue_waiting = (count != '0);
  assign load          = ~out_valid | tier_req_ready;
  assign copy_turn     = ~queue_waiting | ~last_was_copy;
  assign grant_copy    = copy_valid & copy_turn;
  assign grant_queue   = queue_waiting & ~grant_copy;
  assign copy_ready    = load & copy_turn;
  assign pop           = load & grant_queue;
  assign out_enable    = load & (grant_copy | grant_queue);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid      <= 1'b0;
      out_from_queue <= 1'b0;
      last_was_copy  <= 1'b0;
    end else if (load) begin
      out_valid      <= grant_copy | grant_queue;
      out_from_queue <= grant_queue;
      if (grant_copy | grant_queue) begin
        last_was_copy <= grant_copy;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic out_clk;

  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  // A table write's entry is replicated, and its mask selects the 8 bytes
  always_ff @(posedge out_clk) begin
    if (grant_copy) begin
      tier_req_write <= copy_write;
      tier_req_addr  <= copy_addr;
      tier_req_tag   <= copy_tag;
      tier_req_wmask <= {WMASK_WIDTH{copy_write}};
      tier_req_wdata <= copy_wdata;
    end else begin
      tier_req_write <= head.write;
      tier_req_addr  <= head.addr;
      tier_req_tag   <= head.tag;
      tier_req_wmask <= head.wmask;
      tier_req_wdata <= {(DATA_WIDTH / ENTRY_WIDTH){head.wentry}};
    end
  end

  assign tier_req_valid = out_valid & ~rst;

  // --------------------------------------------------------------------------
  // Sequence counters
  // --------------------------------------------------------------------------

  logic queue_accepted;

  assign queue_accepted = out_valid & tier_req_ready & out_from_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_in  <= '0;
      seq_out <= '0;
    end else begin
      seq_in  <= seq_in + 8'(pipe_valid);
      seq_out <= seq_out + 8'(queue_accepted);
    end
  end

  // --------------------------------------------------------------------------
  // Response stage
  // --------------------------------------------------------------------------

  logic rsp_clk;

  assign tier_rsp_ready = ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      drop      <= 1'b0;
    end else begin
      rsp_valid <= tier_rsp_valid;
      drop      <= rsp_valid & ~rsp_taken;
    end
  end

  pme_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (tier_rsp_valid),
    .test_enable (scan_en),
    .clk_gated   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_tag  <= tier_rsp_tag;
    rsp_data <= tier_rsp_data;
  end

endmodule
