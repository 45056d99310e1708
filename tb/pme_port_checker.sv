// ==============================================================================
// pme_port_checker.sv : port rules in reset and on tier requests
// ==============================================================================

module pme_port_checker (
  input  logic          mclk,
  input  logic          cclk,
  input  logic          hclk,
  input  logic          mclk_rst_n,
  input  logic          cclk_rst_n,
  input  logic          hclk_rst_n,
  input  logic          host_req_valid,
  input  logic          host_req_ready,
  input  logic          near_req_valid,
  input  logic          near_req_write,
  input  logic [17:0]   near_req_tag,
  input  logic [33:0]   near_req_addr,
  input  logic [63:0]   near_req_wmask,
  input  logic [511:0]  near_req_wdata,
  input  logic          near_rsp_ready,
  input  logic          far_req_valid,
  input  logic          far_req_write,
  input  logic [17:0]   far_req_tag,
  input  logic [33:0]   far_req_addr,
  input  logic [63:0]   far_req_wmask,
  input  logic [511:0]  far_req_wdata,
  input  logic          far_rsp_ready,
  input  logic          axi_awready,
  input  logic          axi_wready,
  input  logic          axi_bvalid,
  input  logic          axi_arready,
  input  logic          axi_rvalid
);

  import pme_ref_pkg::*;

  // The power-on reset acts only after a few edges of a random start
  localparam int POWER_ON_EDGES = 3;

  // A ready or valid may still transfer at the first edge after its reset falls
  localparam int FIRST_EDGES = 1;

  // Edges of hclk for the mclk reset to reach the FIFO write side
  localparam int CROSSING_EDGES = 4;

  // Edges after a cclk release by which every AXI ready has been high
  localparam int AXI_RETURN_EDGES = 4;

  int  mclk_edges_in_reset;
  int  cclk_edges_in_reset;
  int  hclk_edges_in_reset;
  int  hclk_edges_in_mclk_reset;
  int  mclk_edges_out;
  int  cclk_edges_out;
  int  hclk_edges_out;
  bit  mclk_released;
  bit  cclk_released;
  bit  hclk_released;
  int  violations;
  bit  awready_seen;
  bit  wready_seen;
  bit  arready_seen;

  // Copy reads seen on the ports, and those carrying write data
  longint copy_read_edges;
  longint copy_read_faults;

  initial begin
    mclk_edges_in_reset = 0;
    cclk_edges_in_reset = 0;
    hclk_edges_in_reset = 0;
    hclk_edges_in_mclk_reset = 0;
    mclk_edges_out = 0;
    cclk_edges_out = 0;
    hclk_edges_out = 0;
    mclk_released = 0;
    cclk_released = 0;
    hclk_released = 0;
    violations = 0;
    copy_read_edges = 0;
    copy_read_faults = 0;
  end

  function automatic void flag(string message);
    violations++;
    if (model != null)
      model.error(message);
  endfunction

  // ----------------------------------------------------------------------------
  // Host port, hclk
  // ----------------------------------------------------------------------------

  always @(posedge hclk) begin
    if (hclk_rst_n !== 1'b1) begin
      hclk_edges_in_reset++;
      hclk_edges_out = 0;
    end
    else begin
      if (hclk_edges_in_reset > 0)
        hclk_released = 1;
      hclk_edges_in_reset = 0;
      hclk_edges_out++;
    end
    if (mclk_rst_n !== 1'b1)
      hclk_edges_in_mclk_reset++;
    else
      hclk_edges_in_mclk_reset = 0;

    if (hclk_edges_in_reset > FIRST_EDGES && (hclk_released || hclk_edges_in_reset > POWER_ON_EDGES) && host_req_ready !== 1'b0)
      flag("host_req_ready high while hclk is in reset");
    if (hclk_edges_in_mclk_reset > CROSSING_EDGES && (mclk_released || hclk_edges_in_mclk_reset > 2 * CROSSING_EDGES)
        && host_req_ready !== 1'b0)
      flag("host_req_ready high while mclk is in reset");
    if (hclk_edges_out > 4 && mclk_rst_n === 1'b1 && $isunknown(host_req_ready))
      flag("host_req_ready unknown out of reset");
  end

  // ----------------------------------------------------------------------------
  // Tier ports, mclk
  // ----------------------------------------------------------------------------

  always @(posedge mclk) begin
    if (mclk_rst_n !== 1'b1) begin
      mclk_edges_in_reset++;
      mclk_edges_out = 0;
    end
    else begin
      if (mclk_edges_in_reset > 0)
        mclk_released = 1;
      mclk_edges_in_reset = 0;
      mclk_edges_out++;
    end

    if (mclk_edges_in_reset > FIRST_EDGES && (mclk_released || mclk_edges_in_reset > POWER_ON_EDGES)) begin
      if (near_req_valid !== 1'b0 || far_req_valid !== 1'b0)
        flag("tier request valid while mclk is in reset");
      if (near_rsp_ready !== 1'b0 || far_rsp_ready !== 1'b0)
        flag("tier response ready while mclk is in reset");
    end
    if (mclk_edges_out > 4 && $isunknown({near_req_valid, far_req_valid, near_rsp_ready, far_rsp_ready}))
      flag("tier control output unknown out of reset");
  end

  // ----------------------------------------------------------------------------
  // Copy reads, mclk
  // ----------------------------------------------------------------------------

  // Every edge at which a copy read is presented counts. The first fault is
  // shown and the rest are counted for the summary, since one design fault
  // gives one on almost every copy read.
  function automatic void check_copy_read(string tier, logic valid, logic write, logic [17:0] tag,
                                          logic [33:0] address, logic [63:0] wmask, logic [511:0] wdata);
    if (valid !== 1'b1 || tag[17:16] !== SOURCE_COPY || write !== 1'b0)
      return;
    copy_read_edges++;
    if (wmask === '0 && wdata === '0)
      return;
    copy_read_faults++;
    if (copy_read_faults == 1)
      flag($sformatf("copy read on the %s port at line %09h tag %05h presents wmask %016h and wdata %0s, not 0",
                     tier, address, tag, wmask, $isunknown(wdata) ? "with unknown bits" : $sformatf("word 0 %016h", wdata[63:0])));
  endfunction

  always @(posedge mclk)
    if (mclk_rst_n === 1'b1) begin
      check_copy_read("near", near_req_valid, near_req_write, near_req_tag, near_req_addr, near_req_wmask, near_req_wdata);
      check_copy_read("far", far_req_valid, far_req_write, far_req_tag, far_req_addr, far_req_wmask, far_req_wdata);
    end

  // ----------------------------------------------------------------------------
  // AXI4-Lite, cclk
  // ----------------------------------------------------------------------------

  always @(posedge cclk) begin
    if (cclk_rst_n !== 1'b1) begin
      cclk_edges_in_reset++;
      cclk_edges_out = 0;
    end
    else begin
      if (cclk_edges_in_reset > 0)
        cclk_released = 1;
      cclk_edges_in_reset = 0;
      cclk_edges_out++;
    end

    if (cclk_edges_in_reset > FIRST_EDGES && (cclk_released || cclk_edges_in_reset > POWER_ON_EDGES)
        && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      flag("AXI ready high while cclk is in reset");
    if (cclk_edges_out > 4 && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      flag("AXI control output unknown out of reset");

    // Every ready returns after a release
    if (cclk_edges_out == 1) begin
      awready_seen = 0;
      wready_seen = 0;
      arready_seen = 0;
    end
    if (cclk_edges_out >= 1 && cclk_edges_out <= AXI_RETURN_EDGES) begin
      awready_seen = awready_seen || axi_awready === 1'b1;
      wready_seen = wready_seen || axi_wready === 1'b1;
      arready_seen = arready_seen || axi_arready === 1'b1;
    end
    if (cclk_edges_out == AXI_RETURN_EDGES && cclk_released && !(awready_seen && wready_seen && arready_seen))
      flag("AXI ready signals not back within 4 cclk cycles of a cclk release");
  end

endmodule
