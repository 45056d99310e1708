// ==============================================================================
// pme_tier_memory.sv : tier memory model with random ready and latency
// ==============================================================================

module pme_tier_memory #(
  parameter bit TIER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [33:0]  req_addr,
  input  logic [17:0]  req_tag,
  input  logic [63:0]  req_wmask,
  input  logic [511:0] req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [17:0]  rsp_tag,
  output logic [511:0] rsp_data
);

  import pme_ref_pkg::*;

  typedef struct {
    logic [17:0]  tag;
    logic [511:0] data;
    logic [33:0]  address;
    longint       due;
  } pending_t;

  pending_t    pending [$];
  pending_t    presented;
  bit          presenting;
  pme_random   random;
  int unsigned stall;
  int unsigned cycles_out_of_reset;
  bit          ready_fault_reported;
  bit          waiting;
  logic        waiting_write;
  logic [33:0] waiting_address;
  logic [17:0] waiting_tag;
  string       name;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    presenting = 0;
    stall = 0;
    waiting = 0;
    cycles_out_of_reset = 0;
    ready_fault_reported = 0;
    name = TIER ? "far" : "near";
  end

  // ----------------------------------------------------------------------------
  // Response selection
  // ----------------------------------------------------------------------------

  // A held line also holds the later lines of its frame, so the copier stops there
  function automatic bit response_held(pending_t entry);
    tier_setting_t setting = tier_settings[TIER];
    if (setting.hold_copy_responses && entry.tag[17:16] == SOURCE_COPY)
      return 1;
    if (setting.hold_table_responses && entry.tag[17:16] == SOURCE_TABLE)
      return 1;
    if (setting.hold_address_valid && entry.address[33:6] == setting.hold_address[33:6]
        && entry.address[5:0] >= setting.hold_address[5:0])
      return 1;
    return 0;
  endfunction

  function automatic int pick_response();
    int choices [$];
    foreach (pending[index])
      if (pending[index].due <= model.mclk_cycle && !response_held(pending[index]))
        choices.push_back(index);
    if (choices.size() == 0)
      return -1;
    if (!tier_settings[TIER].reorder)
      return choices[0];
    return choices[random.below(choices.size())];
  endfunction

  // ----------------------------------------------------------------------------
  // Request kind held on the port
  // ----------------------------------------------------------------------------

  // The block's request fields are registered, so they have settled when the
  // model drives ready after the edge, and a request of the held kind sees
  // ready low from its first cycle on the port.
  function automatic bit request_blocked();
    tier_setting_t setting = tier_settings[TIER];
    if (!setting.block_valid || req_valid !== 1'b1)
      return 0;
    if (req_tag[17:16] !== setting.block_source || req_write !== setting.block_write)
      return 0;
    return !setting.block_line_valid || req_addr[5:0] === setting.block_line;
  endfunction

  // ----------------------------------------------------------------------------
  // One mclk edge
  // ----------------------------------------------------------------------------

  task automatic step();
    bit           respond;
    logic [511:0] data;
    int           choice;
    pending_t     entry;
    int unsigned  buffered;
    logic         next_ready;

    if (random == null)
      random = new(model_seed + (TIER ? 32'h51 : 32'h17));

    // Reset: the controller is in the mclk reset domain
    if (rst_n !== 1'b1) begin
      pending.delete();
      presenting = 0;
      waiting = 0;
      stall = 0;
      cycles_out_of_reset = 0;
      block_holding[TIER] = 0;
      #(DRIVE_DELAY);
      rsp_valid = 1'b0;
      req_ready = 1'b0;
      return;
    end
    cycles_out_of_reset++;

    // Response ready is never withheld once out of reset
    if (cycles_out_of_reset > 4 && rsp_ready !== 1'b1 && !ready_fault_reported) begin
      model.error($sformatf("%s_rsp_ready low out of reset", name));
      ready_fault_reported = 1;
    end

    // Response handshake
    if (presenting && rsp_ready === 1'b1) begin
      presenting = 0;
      model.response_delivered(presented.tag);
    end

    // Request handshake and the valid rule
    if (waiting) begin
      if (req_valid !== 1'b1)
        model.error($sformatf("%s_req_valid fell before the request was accepted", name));
      else if (req_write !== waiting_write || req_addr !== waiting_address || req_tag !== waiting_tag)
        model.error($sformatf("%s request changed while waiting for ready", name));
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if ($isunknown({req_write, req_addr, req_tag}))
        model.error($sformatf("%s request with unknown fields", name));
      model.tier_request(TIER, req_write, req_addr, req_tag, req_wmask, req_wdata, respond, data);
      if (respond) begin
        entry.tag = req_tag;
        entry.data = data;
        entry.address = req_addr;
        entry.due = model.mclk_cycle + longint'(random.range(tier_settings[TIER].latency_min, tier_settings[TIER].latency_max));
        pending.push_back(entry);
      end
      if (tier_settings[TIER].stall_on_write_valid && req_write && req_addr == tier_settings[TIER].stall_on_write_address) begin
        stall = tier_settings[TIER].stall_on_write_cycles;
        tier_settings[TIER].stall_on_write_valid = 0;
      end
      waiting = 0;
    end
    else begin
      if (req_valid === 1'b1) begin
        waiting = 1;
        waiting_write = req_write;
        waiting_address = req_addr;
        waiting_tag = req_tag;
      end
      else begin
        if (req_valid !== 1'b0)
          model.error($sformatf("%s_req_valid unknown out of reset", name));
        waiting = 0;
      end
    end

    // Next response
    if (!presenting) begin
      if (injected_responses[TIER].size() > 0) begin
        response_t injected = injected_responses[TIER].pop_front();
        presented.tag = injected.tag;
        presented.data = injected.data;
        presenting = 1;
      end
      else begin
        choice = pick_response();
        if (choice >= 0) begin
          presented = pending[choice];
          pending.delete(choice);
          presenting = 1;
        end
      end
    end

    // Next request ready
    if (tier_settings[TIER].stall_cycles > 0) begin
      stall = tier_settings[TIER].stall_cycles;
      tier_settings[TIER].stall_cycles = 0;
    end
    buffered = pending.size() + (presenting ? 1 : 0);
    if (stall > 0) begin
      stall--;
      next_ready = 1'b0;
    end
    else if (tier_settings[TIER].buffer_limit != 0 && buffered >= tier_settings[TIER].buffer_limit)
      next_ready = 1'b0;
    else
      next_ready = random.chance(tier_settings[TIER].ready_percent);

    // Drive after the edge
    #(DRIVE_DELAY);
    req_ready = next_ready;
    if (request_blocked()) begin
      req_ready = 1'b0;
      if (!block_holding[TIER]) begin
        block_held_from[TIER] = model.mclk_cycle;
        block_held_address[TIER] = req_addr;
      end
      block_holding[TIER] = 1;
    end
    else
      block_holding[TIER] = 0;
    rsp_valid = presenting;
    if (presenting) begin
      rsp_tag = presented.tag;
      rsp_data = presented.data;
    end
  endtask

  always @(posedge clk)
    if (model != null)
      step();

endmodule
