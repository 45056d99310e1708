// ==============================================================================
// pme_host_driver.sv : host request driver at full rate
// ==============================================================================

module pme_host_driver (
  input  logic        hclk,
  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic        host_req_write,
  output logic [15:0] host_req_tag,
  output logic [45:0] host_req_addr
);

  import pme_ref_pkg::*;

  host_request current;
  logic [15:0] next_tag;
  pme_random   random;
  longint      hclk_cycle;
  longint      busy_cycles;

  initial begin
    host_req_valid = 1'b0;
    host_req_write = 1'b0;
    host_req_tag = '0;
    host_req_addr = '0;
    next_tag = '0;
    current = null;
    hclk_cycle = 0;
    busy_cycles = 0;
  end

  // Tags run in sequence and skip any still in flight
  function automatic logic [15:0] take_tag();
    logic [15:0] tag;
    do begin
      tag = next_tag;
      next_tag++;
    end while (model.outstanding.exists(tag));
    return tag;
  endfunction

  task automatic step();
    logic [5:0] low_bits;
    if (random == null)
      random = new(model_seed + 32'h3C);
    hclk_cycle++;

    // Handshake
    if (current != null && host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      model.host_accepted(current, model.mclk_cycle);
      current = null;
    end
    if (current != null)
      busy_cycles++;

    // Next request, in the cycle after the last one
    if (current == null && model.host_queue.size() > 0) begin
      current = model.host_queue.pop_front();
      current.tag = take_tag();
    end
    low_bits = 6'(random.next());
    #(DRIVE_DELAY);
    host_req_valid = current != null;
    if (current != null) begin
      host_req_write = current.write;
      host_req_tag = current.tag;
      host_req_addr = {current.hpn, current.line, low_bits};
    end
  endtask

  always @(posedge hclk)
    if (model != null)
      step();

endmodule
