// ==============================================================================
// pme_axi_master.sv : AXI4-Lite master for the register tests
// ==============================================================================

module pme_axi_master (
  input  logic        cclk,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import pme_ref_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  bit busy;
  bit abort;
  bit last_aborted;
  int unsigned transactions;

  // Cycles that AW or W waits after the write starts
  int unsigned address_lag;
  int unsigned data_lag;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
    busy = 0;
    abort = 0;
    last_aborted = 0;
    transactions = 0;
    address_lag = 0;
    data_lag = 0;
  end

  task automatic claim();
    while (busy)
      @(posedge cclk);
    busy = 1;
    last_aborted = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Write: address and data together, or one channel late by its lag
  // ----------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    bit         address_done;
    bit         data_done;
    bit         response_done;
    bit         address_taken;
    bit         data_taken;
    bit         response_taken;
    logic [1:0] response_value;
    int         cycles;

    claim();
    address_done = 0;
    data_done = 0;
    response_done = 0;
    cycles = 0;
    response = 2'bxx;
    #(DRIVE_DELAY);
    axi_awvalid = address_lag == 0;
    axi_awaddr = address;
    axi_awprot = 3'(transactions);
    axi_wvalid = data_lag == 0;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!response_done) begin
      @(posedge cclk);
      cycles++;
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      response_taken = axi_bready && axi_bvalid === 1'b1;
      response_value = axi_bresp;
      #(DRIVE_DELAY);
      if (address_taken) begin
        address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        axi_wvalid = 1'b0;
      end
      if (!address_done && cycles >= address_lag)
        axi_awvalid = 1'b1;
      if (!data_done && cycles >= data_lag)
        axi_wvalid = 1'b1;
      if (response_taken) begin
        if (!address_done || !data_done)
          model.error($sformatf("AXI write response at %03h before address and data were taken", address));
        response = response_value;
        response_done = 1;
        axi_bready = 1'b0;
      end
      if (abort && !response_done) begin
        response_done = 1;
        last_aborted = 1;
      end
      else if (cycles > TIMEOUT_CYCLES) begin
        model.error($sformatf("AXI write to %03h timed out", address));
        response_done = 1;
      end
      if (response_done) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
      end
    end
    transactions++;
    busy = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Read
  // ----------------------------------------------------------------------------

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit          address_done;
    bit          data_done;
    bit          address_taken;
    bit          data_taken;
    logic [31:0] data_value;
    logic [1:0]  response_value;
    int          cycles;

    claim();
    address_done = 0;
    data_done = 0;
    cycles = 0;
    data = 'x;
    response = 2'bxx;
    #(DRIVE_DELAY);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arprot = 3'(transactions);
    axi_rready = 1'b1;
    while (!data_done) begin
      @(posedge cclk);
      cycles++;
      address_taken = axi_arvalid && axi_arready === 1'b1;
      data_taken = axi_rready && axi_rvalid === 1'b1;
      data_value = axi_rdata;
      response_value = axi_rresp;
      #(DRIVE_DELAY);
      if (address_taken) begin
        address_done = 1;
        axi_arvalid = 1'b0;
      end
      if (data_taken) begin
        if (!address_done)
          model.error($sformatf("AXI read data at %03h before the address was taken", address));
        data = data_value;
        response = response_value;
        data_done = 1;
      end
      if (abort && !data_done) begin
        data_done = 1;
        last_aborted = 1;
      end
      else if (cycles > TIMEOUT_CYCLES) begin
        model.error($sformatf("AXI read of %03h timed out", address));
        data_done = 1;
      end
      if (data_done) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
      end
    end
    transactions++;
    busy = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Read and write in one access, whole cycles apart
  // ----------------------------------------------------------------------------

  // A negative read_delay puts the read ahead of the write
  task automatic read_with_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                 input logic [31:0] data, input logic [3:0] strobe, input int read_delay,
                                 output logic [31:0] read_data, output logic [1:0] read_response,
                                 output logic [1:0] write_response);
    bit          address_done;
    bit          write_address_done;
    bit          write_data_done;
    bit          read_done;
    bit          read_started;
    bit          write_started;
    bit          response_done;
    bit          read_taken;
    bit          write_address_taken;
    bit          write_data_taken;
    bit          response_taken;
    bit          data_taken;
    logic [31:0] data_value;
    logic [1:0]  read_value;
    logic [1:0]  write_value;
    int          cycles;

    claim();
    address_done = 0;
    write_address_done = 0;
    write_data_done = 0;
    read_done = 0;
    read_started = read_delay <= 0;
    write_started = read_delay >= 0;
    response_done = 0;
    cycles = 0;
    read_data = 'x;
    read_response = 2'bxx;
    write_response = 2'bxx;
    #(DRIVE_DELAY);
    axi_arvalid = read_started;
    axi_araddr = read_address;
    axi_arprot = 3'(transactions);
    axi_rready = 1'b1;
    axi_awvalid = write_started;
    axi_awaddr = write_address;
    axi_awprot = 3'(transactions);
    axi_wvalid = write_started;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!read_done || !response_done) begin
      @(posedge cclk);
      cycles++;
      read_taken = axi_arvalid && axi_arready === 1'b1;
      write_address_taken = axi_awvalid && axi_awready === 1'b1;
      write_data_taken = axi_wvalid && axi_wready === 1'b1;
      data_taken = axi_rready && axi_rvalid === 1'b1;
      response_taken = axi_bready && axi_bvalid === 1'b1;
      data_value = axi_rdata;
      read_value = axi_rresp;
      write_value = axi_bresp;
      #(DRIVE_DELAY);
      if (read_taken) begin
        address_done = 1;
        axi_arvalid = 1'b0;
      end
      if (write_address_taken) begin
        write_address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (write_data_taken) begin
        write_data_done = 1;
        axi_wvalid = 1'b0;
      end
      if (!read_started && cycles >= read_delay) begin
        read_started = 1;
        axi_arvalid = 1'b1;
      end
      if (!write_started && cycles >= -read_delay) begin
        write_started = 1;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
      end
      if (data_taken && !read_done) begin
        if (!address_done)
          model.error($sformatf("AXI read data at %03h before the address was taken", read_address));
        read_data = data_value;
        read_response = read_value;
        read_done = 1;
        axi_rready = 1'b0;
      end
      if (response_taken && !response_done) begin
        if (!write_address_done || !write_data_done)
          model.error($sformatf("AXI write response at %03h before address and data were taken", write_address));
        write_response = write_value;
        response_done = 1;
        axi_bready = 1'b0;
      end
      if (abort && (!read_done || !response_done)) begin
        read_done = 1;
        response_done = 1;
        last_aborted = 1;
      end
      else if (cycles > TIMEOUT_CYCLES) begin
        model.error($sformatf("AXI read of %03h with a write to %03h timed out", read_address, write_address));
        read_done = 1;
        response_done = 1;
      end
      if (read_done && response_done) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
      end
    end
    transactions++;
    busy = 0;
  endtask

endmodule
