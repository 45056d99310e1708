// ============================================================================
// pme_counters.sv : event counters and slot count on mclk
// ============================================================================

module pme_counters
  import pme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Events
  input  logic                   count_host,
  input  logic                   count_miss,
  input  logic                   count_commit,
  input  logic [1:0]             count_drop,
  input  logic [SLOTS_WIDTH-1:0] active_slots,
  input  logic [3:0]             single_errors,
  input  logic [3:0]             double_errors,
  input  logic                   clear_errors,

  // Values
  output logic [31:0]            host_reqs,
  output logic [31:0]            cache_misses,
  output logic [31:0]            commits,
  output logic [31:0]            dropped_rsp,
  output logic [SLOTS_WIDTH-1:0] slots,
  output logic [15:0]            single_count,
  output logic [15:0]            double_count
);

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'($countones(events));
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      host_reqs    <= '0;
      cache_misses <= '0;
      commits      <= '0;
      dropped_rsp  <= '0;
      slots        <= '0;
    end else begin
      host_reqs    <= host_reqs + 32'(count_host);
      cache_misses <= cache_misses + 32'(count_miss);
      commits      <= commits + 32'(count_commit);
      dropped_rsp  <= dropped_rsp + 32'(count_drop);
      slots        <= active_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_errors) begin
      single_count <= '0;
      double_count <= '0;
    end else begin
      single_count <= saturating_add(single_count, single_errors);
      double_count <= saturating_add(double_count, double_errors);
    end
  end

endmodule
