// ============================================================================
// pme_regs.sv : control registers, command and completion queues
// ============================================================================

module pme_regs
  import pme_pkg::*;
#(
  parameter int MIGRATIONS = 32
) (
  input  logic                        mclk,
  input  logic                        mclk_rst,
  input  logic                        cclk,
  input  logic                        cclk_rst,
  input  logic                        mclk_rst_n,
  input  logic                        cclk_rst_n,

  // AXI4-Lite (cclk)
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [AXI_ADDR_WIDTH-1:0]   axi_awaddr,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [AXI_DATA_WIDTH-1:0]   axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [AXI_ADDR_WIDTH-1:0]   axi_araddr,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [AXI_DATA_WIDTH-1:0]   axi_rdata,
  output logic [1:0]                  axi_rresp,

  // Commands (mclk)
  output logic                        cmd_valid,
  output logic [OPCODE_WIDTH-1:0]     cmd_op,
  output logic [HPN_WIDTH-1:0]        cmd_hpn,
  output logic [TARGET_WIDTH-1:0]     cmd_src,
  output logic [TARGET_WIDTH-1:0]     cmd_dst,
  output logic [COOKIE_WIDTH-1:0]     cmd_cookie,
  input  logic                        cmd_pop,

  // Completions (mclk)
  input  logic                        cpl_push,
  input  logic [STATUS_WIDTH-1:0]     cpl_status,
  input  logic [COOKIE_WIDTH-1:0]     cpl_cookie,
  output logic [4:0]                  cpl_free,

  // Table and counters (mclk)
  output logic [LINE_ADDR_WIDTH-1:0]  table_base,
  input  logic                        count_host,
  input  logic                        count_miss,
  input  logic                        count_commit,
  input  logic [1:0]                  count_drop,
  input  logic [SLOTS_WIDTH-1:0]      active_slots,
  input  logic                        parity_error,
  input  logic [3:0]                  cache_single_error,
  input  logic [3:0]                  cache_double_error
);

  // --------------------------------------------------------------------------
  // Queue resets (mclk)
  // --------------------------------------------------------------------------

  logic mclk_reset_seen;
  logic cclk_reset_seen;
  logic cclk_reset_delayed;
  logic cmd_clear;
  logic mclk_queue_reset;
  logic cpl_write_clear;
  logic cpl_write_block;
  logic cpl_read_clear;

  // Both resets reach the queue pointers through one mclk register each, so
  // the two sides of a queue always clear on the same edge.
  pme_sync #(.WIDTH(2)) u_queue_reset_sync (
    .clk (mclk),
    .rst (1'b0),
    .d   ({mclk_rst, cclk_rst}),
    .q   ({mclk_reset_seen, cclk_reset_seen})
  );

  always_ff @(posedge mclk) begin
    cclk_reset_delayed <= cclk_reset_seen;
    cmd_clear          <= mclk_reset_seen | cclk_reset_seen;
    mclk_queue_reset   <= mclk_reset_seen;
  end

  // A cclk reset empties the completion queue once, at its start, and later
  // completions are kept for software.
  assign cpl_write_clear = mclk_reset_seen | (cclk_reset_seen & ~cclk_reset_delayed);
  assign cpl_write_block = mclk_reset_seen | cclk_reset_seen;
  assign cpl_read_clear  = cclk_rst | mclk_queue_reset;

  // --------------------------------------------------------------------------
  // AXI slave (cclk)
  // --------------------------------------------------------------------------

  logic                      write_valid;
  logic [AXI_ADDR_WIDTH-1:0] write_addr;
  logic [AXI_DATA_WIDTH-1:0] write_data;
  logic [3:0]                write_strb;
  logic [1:0]                write_resp;
  logic                      read_valid;
  logic [AXI_ADDR_WIDTH-1:0] read_addr;
  logic [AXI_DATA_WIDTH-1:0] read_data;
  logic [1:0]                read_resp;

  pme_axi_slave u_axi (
    .clk         (cclk),
    .rst         (cclk_rst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_strb  (write_strb),
    .write_resp  (write_resp),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .read_resp   (read_resp)
  );

  // --------------------------------------------------------------------------
  // Software registers (cclk)
  // --------------------------------------------------------------------------

  logic [31:0]             table_base_lo;
  logic [1:0]              table_base_hi;
  logic [31:0]             cmd_hpn_lo;
  logic [1:0]              cmd_hpn_hi;
  logic [TARGET_WIDTH-1:0] cmd_src_value;
  logic [TARGET_WIDTH-1:0] cmd_dst_value;
  logic [COOKIE_WIDTH-1:0] cmd_cookie_value;

  function automatic logic [31:0] apply_strobe(logic [31:0] old_value,
                                               logic [31:0] new_value,
                                               logic [3:0]  strobe);
    logic [31:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return result;
  endfunction

  logic [9:0]              write_word;
  logic [31:0]             strobed_table_base_lo;
  logic [1:0]              strobed_table_base_hi;
  logic [31:0]             strobed_cmd_hpn_lo;
  logic [1:0]              strobed_cmd_hpn_hi;
  logic [TARGET_WIDTH-1:0] strobed_cmd_src;
  logic [TARGET_WIDTH-1:0] strobed_cmd_dst;
  logic [COOKIE_WIDTH-1:0] strobed_cmd_cookie;

  assign write_word            = write_addr[AXI_ADDR_WIDTH-1:2];
  assign strobed_table_base_lo = apply_strobe(table_base_lo, write_data, write_strb);
  assign strobed_table_base_hi = 2'(apply_strobe({30'd0, table_base_hi}, write_data, write_strb));
  assign strobed_cmd_hpn_lo    = apply_strobe(cmd_hpn_lo, write_data, write_strb);
  assign strobed_cmd_hpn_hi    = 2'(apply_strobe({30'd0, cmd_hpn_hi}, write_data, write_strb));
  assign strobed_cmd_src       = TARGET_WIDTH'(apply_strobe({3'd0, cmd_src_value}, write_data, write_strb));
  assign strobed_cmd_dst       = TARGET_WIDTH'(apply_strobe({3'd0, cmd_dst_value}, write_data, write_strb));
  assign strobed_cmd_cookie    = COOKIE_WIDTH'(apply_strobe({16'd0, cmd_cookie_value}, write_data, write_strb));

  // The engine reads TABLE_BASE in every cycle, and a reset of one domain
  // alone must not hand it a base that software did not write. The base is
  // therefore cleared only when both reset inputs are low at one rising cclk
  // edge, as at power-up. The two input levels pass through one two-stage
  // synchronizer, so they are compared as they stand at the pins, without the
  // tail that a reset synchronizer adds after its input rises.
  logic [1:0] reset_pins_seen;
  logic       base_clear;

  pme_sync #(.WIDTH(2)) u_base_reset_sync (
    .clk (cclk),
    .rst (1'b0),
    .d   ({~mclk_rst_n, ~cclk_rst_n}),
    .q   (reset_pins_seen)
  );

  assign base_clear = &reset_pins_seen;

  always_ff @(posedge cclk) begin
    if (base_clear) begin
      table_base_lo <= '0;
      table_base_hi <= '0;
    end else if (write_valid & ~cclk_rst) begin
      case (write_word)
        REG_TABLE_BASE_LO[11:2]: table_base_lo <= strobed_table_base_lo;
        REG_TABLE_BASE_HI[11:2]: table_base_hi <= strobed_table_base_hi;
        default:                 ;
      endcase
    end
  end

  always_ff @(posedge cclk) begin
    if (cclk_rst) begin
      cmd_hpn_lo       <= '0;
      cmd_hpn_hi       <= '0;
      cmd_src_value    <= '0;
      cmd_dst_value    <= '0;
      cmd_cookie_value <= '0;
    end else if (write_valid) begin
      case (write_word)
        REG_CMD_HPN_LO[11:2]:    cmd_hpn_lo       <= strobed_cmd_hpn_lo;
        REG_CMD_HPN_HI[11:2]:    cmd_hpn_hi       <= strobed_cmd_hpn_hi;
        REG_CMD_SRC[11:2]:       cmd_src_value    <= strobed_cmd_src;
        REG_CMD_DST[11:2]:       cmd_dst_value    <= strobed_cmd_dst;
        REG_CMD_COOKIE[11:2]:    cmd_cookie_value <= strobed_cmd_cookie;
        default:                 ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [OPCODE_WIDTH-1:0] push_opcode;
  logic                    push_allowed;
  logic                    push;
  logic [3:0]              cmd_free;
  command_t                push_entry;

  // The opcode byte counts as 0 when its strobe is low
  assign push_opcode  = write_strb[0] ? write_data[OPCODE_WIDTH-1:0] : '0;
  assign push_allowed = (push_opcode == OPCODE_MIGRATE || push_opcode == OPCODE_TABLE_WRITE)
                      && (cmd_free != 4'd0);

  always_comb begin
    write_resp = RESP_DECERR;
    push       = 1'b0;
    case (write_word)
      REG_ID[11:2],
      REG_CONFIG[11:2],
      REG_TABLE_BASE_LO[11:2],
      REG_TABLE_BASE_HI[11:2],
      REG_CMD_HPN_LO[11:2],
      REG_CMD_HPN_HI[11:2],
      REG_CMD_SRC[11:2],
      REG_CMD_DST[11:2],
      REG_CMD_COOKIE[11:2],
      REG_CMD_STATUS[11:2],
      REG_CPL_POP[11:2],
      REG_CPL_COUNT[11:2],
      REG_ERR_STATUS[11:2],
      REG_HOST_REQS[11:2],
      REG_CACHE_MISSES[11:2],
      REG_COMMITS[11:2],
      REG_DROPPED_RSP[11:2],
      REG_ACTIVE_SLOTS[11:2],
      REG_CACHE_ERRORS[11:2]: write_resp = RESP_OKAY;
      REG_CMD_PUSH[11:2]: begin
        write_resp = push_allowed ? RESP_OKAY : RESP_SLVERR;
        push       = write_valid & push_allowed;
      end
      default: write_resp = RESP_DECERR;
    endcase
  end

  assign push_entry.op     = push_opcode;
  assign push_entry.hpn    = {cmd_hpn_hi, cmd_hpn_lo};
  assign push_entry.src    = cmd_src_value;
  assign push_entry.dst    = cmd_dst_value;
  assign push_entry.cookie = cmd_cookie_value;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  command_t cmd_entry;

  pme_cmd_queue u_cmd_queue (
    .cclk       (cclk),
    .push       (push),
    .push_entry (push_entry),
    .free_count (cmd_free),
    .mclk       (mclk),
    .clear      (cmd_clear),
    .cmd_valid  (cmd_valid),
    .cmd_entry  (cmd_entry),
    .cmd_pop    (cmd_pop)
  );

  assign cmd_op     = cmd_entry.op;
  assign cmd_hpn    = cmd_entry.hpn;
  assign cmd_src    = cmd_entry.src;
  assign cmd_dst    = cmd_entry.dst;
  assign cmd_cookie = cmd_entry.cookie;

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------

  completion_t cpl_entry;
  completion_t cpl_head;
  logic        cpl_head_valid;
  logic [4:0]  cpl_count;
  logic        cpl_pop;

  assign cpl_entry.status = cpl_status;
  assign cpl_entry.cookie = cpl_cookie;

  pme_cpl_queue u_cpl_queue (
    .mclk        (mclk),
    .write_clear (cpl_write_clear),
    .write_block (cpl_write_block),
    .cpl_push    (cpl_push),
    .cpl_entry   (cpl_entry),
    .cpl_free    (cpl_free),
    .cclk        (cclk),
    .read_clear  (cpl_read_clear),
    .pop         (cpl_pop),
    .head_valid  (cpl_head_valid),
    .head_entry  (cpl_head),
    .count       (cpl_count)
  );

  // --------------------------------------------------------------------------
  // Counters and table base (mclk)
  // --------------------------------------------------------------------------

  logic [31:0]            host_reqs;
  logic [31:0]            cache_misses;
  logic [31:0]            commits;
  logic [31:0]            dropped_rsp;
  logic [SLOTS_WIDTH-1:0] slots;
  logic [15:0]            single_count;
  logic [15:0]            double_count;
  logic                   errors_clear;

  pme_counters u_counters (
    .clk          (mclk),
    .rst          (mclk_rst),
    .count_host   (count_host),
    .count_miss   (count_miss),
    .count_commit (count_commit),
    .count_drop   (count_drop),
    .active_slots (active_slots),
    .single_errors (cache_single_error),
    .double_errors (cache_double_error),
    .clear_errors  (errors_clear),
    .host_reqs    (host_reqs),
    .cache_misses (cache_misses),
    .commits      (commits),
    .dropped_rsp  (dropped_rsp),
    .slots        (slots),
    .single_count (single_count),
    .double_count (double_count)
  );

  always_ff @(posedge mclk) begin
    table_base <= {table_base_hi, table_base_lo};
  end

  // --------------------------------------------------------------------------
  // Error status (mclk)
  // --------------------------------------------------------------------------

  logic clear_request;
  logic clear_seen;
  logic error_clear;
  logic desc_parity;
  logic check_clear;
  logic cache_check;

  // The write lasts two mclk cycles, so only its first one clears. An error
  // in that cycle wins, and none is lost.
  assign clear_request = write_valid && (write_word == REG_ERR_STATUS[11:2]) && write_strb[0];
  assign error_clear   = clear_request && !clear_seen && write_data[0];
  assign check_clear   = clear_request && !clear_seen && write_data[1];

  always_ff @(posedge mclk) begin
    clear_seen <= clear_request;
  end

  // CACHE_ERRORS clears at the end of the write's second mclk cycle, from a
  // register, because the decoded write reaches the counters too late for
  // the first. Writes are never back to back, so the register is set in that
  // cycle alone.
  logic errors_request;

  assign errors_request = write_valid && (write_word == REG_CACHE_ERRORS[11:2]) && write_strb[0];

  always_ff @(posedge mclk) begin
    errors_clear <= errors_request && !errors_clear;
  end

  always_ff @(posedge mclk) begin
    if (mclk_rst || cclk_reset_seen) begin
      desc_parity <= 1'b0;
    end else if (parity_error) begin
      desc_parity <= 1'b1;
    end else if (error_clear) begin
      desc_parity <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (mclk_rst || cclk_reset_seen) begin
      cache_check <= 1'b0;
    end else if ((cache_single_error != 4'd0) || (cache_double_error != 4'd0)) begin
      cache_check <= 1'b1;
    end else if (check_clear) begin
      cache_check <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  logic [31:0] config_value;

  assign config_value = {8'd0, 8'(CPL_QUEUE_DEPTH), 8'(CMD_QUEUE_DEPTH), 8'(MIGRATIONS)};

  always_comb begin
    read_data = '0;
    read_resp = RESP_OKAY;
    cpl_pop   = 1'b0;
    case (read_addr[AXI_ADDR_WIDTH-1:2])
      REG_ID[11:2]:            read_data = ID_VALUE;
      REG_CONFIG[11:2]:        read_data = config_value;
      REG_TABLE_BASE_LO[11:2]: read_data = table_base_lo;
      REG_TABLE_BASE_HI[11:2]: read_data = {30'd0, table_base_hi};
      REG_CMD_HPN_LO[11:2]:    read_data = cmd_hpn_lo;
      REG_CMD_HPN_HI[11:2]:    read_data = {30'd0, cmd_hpn_hi};
      REG_CMD_SRC[11:2]:       read_data = {3'd0, cmd_src_value};
      REG_CMD_DST[11:2]:       read_data = {3'd0, cmd_dst_value};
      REG_CMD_COOKIE[11:2]:    read_data = {16'd0, cmd_cookie_value};
      REG_CMD_PUSH[11:2]:      read_data = '0;
      REG_CMD_STATUS[11:2]:    read_data = {28'd0, cmd_free};
      REG_CPL_POP[11:2]: begin
        read_data = cpl_head_valid ? {1'b1, 12'd0, cpl_head.status, cpl_head.cookie} : '0;
        cpl_pop   = read_valid & cpl_head_valid;
      end
      REG_CPL_COUNT[11:2]:     read_data = {27'd0, cpl_count};
      REG_ERR_STATUS[11:2]:    read_data = {30'd0, cache_check, desc_parity};
      REG_HOST_REQS[11:2]:     read_data = host_reqs;
      REG_CACHE_MISSES[11:2]:  read_data = cache_misses;
      REG_COMMITS[11:2]:       read_data = commits;
      REG_DROPPED_RSP[11:2]:   read_data = dropped_rsp;
      REG_ACTIVE_SLOTS[11:2]:  read_data = {25'd0, slots};
      REG_CACHE_ERRORS[11:2]:  read_data = {double_count, single_count};
      default:                 read_resp = RESP_DECERR;
    endcase
  end

endmodule
