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
  output logic [1:0]                 copy_sent,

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
  logic [TIER_QUEUE_DEPTH-1:0] rd_select;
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

  count_t        count_kept;
  count_t        count_popped;
  logic [3:0]    free_kept;
  logic [3:0]    free_popped;

  // The read side keeps a one-hot pointer, because its select fans out to
  // every bit of the head and a decoder ahead of it cost the output stage.
  always_comb begin
    head = '0;
    for (int i = 0; i < TIER_QUEUE_DEPTH; i++) begin
      if (rd_select[i]) begin
        head = head | storage[i];
      end
    end
  end

  // Output lanes
  // Each 64-bit lane of the output word reads the head entry through its own
  // copy of the read pointer, placed with the lane. One pointer fanned out to
  // all 512 data bits missed the 769 ps period by 111 ps at placement.
  localparam int LANES = DATA_WIDTH / ENTRY_WIDTH;

  logic [TIER_QUEUE_DEPTH-1:0] lane_select [LANES];
  logic [ENTRY_WIDTH-1:0]      lane_entry  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    always_comb begin
      lane_entry[lane] = '0;
      for (int i = 0; i < TIER_QUEUE_DEPTH; i++) begin
        if (lane_select[lane][i]) begin
          lane_entry[lane] = lane_entry[lane] | storage[i].wentry;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_select[lane] <= TIER_QUEUE_DEPTH'(1);
      end else if (pop) begin
        lane_select[lane] <= {lane_select[lane][TIER_QUEUE_DEPTH-2:0], lane_select[lane][TIER_QUEUE_DEPTH-1]};
      end
    end
  end

  assign count_kept   = count + count_t'(pipe_valid);
  assign count_popped = count_kept - count_t'(1);
  assign free_kept    = 4'(TIER_QUEUE_DEPTH - int'(count_kept));
  assign free_popped  = 4'(TIER_QUEUE_DEPTH - int'(count_popped));
  assign count_next   = pop ? count_popped : count_kept;

  // The pop follows the late ready port, so it only picks between sums made ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_index  <= '0;
      rd_select <= TIER_QUEUE_DEPTH'(1);
      count     <= '0;
      pipe_free <= 4'(TIER_QUEUE_DEPTH);
    end else begin
      wr_index  <= wr_index + index_t'(pipe_valid);
      rd_select <= pop ? {rd_select[TIER_QUEUE_DEPTH-2:0], rd_select[TIER_QUEUE_DEPTH-1]} : rd_select;
      count     <= count_next;
      pipe_free <= pop ? free_popped : free_kept;
    end
  end

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Push checks
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && pipe_valid) begin
      assert (count < count_t'(TIER_QUEUE_DEPTH))
        else $error("tier queue pushed while full");
    end
  end

  // Lane pointer checks
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_check
    always_ff @(posedge clk) begin
      if (checks_armed && !rst) begin
        assert (lane_select[lane] == rd_select)
          else $error("tier queue lane %0d pointer differs from the read pointer", lane);
      end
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
      tier_req_wdata <= copy_write ? copy_wdata : '0;
    end else begin
      tier_req_write <= head.write;
      tier_req_addr  <= head.addr;
      tier_req_tag   <= head.tag;
      tier_req_wmask <= head.wmask;
      for (int lane = 0; lane < LANES; lane++) begin
        tier_req_wdata[lane * ENTRY_WIDTH +: ENTRY_WIDTH] <= lane_entry[lane];
      end
    end
  end

  assign tier_req_valid = out_valid & ~rst;

  // --------------------------------------------------------------------------
  // Sequence counters
  // --------------------------------------------------------------------------

  logic       queue_accepted;
  logic [7:0] seq_out_following;

  assign queue_accepted    = out_valid & tier_req_ready & out_from_queue;
  assign seq_out_following = seq_out + 8'd1;

  // The ready port arrives late, so it only selects the counter's next value.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_in  <= '0;
      seq_out <= '0;
    end else begin
      seq_in  <= seq_in + 8'(pipe_valid);
      seq_out <= queue_accepted ? seq_out_following : seq_out;
    end
  end

  // --------------------------------------------------------------------------
  // Copy writes sent
  // --------------------------------------------------------------------------

  logic       copy_accepted;
  logic [1:0] copy_context;

  // A copy tag carries its context in bit 6
  assign copy_accepted = out_valid & tier_req_ready & ~out_from_queue & tier_req_write;
  assign copy_context  = {tier_req_tag[6], ~tier_req_tag[6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_sent <= 2'b00;
    end else begin
      copy_sent <= {2{copy_accepted}} & copy_context;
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
