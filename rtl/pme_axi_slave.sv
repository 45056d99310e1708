// ============================================================================
// pme_axi_slave.sv : AXI4-Lite slave with registered responses
// ============================================================================

module pme_axi_slave
  import pme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // AXI4-Lite
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0]                axi_rresp,

  // Register access
  output logic                      write_valid,
  output logic [AXI_ADDR_WIDTH-1:0] write_addr,
  output logic [AXI_DATA_WIDTH-1:0] write_data,
  output logic [3:0]                write_strb,
  input  logic [1:0]                write_resp,
  output logic                      read_valid,
  output logic [AXI_ADDR_WIDTH-1:0] read_addr,
  input  logic [AXI_DATA_WIDTH-1:0] read_data,
  input  logic [1:0]                read_resp
);

  logic aw_held;
  logic w_held;
  logic ar_held;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  assign axi_awready = ~rst & ~aw_held;
  assign axi_wready  = ~rst & ~w_held;
  assign write_valid = aw_held & w_held & ~axi_bvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
    end else if (axi_awvalid & axi_awready) begin
      aw_held <= 1'b1;
    end else if (write_valid) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_held <= 1'b0;
    end else if (axi_wvalid & axi_wready) begin
      w_held <= 1'b1;
    end else if (write_valid) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid & axi_awready) begin
      write_addr <= axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
    end else if (write_valid) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_valid) begin
      axi_bresp <= write_resp;
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  assign axi_arready = ~rst & ~ar_held;
  assign read_valid  = ar_held & ~axi_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held <= 1'b0;
    end else if (axi_arvalid & axi_arready) begin
      ar_held <= 1'b1;
    end else if (read_valid) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid & axi_arready) begin
      read_addr <= axi_araddr;
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
    end else if (read_valid) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      axi_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rresp <= RESP_OKAY;
    end else if (read_valid) begin
      axi_rresp <= read_resp;
    end
  end

endmodule
