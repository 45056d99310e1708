// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

module reset_x_tb;

  import pme_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // --------------------------------------------------------------------------

  localparam realtime MCLK_HALF   = 416.665ps;
  localparam realtime CCLK_HALF   = 833.33ps;
  localparam realtime HCLK_HALF   = 500ps;
  localparam realtime RESET_LOW   = 40ns;
  localparam int      IDLE_CYCLES = 600;

  logic mclk       = 1'b0;
  logic cclk       = 1'b0;
  logic hclk       = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic cclk_rst_n = 1'b0;
  logic hclk_rst_n = 1'b0;

  // cclk toggles in its own process at exactly twice the mclk half period, so
  // its rising edges meet every second mclk rising edge without a race.
  always #MCLK_HALF mclk = ~mclk;
  always #CCLK_HALF cclk = ~cclk;
  always #HCLK_HALF hclk = ~hclk;

  // Releases fall apart from each other and from every clock edge
  initial begin
    #(RESET_LOW);
    #3.1ns mclk_rst_n = 1'b1;
    #2.7ns cclk_rst_n = 1'b1;
    #1.9ns hclk_rst_n = 1'b1;
  end

  logic [7:0]                 scan_out;
  logic                       host_req_ready;
  logic                       near_req_valid;
  logic                       near_req_write;
  logic [LINE_ADDR_WIDTH-1:0] near_req_addr;
  logic [TIER_TAG_WIDTH-1:0]  near_req_tag;
  logic [WMASK_WIDTH-1:0]     near_req_wmask;
  logic [DATA_WIDTH-1:0]      near_req_wdata;
  logic                       near_rsp_ready;
  logic                       far_req_valid;
  logic                       far_req_write;
  logic [LINE_ADDR_WIDTH-1:0] far_req_addr;
  logic [TIER_TAG_WIDTH-1:0]  far_req_tag;
  logic [WMASK_WIDTH-1:0]     far_req_wmask;
  logic [DATA_WIDTH-1:0]      far_req_wdata;
  logic                       far_rsp_ready;
  logic                       axi_awready;
  logic                       axi_wready;
  logic                       axi_bvalid;
  logic [1:0]                 axi_bresp;
  logic                       axi_arready;
  logic                       axi_rvalid;
  logic [AXI_DATA_WIDTH-1:0]  axi_rdata;
  logic [1:0]                 axi_rresp;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  norwood_pme dut (
    .mclk           (mclk),
    .cclk           (cclk),
    .hclk           (hclk),
    .scan_clk       (1'b0),
    .mclk_rst_n     (mclk_rst_n),
    .cclk_rst_n     (cclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .host_req_valid (1'b0),
    .host_req_ready (host_req_ready),
    .host_req_write (1'b0),
    .host_req_tag   ('0),
    .host_req_addr  ('0),
    .near_req_valid (near_req_valid),
    .near_req_ready (1'b1),
    .near_req_write (near_req_write),
    .near_req_addr  (near_req_addr),
    .near_req_tag   (near_req_tag),
    .near_req_wmask (near_req_wmask),
    .near_req_wdata (near_req_wdata),
    .near_rsp_valid (1'b0),
    .near_rsp_ready (near_rsp_ready),
    .near_rsp_tag   ('0),
    .near_rsp_data  ('0),
    .far_req_valid  (far_req_valid),
    .far_req_ready  (1'b1),
    .far_req_write  (far_req_write),
    .far_req_addr   (far_req_addr),
    .far_req_tag    (far_req_tag),
    .far_req_wmask  (far_req_wmask),
    .far_req_wdata  (far_req_wdata),
    .far_rsp_valid  (1'b0),
    .far_rsp_ready  (far_rsp_ready),
    .far_rsp_tag    ('0),
    .far_rsp_data   ('0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     ('0),
    .axi_awprot     (3'b000),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      ('0),
    .axi_wstrb      (4'h0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     ('0),
    .axi_arprot     (3'b000),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each domain's outputs are sampled mid-cycle from the release of its reset.
  // The first unknown sample of each output is printed.
  int unknowns = 0;
  int unknown_samples[string];

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name))
        $display("RESET-X %s is %b at %0t", name, value, $realtime);
      unknown_samples[name]++;
      unknowns++;
    end
  endtask

  always @(negedge mclk) begin
    if (mclk_rst_n) begin
      check("near_req_valid", near_req_valid);
      check("near_rsp_ready", near_rsp_ready);
      check("far_req_valid",  far_req_valid);
      check("far_rsp_ready",  far_rsp_ready);
      check("scan_out",       scan_out);
    end
  end

  always @(negedge cclk) begin
    if (cclk_rst_n) begin
      check("axi_awready", axi_awready);
      check("axi_wready",  axi_wready);
      check("axi_bvalid",  axi_bvalid);
      check("axi_bresp",   axi_bresp);
      check("axi_arready", axi_arready);
      check("axi_rvalid",  axi_rvalid);
      check("axi_rresp",   axi_rresp);
    end
  end

  always @(negedge hclk) begin
    if (hclk_rst_n) begin
      check("host_req_ready", host_req_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (mclk_rst_n && cclk_rst_n && hclk_rst_n);
    repeat (IDLE_CYCLES) @(posedge mclk);
    if (unknowns > 0)
      $error("RESET-X FAIL: %0d unknown samples of %0d control outputs", unknowns, unknown_samples.num());
    else
      $display("RESET-X PASS: control outputs known for %0d mclk cycles after reset", IDLE_CYCLES);
    $finish;
  end

endmodule
