// ============================================================================
// pme_port_arbiter.sv : near and far tier ports
// ============================================================================

module pme_port_arbiter
  import pme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Near tier
  input  logic                       near_pipe_valid,
  input  logic                       near_pipe_write,
  input  logic [LINE_ADDR_WIDTH-1:0] near_pipe_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  near_pipe_tag,
  input  logic [WMASK_WIDTH-1:0]     near_pipe_wmask,
  input  logic [ENTRY_WIDTH-1:0]     near_pipe_wentry,
  output logic [3:0]                 near_pipe_free,
  input  logic                       near_copy_valid,
  output logic                       near_copy_ready,
  input  logic                       near_copy_write,
  input  logic [LINE_ADDR_WIDTH-1:0] near_copy_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  near_copy_tag,
  input  logic [DATA_WIDTH-1:0]      near_copy_wdata,
  output logic [7:0]                 near_seq_in,
  output logic [7:0]                 near_seq_out,
  output logic [1:0]                 near_copy_sent,
  output logic                       near_engine_rsp_valid,
  output logic [TIER_TAG_WIDTH-1:0]  near_engine_rsp_tag,
  output logic [DATA_WIDTH-1:0]      near_engine_rsp_data,
  input  logic                       near_engine_rsp_taken,
  output logic                       near_req_valid,
  input  logic                       near_req_ready,
  output logic                       near_req_write,
  output logic [LINE_ADDR_WIDTH-1:0] near_req_addr,
  output logic [TIER_TAG_WIDTH-1:0]  near_req_tag,
  output logic [WMASK_WIDTH-1:0]     near_req_wmask,
  output logic [DATA_WIDTH-1:0]      near_req_wdata,
  input  logic                       near_rsp_valid,
  output logic                       near_rsp_ready,
  input  logic [TIER_TAG_WIDTH-1:0]  near_rsp_tag,
  input  logic [DATA_WIDTH-1:0]      near_rsp_data,

  // Far tier
  input  logic                       far_pipe_valid,
  input  logic                       far_pipe_write,
  input  logic [LINE_ADDR_WIDTH-1:0] far_pipe_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  far_pipe_tag,
  input  logic [WMASK_WIDTH-1:0]     far_pipe_wmask,
  input  logic [ENTRY_WIDTH-1:0]     far_pipe_wentry,
  output logic [3:0]                 far_pipe_free,
  input  logic                       far_copy_valid,
  output logic                       far_copy_ready,
  input  logic                       far_copy_write,
  input  logic [LINE_ADDR_WIDTH-1:0] far_copy_addr,
  input  logic [TIER_TAG_WIDTH-1:0]  far_copy_tag,
  input  logic [DATA_WIDTH-1:0]      far_copy_wdata,
  output logic [7:0]                 far_seq_in,
  output logic [7:0]                 far_seq_out,
  output logic [1:0]                 far_copy_sent,
  output logic                       far_engine_rsp_valid,
  output logic [TIER_TAG_WIDTH-1:0]  far_engine_rsp_tag,
  output logic [DATA_WIDTH-1:0]      far_engine_rsp_data,
  input  logic                       far_engine_rsp_taken,
  output logic                       far_req_valid,
  input  logic                       far_req_ready,
  output logic                       far_req_write,
  output logic [LINE_ADDR_WIDTH-1:0] far_req_addr,
  output logic [TIER_TAG_WIDTH-1:0]  far_req_tag,
  output logic [WMASK_WIDTH-1:0]     far_req_wmask,
  output logic [DATA_WIDTH-1:0]      far_req_wdata,
  input  logic                       far_rsp_valid,
  output logic                       far_rsp_ready,
  input  logic [TIER_TAG_WIDTH-1:0]  far_rsp_tag,
  input  logic [DATA_WIDTH-1:0]      far_rsp_data,

  // Dropped responses of both tiers
  output logic [1:0]                 drop_count
);

  logic near_drop;
  logic far_drop;

  // --------------------------------------------------------------------------
  // Near tier
  // --------------------------------------------------------------------------

  pme_tier_port u_near (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pipe_valid      (near_pipe_valid),
    .pipe_write      (near_pipe_write),
    .pipe_addr       (near_pipe_addr),
    .pipe_tag        (near_pipe_tag),
    .pipe_wmask      (near_pipe_wmask),
    .pipe_wentry     (near_pipe_wentry),
    .pipe_free       (near_pipe_free),
    .copy_valid      (near_copy_valid),
    .copy_ready      (near_copy_ready),
    .copy_write      (near_copy_write),
    .copy_addr       (near_copy_addr),
    .copy_tag        (near_copy_tag),
    .copy_wdata      (near_copy_wdata),
    .seq_in          (near_seq_in),
    .seq_out         (near_seq_out),
    .copy_sent       (near_copy_sent),
    .rsp_valid       (near_engine_rsp_valid),
    .rsp_tag         (near_engine_rsp_tag),
    .rsp_data        (near_engine_rsp_data),
    .rsp_taken       (near_engine_rsp_taken),
    .drop            (near_drop),
    .tier_req_valid  (near_req_valid),
    .tier_req_ready  (near_req_ready),
    .tier_req_write  (near_req_write),
    .tier_req_addr   (near_req_addr),
    .tier_req_tag    (near_req_tag),
    .tier_req_wmask  (near_req_wmask),
    .tier_req_wdata  (near_req_wdata),
    .tier_rsp_valid  (near_rsp_valid),
    .tier_rsp_ready  (near_rsp_ready),
    .tier_rsp_tag    (near_rsp_tag),
    .tier_rsp_data   (near_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Far tier
  // --------------------------------------------------------------------------

  pme_tier_port u_far (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pipe_valid      (far_pipe_valid),
    .pipe_write      (far_pipe_write),
    .pipe_addr       (far_pipe_addr),
    .pipe_tag        (far_pipe_tag),
    .pipe_wmask      (far_pipe_wmask),
    .pipe_wentry     (far_pipe_wentry),
    .pipe_free       (far_pipe_free),
    .copy_valid      (far_copy_valid),
    .copy_ready      (far_copy_ready),
    .copy_write      (far_copy_write),
    .copy_addr       (far_copy_addr),
    .copy_tag        (far_copy_tag),
    .copy_wdata      (far_copy_wdata),
    .seq_in          (far_seq_in),
    .seq_out         (far_seq_out),
    .copy_sent       (far_copy_sent),
    .rsp_valid       (far_engine_rsp_valid),
    .rsp_tag         (far_engine_rsp_tag),
    .rsp_data        (far_engine_rsp_data),
    .rsp_taken       (far_engine_rsp_taken),
    .drop            (far_drop),
    .tier_req_valid  (far_req_valid),
    .tier_req_ready  (far_req_ready),
    .tier_req_write  (far_req_write),
    .tier_req_addr   (far_req_addr),
    .tier_req_tag    (far_req_tag),
    .tier_req_wmask  (far_req_wmask),
    .tier_req_wdata  (far_req_wdata),
    .tier_rsp_valid  (far_rsp_valid),
    .tier_rsp_ready  (far_rsp_ready),
    .tier_rsp_tag    (far_rsp_tag),
    .tier_rsp_data   (far_rsp_data)
  );

  assign drop_count = 2'(near_drop) + 2'(far_drop);

endmodule
