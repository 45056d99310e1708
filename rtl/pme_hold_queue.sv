// ============================================================================
// pme_hold_queue.sv
// Requests held behind a line being copied
// ============================================================================

module pme_hold_queue #(
  parameter int MIGRATIONS = 32,
  parameter int SLOT_BITS  = $clog2(MIGRATIONS)
) (
  input  logic                 clk,
  input  logic                 rst,

  // L2 compare and L3 result
  input  logic                 l2_valid,
  input  logic                 l2_context,
  input  logic [5:0]           l2_line,
  output logic                 same_line,
  output logic [4:0]           free_count,

  // L3 hold
  input  logic                 write,
  input  logic                 write_context,
  input  logic [5:0]           write_line,
  input  logic                 write_request,
  input  logic [15:0]          write_tag,
  input  logic [28:0]          write_target,

  // Copy contexts
  input  logic [1:0][6:0]      context_pointer,
  output logic [1:0]           context_holding,

  // Release into the tier queues
  output logic                 release_near_valid,
  output logic                 release_near_write,
  output logic [33:0]          release_near_addr,
  output logic [15:0]          release_near_tag,
  input  logic                 release_near_take,
  output logic                 release_far_valid,
  output logic                 release_far_write,
  output logic [33:0]          release_far_addr,
  output logic [15:0]          release_far_tag,
  input  logic                 release_far_take
);

  localparam int ENTRIES = 16;

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRIES-1:0] used;
  logic               context_id [ENTRIES];
  logic [5:0]         line       [ENTRIES];
  logic               request    [ENTRIES];
  logic [15:0]        tag        [ENTRIES];
  logic [28:0]        target     [ENTRIES];
  logic [ENTRIES-1:0] older      [ENTRIES];

  logic [3:0]         free_index;
  logic [3:0]         release_index;
  logic               release_valid;
  logic               release_take;
  logic               candidate_valid;
  logic [3:0]         candidate_index;
  logic               candidate_write;
  logic [33:0]        candidate_addr;
  logic [15:0]        candidate_tag;
  logic               candidate_far;

  always_comb begin
    free_index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!used[i]) begin
        free_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        older[i] <= '0;
      end
    end
    else begin
      if (release_take) begin
        used[candidate_index] <= 1'b0;
      end

      // A new entry is younger than every entry in use. A column left by a freed
      // entry is cleared when the entry is written again.
      if (write) begin
        used[free_index] <= 1'b1;
        for (int i = 0; i < ENTRIES; i++) begin
          if (4'(i) == free_index) begin
            older[i] <= used;
          end
          else begin
            older[i][free_index] <= 1'b0;
          end
        end
      end
    end
  end

  // The free entry takes the L3 fields in every cycle, so only used waits for the decision.
  always_ff @(posedge clk) begin
    if (!used[free_index]) begin
      context_id[free_index] <= write_context;
      line[free_index]       <= write_line;
      request[free_index]    <= write_request;
      tag[free_index]        <= write_tag;
      target[free_index]     <= write_target;
    end
  end

  logic [4:0] free_count_next;

  always_comb begin
    free_count_next = free_count;
    if (write) begin
      free_count_next = free_count_next - 5'd1;
    end
    if (release_take) begin
      free_count_next = free_count_next + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 5'(ENTRIES);
    end
    else begin
      free_count <= free_count_next;
    end
  end

  // ==========================================================================
  // Same-line compare
  // ==========================================================================

  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] line_match_l3;
  logic               context_l3;
  logic [5:0]         line_l3;
  logic               same_as_ahead;
  logic               held_ahead;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_match
    assign line_match[i] = used[i] && (context_id[i] == l2_context) && (line[i] == l2_line);
  end

  // The entry that the operation ahead writes at its L3 is compared a cycle early.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_match_l3 <= '0;
      same_as_ahead <= 1'b0;
      held_ahead    <= 1'b0;
    end
    else begin
      line_match_l3 <= line_match & {ENTRIES{l2_valid}};
      same_as_ahead <= l2_valid && (l2_context == context_l3) && (l2_line == line_l3);
      held_ahead    <= write;
    end
  end

  always_ff @(posedge clk) begin
    context_l3 <= l2_context;
    line_l3    <= l2_line;
  end

  assign same_line = ((line_match_l3 & used) != '0) || (held_ahead && same_as_ahead);

  // ==========================================================================
  // Release
  // ==========================================================================

  logic [ENTRIES-1:0] below;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] others;
  logic               pick_write;
  logic [33:0]        pick_addr;
  logic [15:0]        pick_tag;
  logic               pick_far;

  // The pointer compare is registered, so an entry goes out a cycle after its
  // line falls below the pointer. The pointer only grows, so this is safe.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      below[i] <= used[i] && ({1'b0, line[i]} < context_pointer[context_id[i]]);
    end
  end

  // The registered candidate is left out, so the next choice does not wait for its take.
  assign others = ~({{(ENTRIES-1){1'b0}}, candidate_valid} << candidate_index);

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_release
    assign eligible[i] = below[i] && used[i] && others[i];
    assign pick[i]     = eligible[i] && ((eligible & older[i]) == '0);
  end

  // Oldest entry whose line is below its pointer
  always_comb begin
    release_index = 4'd0;
    pick_write    = 1'b0;
    pick_addr     = 34'd0;
    pick_tag      = 16'd0;
    pick_far      = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick[i]) begin
        release_index = release_index | 4'(i);
        pick_write    = pick_write | request[i];
        pick_addr     = pick_addr | {target[i][27:0], line[i]};
        pick_tag      = pick_tag | tag[i];
        pick_far      = pick_far | target[i][28];
      end
    end
  end

  assign release_valid = (eligible != '0);

  // One entry a cycle from the candidate register
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end
    else if (release_take || !candidate_valid) begin
      candidate_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take || !candidate_valid) begin
      candidate_index <= release_index;
      candidate_write <= pick_write;
      candidate_addr  <= pick_addr;
      candidate_tag   <= pick_tag;
      candidate_far   <= pick_far;
    end
  end

  assign release_take       = release_near_take || release_far_take;
  assign release_near_valid = candidate_valid && !candidate_far;
  assign release_far_valid  = candidate_valid && candidate_far;
  assign release_near_write = candidate_write;
  assign release_far_write  = candidate_write;
  assign release_near_addr  = candidate_addr;
  assign release_far_addr   = candidate_addr;
  assign release_near_tag   = candidate_tag;
  assign release_far_tag    = candidate_tag;

  // ==========================================================================
  // Entries by context, for commit
  // ==========================================================================

  logic context_ahead;

  always_ff @(posedge clk) begin
    context_ahead <= write_context;
  end

  for (genvar c = 0; c < 2; c++) begin : gen_holding
    logic [ENTRIES-1:0] of_context;

    for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
      assign of_context[i] = used[i] && (context_id[i] == 1'(c));
    end

    assign context_holding[c] = (of_context != '0) || (held_ahead && context_ahead == 1'(c));
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once the reset has acted, because a random start leaves
  // every flop, the synchronized reset included, arbitrary until then.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      assert (!(write && free_count == 5'd0))
        else $error("hold queue: hold into a full queue");
      assert (!(release_near_take && release_far_take))
        else $error("hold queue: two releases in one cycle");
      assert (!(release_valid && $countones(pick) != 1))
        else $error("hold queue: not exactly one oldest entry among those released");
      assert (!(candidate_valid && !used[candidate_index]))
        else $error("hold queue: release candidate not in use");
    end
  end

endmodule
