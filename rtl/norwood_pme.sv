// ============================================================================
// norwood_pme.sv : page migration and remap engine, top level
// ============================================================================

module norwood_pme
  import pme_pkg::*;
#(
  parameter int MIGRATIONS = 16
) (
  // Clocks
  input  logic                         mclk,
  input  logic                         cclk,
  input  logic                         hclk,
  input  logic                         scan_clk,

  // Resets
  input  logic                         mclk_rst_n,
  input  logic                         cclk_rst_n,
  input  logic                         hclk_rst_n,

  // Scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [7:0]                   scan_in,
  output logic [7:0]                   scan_out,

  // Host requests (hclk)
  input  logic                         host_req_valid,
  output logic                         host_req_ready,
  input  logic                         host_req_write,
  input  logic [HOST_TAG_WIDTH-1:0]    host_req_tag,
  input  logic [HOST_ADDR_WIDTH-1:0]   host_req_addr,

  // Near tier (mclk)
  output logic                         near_req_valid,
  input  logic                         near_req_ready,
  output logic                         near_req_write,
  output logic [LINE_ADDR_WIDTH-1:0]   near_req_addr,
  output logic [TIER_TAG_WIDTH-1:0]    near_req_tag,
  output logic [WMASK_WIDTH-1:0]       near_req_wmask,
  output logic [DATA_WIDTH-1:0]        near_req_wdata,
  input  logic                         near_rsp_valid,
  output logic                         near_rsp_ready,
  input  logic [TIER_TAG_WIDTH-1:0]    near_rsp_tag,
  input  logic [DATA_WIDTH-1:0]        near_rsp_data,

  // Far tier (mclk)
  output logic                         far_req_valid,
  input  logic                         far_req_ready,
  output logic                         far_req_write,
  output logic [LINE_ADDR_WIDTH-1:0]   far_req_addr,
  output logic [TIER_TAG_WIDTH-1:0]    far_req_tag,
  output logic [WMASK_WIDTH-1:0]       far_req_wmask,
  output logic [DATA_WIDTH-1:0]        far_req_wdata,
  input  logic                         far_rsp_valid,
  output logic                         far_rsp_ready,
  input  logic [TIER_TAG_WIDTH-1:0]    far_rsp_tag,
  input  logic [DATA_WIDTH-1:0]        far_rsp_data,

  // Control (cclk)
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]    axi_awaddr,
  input  logic [2:0]                   axi_awprot,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]    axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]    axi_araddr,
  input  logic [2:0]                   axi_arprot,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]    axi_rdata,
  output logic [1:0]                   axi_rresp
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic mclk_root;
  logic cclk_root;
  logic hclk_root;

  pme_clock_mux u_mclk_mux (
    .clk_func  (mclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mclk_root)
  );

  pme_clock_mux u_cclk_mux (
    .clk_func  (cclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root)
  );

  pme_clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_root)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic mclk_rst;
  logic cclk_rst;
  logic hclk_rst;

  pme_reset_sync u_mclk_rst (
    .clk         (mclk_root),
    .rst_n_async (mclk_rst_n),
    .rst_sync    (mclk_rst)
  );

  pme_reset_sync u_cclk_rst (
    .clk         (cclk_root),
    .rst_n_async (cclk_rst_n),
    .rst_sync    (cclk_rst)
  );

  pme_reset_sync u_hclk_rst (
    .clk         (hclk_root),
    .rst_n_async (hclk_rst_n),
    .rst_sync    (hclk_rst)
  );

  // The mclk reset seen on hclk only closes host_req_ready at once; the FIFO
  // pointers still take it through their own synchronizers.
  logic mclk_rst_on_hclk;

  pme_reset_sync u_mclk_rst_on_hclk (
    .clk         (hclk_root),
    .rst_n_async (mclk_rst_n),
    .rst_sync    (mclk_rst_on_hclk)
  );

  // --------------------------------------------------------------------------
  // Request FIFO
  // --------------------------------------------------------------------------

  logic                         init_done;
  logic                         fifo_valid;
  logic                         fifo_write;
  logic [HOST_TAG_WIDTH-1:0]    fifo_tag;
  logic [HOST_ADDR_WIDTH-1:6]   fifo_addr;
  logic                         fifo_pop;

  pme_req_fifo u_fifo (
    .hclk           (hclk_root),
    .hclk_rst       (hclk_rst),
    .peer_rst       (mclk_rst_on_hclk),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_tag   (host_req_tag),
    .host_req_addr  (host_req_addr),
    .mclk           (mclk_root),
    .mclk_rst       (mclk_rst),
    .fifo_init_done (init_done),
    .fifo_valid     (fifo_valid),
    .fifo_write     (fifo_write),
    .fifo_tag       (fifo_tag),
    .fifo_addr      (fifo_addr),
    .fifo_pop       (fifo_pop)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic                          cmd_valid;
  logic [OPCODE_WIDTH-1:0]       cmd_op;
  logic [HPN_WIDTH-1:0]          cmd_hpn;
  logic [TARGET_WIDTH-1:0]       cmd_src;
  logic [TARGET_WIDTH-1:0]       cmd_dst;
  logic [COOKIE_WIDTH-1:0]       cmd_cookie;
  logic                          cmd_pop;
  logic                          cpl_push;
  logic [STATUS_WIDTH-1:0]       cpl_status;
  logic [COOKIE_WIDTH-1:0]       cpl_cookie;
  logic [4:0]                    cpl_free;
  logic [LINE_ADDR_WIDTH-1:0]    table_base;
  logic                          count_host;
  logic                          count_miss;
  logic                          count_commit;
  logic [1:0]                    count_drop;
  logic [SLOTS_WIDTH-1:0]        active_slots;
  logic                          parity_error;
  logic [3:0]                    cache_single_error;
  logic [3:0]                    cache_double_error;

  pme_regs #(.MIGRATIONS(MIGRATIONS)) u_regs (
    .mclk         (mclk_root),
    .mclk_rst     (mclk_rst),
    .cclk         (cclk_root),
    .cclk_rst     (cclk_rst),
    .mclk_rst_n   (mclk_rst_n),
    .cclk_rst_n   (cclk_rst_n),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_hpn      (cmd_hpn),
    .cmd_src      (cmd_src),
    .cmd_dst      (cmd_dst),
    .cmd_cookie   (cmd_cookie),
    .cmd_pop      (cmd_pop),
    .cpl_push     (cpl_push),
    .cpl_status   (cpl_status),
    .cpl_cookie   (cpl_cookie),
    .cpl_free     (cpl_free),
    .table_base   (table_base),
    .count_host   (count_host),
    .count_miss   (count_miss),
    .count_commit (count_commit),
    .count_drop   (count_drop),
    .active_slots (active_slots),
    .parity_error (parity_error),
    .cache_single_error (cache_single_error),
    .cache_double_error (cache_double_error)
  );

  // --------------------------------------------------------------------------
  // Port arbiter
  // --------------------------------------------------------------------------

  logic                         near_pipe_valid;
  logic                         near_pipe_write;
  logic [LINE_ADDR_WIDTH-1:0]   near_pipe_addr;
  logic [TIER_TAG_WIDTH-1:0]    near_pipe_tag;
  logic [WMASK_WIDTH-1:0]       near_pipe_wmask;
  logic [ENTRY_WIDTH-1:0]       near_pipe_wentry;
  logic [3:0]                   near_pipe_free;
  logic                         near_copy_valid;
  logic                         near_copy_ready;
  logic                         near_copy_write;
  logic [LINE_ADDR_WIDTH-1:0]   near_copy_addr;
  logic [TIER_TAG_WIDTH-1:0]    near_copy_tag;
  logic [DATA_WIDTH-1:0]        near_copy_wdata;
  logic [7:0]                   near_seq_in;
  logic [7:0]                   near_seq_out;
  logic [1:0]                   near_copy_sent;
  logic                         near_engine_rsp_valid;
  logic [TIER_TAG_WIDTH-1:0]    near_engine_rsp_tag;
  logic [DATA_WIDTH-1:0]        near_engine_rsp_data;
  logic                         near_engine_rsp_taken;

  logic                         far_pipe_valid;
  logic                         far_pipe_write;
  logic [LINE_ADDR_WIDTH-1:0]   far_pipe_addr;
  logic [TIER_TAG_WIDTH-1:0]    far_pipe_tag;
  logic [WMASK_WIDTH-1:0]       far_pipe_wmask;
  logic [ENTRY_WIDTH-1:0]       far_pipe_wentry;
  logic [3:0]                   far_pipe_free;
  logic                         far_copy_valid;
  logic                         far_copy_ready;
  logic                         far_copy_write;
  logic [LINE_ADDR_WIDTH-1:0]   far_copy_addr;
  logic [TIER_TAG_WIDTH-1:0]    far_copy_tag;
  logic [DATA_WIDTH-1:0]        far_copy_wdata;
  logic [7:0]                   far_seq_in;
  logic [7:0]                   far_seq_out;
  logic [1:0]                   far_copy_sent;
  logic                         far_engine_rsp_valid;
  logic [TIER_TAG_WIDTH-1:0]    far_engine_rsp_tag;
  logic [DATA_WIDTH-1:0]        far_engine_rsp_data;
  logic                         far_engine_rsp_taken;

  pme_port_arbiter u_arbiter (
    .clk                   (mclk_root),
    .rst                   (mclk_rst),
    .scan_en               (scan_en),
    .near_pipe_valid       (near_pipe_valid),
    .near_pipe_write       (near_pipe_write),
    .near_pipe_addr        (near_pipe_addr),
    .near_pipe_tag         (near_pipe_tag),
    .near_pipe_wmask       (near_pipe_wmask),
    .near_pipe_wentry      (near_pipe_wentry),
    .near_pipe_free        (near_pipe_free),
    .near_copy_valid       (near_copy_valid),
    .near_copy_ready       (near_copy_ready),
    .near_copy_write       (near_copy_write),
    .near_copy_addr        (near_copy_addr),
    .near_copy_tag         (near_copy_tag),
    .near_copy_wdata       (near_copy_wdata),
    .near_seq_in           (near_seq_in),
    .near_seq_out          (near_seq_out),
    .near_copy_sent        (near_copy_sent),
    .near_engine_rsp_valid (near_engine_rsp_valid),
    .near_engine_rsp_tag   (near_engine_rsp_tag),
    .near_engine_rsp_data  (near_engine_rsp_data),
    .near_engine_rsp_taken (near_engine_rsp_taken),
    .near_req_valid        (near_req_valid),
    .near_req_ready        (near_req_ready),
    .near_req_write        (near_req_write),
    .near_req_addr         (near_req_addr),
    .near_req_tag          (near_req_tag),
    .near_req_wmask        (near_req_wmask),
    .near_req_wdata        (near_req_wdata),
    .near_rsp_valid        (near_rsp_valid),
    .near_rsp_ready        (near_rsp_ready),
    .near_rsp_tag          (near_rsp_tag),
    .near_rsp_data         (near_rsp_data),
    .far_pipe_valid        (far_pipe_valid),
    .far_pipe_write        (far_pipe_write),
    .far_pipe_addr         (far_pipe_addr),
    .far_pipe_tag          (far_pipe_tag),
    .far_pipe_wmask        (far_pipe_wmask),
    .far_pipe_wentry       (far_pipe_wentry),
    .far_pipe_free         (far_pipe_free),
    .far_copy_valid        (far_copy_valid),
    .far_copy_ready        (far_copy_ready),
    .far_copy_write        (far_copy_write),
    .far_copy_addr         (far_copy_addr),
    .far_copy_tag          (far_copy_tag),
    .far_copy_wdata        (far_copy_wdata),
    .far_seq_in            (far_seq_in),
    .far_seq_out           (far_seq_out),
    .far_copy_sent         (far_copy_sent),
    .far_engine_rsp_valid  (far_engine_rsp_valid),
    .far_engine_rsp_tag    (far_engine_rsp_tag),
    .far_engine_rsp_data   (far_engine_rsp_data),
    .far_engine_rsp_taken  (far_engine_rsp_taken),
    .far_req_valid         (far_req_valid),
    .far_req_ready         (far_req_ready),
    .far_req_write         (far_req_write),
    .far_req_addr          (far_req_addr),
    .far_req_tag           (far_req_tag),
    .far_req_wmask         (far_req_wmask),
    .far_req_wdata         (far_req_wdata),
    .far_rsp_valid         (far_rsp_valid),
    .far_rsp_ready         (far_rsp_ready),
    .far_rsp_tag           (far_rsp_tag),
    .far_rsp_data          (far_rsp_data),
    .drop_count            (count_drop)
  );

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  pme_engine #(.MIGRATIONS(MIGRATIONS)) u_engine (
    .clk              (mclk_root),
    .rst              (mclk_rst),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .fifo_valid       (fifo_valid),
    .fifo_write       (fifo_write),
    .fifo_tag         (fifo_tag),
    .fifo_addr        (fifo_addr),
    .fifo_pop         (fifo_pop),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_hpn          (cmd_hpn),
    .cmd_src          (cmd_src),
    .cmd_dst          (cmd_dst),
    .cmd_cookie       (cmd_cookie),
    .cmd_pop          (cmd_pop),
    .cpl_push         (cpl_push),
    .cpl_status       (cpl_status),
    .cpl_cookie       (cpl_cookie),
    .cpl_free         (cpl_free),
    .table_base       (table_base),
    .count_host       (count_host),
    .count_miss       (count_miss),
    .count_commit     (count_commit),
    .active_slots     (active_slots),
    .parity_error     (parity_error),
    .cache_single_error (cache_single_error),
    .cache_double_error (cache_double_error),
    .near_pipe_valid  (near_pipe_valid),
    .near_pipe_write  (near_pipe_write),
    .near_pipe_addr   (near_pipe_addr),
    .near_pipe_tag    (near_pipe_tag),
    .near_pipe_wmask  (near_pipe_wmask),
    .near_pipe_wentry (near_pipe_wentry),
    .near_pipe_free   (near_pipe_free),
    .near_copy_valid  (near_copy_valid),
    .near_copy_ready  (near_copy_ready),
    .near_copy_write  (near_copy_write),
    .near_copy_addr   (near_copy_addr),
    .near_copy_tag    (near_copy_tag),
    .near_copy_wdata  (near_copy_wdata),
    .near_seq_in      (near_seq_in),
    .near_seq_out     (near_seq_out),
    .near_copy_sent   (near_copy_sent),
    .near_rsp_valid   (near_engine_rsp_valid),
    .near_rsp_tag     (near_engine_rsp_tag),
    .near_rsp_data    (near_engine_rsp_data),
    .near_rsp_taken   (near_engine_rsp_taken),
    .far_pipe_valid   (far_pipe_valid),
    .far_pipe_write   (far_pipe_write),
    .far_pipe_addr    (far_pipe_addr),
    .far_pipe_tag     (far_pipe_tag),
    .far_pipe_wmask   (far_pipe_wmask),
    .far_pipe_wentry  (far_pipe_wentry),
    .far_pipe_free    (far_pipe_free),
    .far_copy_valid   (far_copy_valid),
    .far_copy_ready   (far_copy_ready),
    .far_copy_write   (far_copy_write),
    .far_copy_addr    (far_copy_addr),
    .far_copy_tag     (far_copy_tag),
    .far_copy_wdata   (far_copy_wdata),
    .far_seq_in       (far_seq_in),
    .far_seq_out      (far_seq_out),
    .far_copy_sent    (far_copy_sent),
    .far_rsp_valid    (far_engine_rsp_valid),
    .far_rsp_tag      (far_engine_rsp_tag),
    .far_rsp_data     (far_engine_rsp_data),
    .far_rsp_taken    (far_engine_rsp_taken)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
