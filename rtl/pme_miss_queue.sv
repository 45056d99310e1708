// ============================================================================
// pme_miss_queue.sv
// Miss queue, table fetch and fill sequencing
// ============================================================================

module pme_miss_queue
  import pme_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [33:0]      table_base,

  // L2 compare and L3 result
  input  logic             l2_valid,
  input  logic [33:0]      l2_hpn,
  output logic             same_page,
  output logic [3:0]       free_count,

  // L3 decisions
  input  logic             park,
  input  logic             park_ready,
  input  logic             park_write,
  input  logic [15:0]      park_tag,
  input  logic [45:6]      park_addr,
  input  logic             replay_free,
  input  logic             replay_wait,
  input  logic             replay_ready,
  input  logic [2:0]       replay_done_index,
  input  logic             probe_valid,
  input  logic [2:0]       probe_index,
  input  logic [1:0]       probe_way,
  input  logic             stale_valid,
  input  logic [33:0]      stale_hpn,

  // Replays
  output logic             replay_request,
  output logic [2:0]       replay_index,
  output logic             replay_write,
  output logic [15:0]      replay_tag,
  output logic [45:6]      replay_addr,
  input  logic             replay_take,

  // Table fetch
  output logic             fetch_request,
  output logic [33:0]      fetch_addr,
  output logic [2:0]       fetch_sequence,
  input  logic             fetch_take,

  // Fill operations
  output logic             fill_request,
  output logic             fill_probe,
  output logic [33:0]      fill_probe_hpn,
  output logic [2:0]       fill_probe_index,
  output logic [3:0]       fill_write_valid,
  output logic [3:0][7:0]  fill_write_set,
  output logic [3:0][55:0] fill_write_entry,
  input  logic             fill_take,
  output logic             fill_stale,

  // Near tier responses
  input  logic             rsp_valid,
  input  logic [17:0]      rsp_tag,
  input  logic [511:0]     rsp_data,
  output logic             rsp_taken
);

  localparam int ENTRIES = 8;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  typedef enum logic [1:0] {
    ENTRY_FREE   = 2'd0,
    ENTRY_WAIT   = 2'd1,
    ENTRY_READY  = 2'd2,
    ENTRY_REPLAY = 2'd3
  } entry_state_t;

  entry_state_t        state   [ENTRIES];
  logic                write   [ENTRIES];
  logic [15:0]         tag     [ENTRIES];
  logic [45:6]         address [ENTRIES];

  // older[i][j]: entry j arrived before entry i
  // blocker[i][j]: entry j is an older entry of the same page as entry i
  logic [ENTRIES-1:0]  older   [ENTRIES];
  logic [ENTRIES-1:0]  blocker [ENTRIES];

  logic [ENTRIES-1:0]  used;
  logic [ENTRIES-1:0]  waiting;
  logic [ENTRIES-1:0]  eligible;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_flags
    assign used[i]     = (state[i] != ENTRY_FREE);
    assign waiting[i]  = (state[i] == ENTRY_WAIT);
    assign eligible[i] = (state[i] == ENTRY_READY) && (blocker[i] == '0);
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [2:0] free_index;

  always_comb begin
    free_index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!used[i]) begin
        free_index = 3'(i);
      end
    end
  end

  // ==========================================================================
  // Same-page compare
  // ==========================================================================

  logic [ENTRIES-1:0] page_match;
  logic [ENTRIES-1:0] page_match_l3;
  logic [33:0]        hpn_l3;
  logic               same_as_ahead;
  logic               parked_ahead;
  logic [2:0]         parked_ahead_index;
  logic [ENTRIES-1:0] ahead_vector;
  logic [ENTRIES-1:0] same_page_vector;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_page
    assign page_match[i] = used[i] && (address[i][45:12] == l2_hpn);
  end

  // The entry that the operation ahead writes at its L3 is compared here a cycle early.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_match_l3 <= '0;
      same_as_ahead <= 1'b0;
      parked_ahead  <= 1'b0;
    end
    else begin
      page_match_l3 <= page_match & {ENTRIES{l2_valid}};
      same_as_ahead <= l2_valid && (l2_hpn == hpn_l3);
      parked_ahead  <= park;
    end
  end

  always_ff @(posedge clk) begin
    hpn_l3             <= l2_hpn;
    parked_ahead_index <= free_index;
  end

  assign ahead_vector     = (parked_ahead && same_as_ahead) ? (ENTRIES'(1) << parked_ahead_index) : '0;
  assign same_page_vector = (page_match_l3 & used) | ahead_vector;
  assign same_page        = (same_page_vector != '0);

  // ==========================================================================
  // Replay select
  // ==========================================================================

  logic [ENTRIES-1:0] replay_pick;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_replay
    assign replay_pick[i] = eligible[i] && ((eligible & older[i]) == '0);
  end

  // The pick is one-hot, so the entry is read out by AND-OR.
  always_comb begin
    replay_index = 3'd0;
    replay_write = 1'b0;
    replay_tag   = 16'd0;
    replay_addr  = 40'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (replay_pick[i]) begin
        replay_index = replay_index | 3'(i);
        replay_write = replay_write | write[i];
        replay_tag   = replay_tag | tag[i];
        replay_addr  = replay_addr | address[i];
      end
    end
  end

  assign replay_request = (eligible != '0);

  // ==========================================================================
  // Entry update
  // ==========================================================================

  logic [ENTRIES-1:0] fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i]   <= ENTRY_FREE;
        older[i]   <= '0;
        blocker[i] <= '0;
      end
    end
    else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fill_ready[i] && state[i] == ENTRY_WAIT) begin
          state[i] <= ENTRY_READY;
        end

        if (replay_take && replay_index == 3'(i)) begin
          state[i] <= ENTRY_REPLAY;
        end

        if ((replay_free || replay_wait || replay_ready) && replay_done_index == 3'(i)) begin
          if (replay_free) begin
            state[i] <= ENTRY_FREE;
          end
          else if (replay_wait) begin
            state[i] <= ENTRY_WAIT;
          end
          else begin
            state[i] <= ENTRY_READY;
          end
        end

        if (park && free_index == 3'(i)) begin
          state[i]   <= park_ready ? ENTRY_READY : ENTRY_WAIT;
          older[i]   <= used;
          blocker[i] <= same_page_vector;
        end
        else begin
          if (park) begin
            older[i][free_index] <= 1'b0;
          end
          if (replay_free) begin
            blocker[i][replay_done_index] <= 1'b0;
          end
        end
      end
    end
  end

  // The free entry takes the L3 fields in every cycle, so only the state waits for the decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!used[i] && free_index == 3'(i)) begin
        write[i]   <= park_write;
        tag[i]     <= park_tag;
        address[i] <= park_addr;
      end
    end
  end

  logic [3:0] free_count_next;

  always_comb begin
    free_count_next = free_count;
    if (park) begin
      free_count_next = free_count_next - 4'd1;
    end
    if (replay_free) begin
      free_count_next = free_count_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'(ENTRIES);
    end
    else begin
      free_count <= free_count_next;
    end
  end

  // ==========================================================================
  // Fetch and fill sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    FETCH_IDLE  = 3'd0,
    FETCH_ISSUE = 3'd1,
    FETCH_WAIT  = 3'd2,
    FETCH_PROBE = 3'd3,
    FETCH_WRITE = 3'd4,
    FETCH_DONE  = 3'd5,
    FETCH_DRAIN = 3'd6
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [30:0]  fetch_line;
  logic [2:0]   sequence_count;
  logic         stale;
  logic [511:0] fill_buffer;
  logic [3:0]   probes_sent;
  logic [3:0]   probes_back;
  logic [7:0]   pending;
  logic [1:0]   fill_way [8];
  logic [ENTRIES-1:0] fetch_pick;
  logic [2:0]   fetch_index;
  logic         response_match;
  logic [7:0]   write_pick;

  // Oldest waiting entry
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_fetch
    assign fetch_pick[i] = waiting[i] && ((waiting & older[i]) == '0);
  end

  always_comb begin
    fetch_index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (fetch_pick[i]) begin
        fetch_index = 3'(i);
      end
    end
  end

  assign response_match = rsp_valid && (fetch_state == FETCH_WAIT)
                       && (rsp_tag == {SOURCE_TABLE, 13'd0, sequence_count});
  assign rsp_taken      = response_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state    <= FETCH_IDLE;
      sequence_count <= 3'd0;
      stale          <= 1'b0;
      probes_sent    <= 4'd0;
      probes_back    <= 4'd0;
      pending        <= 8'd0;
    end
    else begin
      if (stale_valid && fetch_state != FETCH_IDLE && stale_hpn[33:3] == fetch_line) begin
        stale <= 1'b1;
      end

      if (fill_take && fill_probe) begin
        probes_sent <= probes_sent + 4'd1;
      end
      if (probe_valid) begin
        probes_back <= probes_back + 4'd1;
      end
      if (fill_take && !fill_probe) begin
        pending <= pending & ~write_pick;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (waiting != '0) begin
            fetch_state <= FETCH_ISSUE;
            stale       <= 1'b0;
          end
        end

        FETCH_ISSUE: begin
          if (fetch_take) begin
            fetch_state <= FETCH_WAIT;
          end
        end

        FETCH_WAIT: begin
          if (response_match) begin
            sequence_count <= sequence_count + 3'd1;
            probes_sent    <= 4'd0;
            probes_back    <= 4'd0;
            pending        <= 8'hff;
            fetch_state    <= stale ? FETCH_IDLE : FETCH_PROBE;
          end
        end

        FETCH_PROBE: begin
          if (stale) begin
            fetch_state <= FETCH_DRAIN;
          end
          else if (probes_back == 4'd8) begin
            fetch_state <= FETCH_WRITE;
          end
        end

        FETCH_WRITE: begin
          if (stale) begin
            fetch_state <= FETCH_DRAIN;
          end
          else if (fill_take && (pending & ~write_pick) == 8'd0) begin
            fetch_state <= FETCH_DONE;
          end
        end

        FETCH_DONE: begin
          fetch_state <= FETCH_IDLE;
        end

        FETCH_DRAIN: begin
          if (probes_back == probes_sent) begin
            fetch_state <= FETCH_IDLE;
          end
        end

        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // Line and address of the fetch
  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE) begin
      fetch_line <= address[fetch_index][45:15];
      fetch_addr <= table_base + {3'd0, address[fetch_index][45:15]};
    end
  end

  always_ff @(posedge clk) begin
    if (response_match) begin
      fill_buffer <= rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid) begin
      fill_way[probe_index] <= probe_way;
    end
  end

  assign fetch_request  = (fetch_state == FETCH_ISSUE);
  assign fetch_sequence = sequence_count;
  assign fill_stale     = stale;

  // Entries of the filled line replay once the last write has reached the macros.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_ready
    assign fill_ready[i] = (fetch_state == FETCH_DONE) && !stale
                        && (address[i][45:15] == fetch_line);
  end

  // ==========================================================================
  // Fill operations
  // ==========================================================================

  logic probing;
  logic writing;

  assign probing = (fetch_state == FETCH_PROBE) && !stale && (probes_sent != 4'd8);
  assign writing = (fetch_state == FETCH_WRITE) && !stale;

  assign fill_request     = probing || writing;
  assign fill_probe       = probing;
  assign fill_probe_index = probes_sent[2:0];
  assign fill_probe_hpn   = {fetch_line, probes_sent[2:0]};

  // One entry a way, the lowest pending entry that chose it
  always_comb begin
    write_pick       = 8'd0;
    fill_write_valid = 4'd0;
    for (int way = 0; way < 4; way++) begin
      fill_write_set[way]   = {fetch_line[4:0], 3'd0};
      fill_write_entry[way] = 56'd0;
      for (int k = 7; k >= 0; k--) begin
        if (pending[k] && fill_way[k] == 2'(way)) begin
          fill_write_set[way]   = {fetch_line[4:0], 3'(k)};
          fill_write_entry[way] = {1'b1, fetch_line[30:5], fill_buffer[64*k +: 29]};
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (pending[k] && fill_way[k] == 2'(way) && fill_write_valid[way] == 1'b0) begin
          fill_write_valid[way] = 1'b1;
          write_pick[k]         = 1'b1;
        end
      end
    end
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
      assert (!(park && free_count == 4'd0))
        else $error("miss queue: park into a full queue");
      assert (!(replay_take && !replay_request))
        else $error("miss queue: replay taken without a request");
      assert (!(replay_request && $countones(replay_pick) != 1))
        else $error("miss queue: not exactly one oldest replay");
      assert (!((replay_free || replay_wait || replay_ready) && state[replay_done_index] != ENTRY_REPLAY))
        else $error("miss queue: replay outcome for an entry not in flight");
      assert (!(probe_valid && fetch_state != FETCH_PROBE && fetch_state != FETCH_DRAIN))
        else $error("miss queue: probe result outside a fill");
    end
  end

endmodule
