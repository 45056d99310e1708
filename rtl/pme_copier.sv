// ============================================================================
// pme_copier.sv
// Two page copy contexts with their page buffers
// ============================================================================

module pme_copier
  import pme_pkg::*;
#(
  parameter int MIGRATIONS = 32,
  parameter int SLOT_BITS  = $clog2(MIGRATIONS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Allocated slots, oldest first
  input  logic                      alloc_push,
  input  logic [SLOT_BITS-1:0]      alloc_slot,

  // Start operation
  output logic                      start_request,
  output logic                      start_context,
  output logic [SLOT_BITS-1:0]      start_slot,
  input  logic                      start_take,
  input  logic                      start_done,
  input  logic                      start_done_context,
  input  logic [33:0]               start_hpn,
  input  logic [28:0]               start_source,
  input  logic [28:0]               start_target,
  input  logic [15:0]               start_cookie,
  input  logic [63:0]               start_row,

  // Commit operation
  output logic                      commit_request,
  output logic                      commit_context,
  output logic [SLOT_BITS-1:0]      commit_slot,
  output logic [33:0]               commit_hpn,
  output logic [28:0]               commit_target,
  output logic [15:0]               commit_cookie,
  input  logic                      commit_take,
  input  logic                      commit_done,
  input  logic                      commit_done_context,

  // Bits set at L3
  input  logic                      bit_set_valid,
  input  logic [SLOT_BITS-1:0]      bit_set_slot,
  input  logic [5:0]                bit_set_line,

  // Context state
  input  logic [1:0]                context_holding,
  output logic [1:0]                context_active,
  output logic [1:0][SLOT_BITS-1:0] context_slot,
  output logic [1:0][6:0]           context_examine,
  output logic [1:0][6:0]           context_pointer,
  output logic [1:0]                context_advance,

  // Near tier
  output logic                      near_copy_valid,
  input  logic                      near_copy_ready,
  output logic                      near_copy_write,
  output logic [33:0]               near_copy_addr,
  output logic [17:0]               near_copy_tag,
  output logic [511:0]              near_copy_wdata,
  input  logic [7:0]                near_seq_in,
  input  logic [7:0]                near_seq_out,
  input  logic [1:0]                near_copy_sent,
  input  logic                      near_rsp_valid,
  input  logic [17:0]               near_rsp_tag,
  input  logic [511:0]              near_rsp_data,
  output logic                      near_rsp_taken,

  // Far tier
  output logic                      far_copy_valid,
  input  logic                      far_copy_ready,
  output logic                      far_copy_write,
  output logic [33:0]               far_copy_addr,
  output logic [17:0]               far_copy_tag,
  output logic [511:0]              far_copy_wdata,
  input  logic [7:0]                far_seq_in,
  input  logic [7:0]                far_seq_out,
  input  logic [1:0]                far_copy_sent,
  input  logic                      far_rsp_valid,
  input  logic [17:0]               far_rsp_tag,
  input  logic [511:0]              far_rsp_data,
  output logic                      far_rsp_taken
);

  // ==========================================================================
  // Allocated slots
  // ==========================================================================

  logic [SLOT_BITS-1:0] waiting_slot [MIGRATIONS];
  logic [SLOT_BITS:0]   waiting_head;
  logic [SLOT_BITS:0]   waiting_head_following;
  logic [SLOT_BITS:0]   waiting_tail;
  logic [SLOT_BITS:0]   waiting_tail_next;
  logic                 waiting_any;

  assign waiting_head_following = waiting_head + 1'b1;
  assign waiting_tail_next      = alloc_push ? waiting_tail + 1'b1 : waiting_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_head <= '0;
      waiting_tail <= '0;
    end
    else begin
      waiting_tail <= waiting_tail_next;
      if (start_take) begin
        waiting_head <= waiting_head_following;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_push) begin
      waiting_slot[waiting_tail[SLOT_BITS-1:0]] <= alloc_slot;
    end
  end

  // Registered from the next pointers, so start_request leaves a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_any <= 1'b0;
    end
    else if (start_take) begin
      waiting_any <= (waiting_head_following != waiting_tail_next);
    end
    else begin
      waiting_any <= (waiting_head != waiting_tail_next);
    end
  end

  // ==========================================================================
  // Context state
  // ==========================================================================

  typedef enum logic [2:0] {
    CONTEXT_IDLE       = 3'd0,
    CONTEXT_STARTING   = 3'd1,
    CONTEXT_DRAINING   = 3'd2,
    CONTEXT_COPYING    = 3'd3,
    CONTEXT_COMMITTING = 3'd4
  } context_state_t;

  context_state_t       state        [2];
  logic [SLOT_BITS-1:0] slot         [2];
  logic [33:0]          hpn          [2];
  logic [28:0]          source       [2];
  logic [28:0]          target       [2];
  logic [15:0]          cookie       [2];
  logic [63:0]          copied       [2];
  logic [63:0]          arrived      [2];
  logic [63:0]          outstanding  [2];
  logic [6:0]           examine      [2];
  logic [6:0]           pointer      [2];
  logic [6:0]           pointer_accepted [2];
  logic [6:0]           pointer_seen [2];
  logic                 advance      [2];
  logic [7:0]           near_mark    [2];
  logic [7:0]           far_mark     [2];
  logic                 read_pending [2];
  logic [5:0]           read_line    [2];
  logic                 present      [2];

  // Per-context handshakes, filled in by the arbiter and the buffers below
  logic [1:0]           read_accept;
  logic [1:0]           write_accept;
  logic [1:0]           write_sent;
  logic [1:0]           buffer_fill;
  logic [1:0]           response_here;
  logic [1:0]           write_ready_of;
  logic [1:0]           filled;
  logic [5:0]           filled_line  [2];
  logic [5:0]           fill_line    [2];
  logic [511:0]         fill_data    [2];
  logic [7:0]           lane_from_far [2];

  // Start and commit requests, lowest context first
  logic [1:0]           idle;
  logic [1:0]           copy_complete;
  logic [1:0]           finished;

  // Both flags are registered from next-state values, because the requests
  // head the L0 select and its command and FIFO pops.
  for (genvar c = 0; c < 2; c++) begin : gen_requests
    assign finished[c] = copy_complete[c] && !context_holding[c];
  end

  assign start_request  = waiting_any && (idle != 2'b00);
  assign start_context  = !idle[0];
  assign start_slot     = waiting_slot[waiting_head[SLOT_BITS-1:0]];

  assign commit_request = (finished != 2'b00);
  assign commit_context = !finished[0];
  assign commit_slot    = slot[commit_context];
  assign commit_hpn     = hpn[commit_context];
  assign commit_target  = target[commit_context];
  assign commit_cookie  = cookie[commit_context];

  for (genvar c = 0; c < 2; c++) begin : gen_context
    logic       examine_bit;
    logic       drained;
    logic [7:0] near_left;
    logic [7:0] far_left;
    logic       skip_ready;
    logic       skip_take;
    logic       write_ready;
    logic       bit_here;
    logic       bit_late;
    logic [5:0] bit_late_line;
    logic [6:0] pointer_seen_next;
    logic       idle_next;
    logic       copy_complete_next;

    assign bit_here    = bit_set_valid && (bit_set_slot == slot[c]);

    // A bit set at L3 in this cycle counts, so the copier skips that line. The
    // copy of the row takes L3's bits a cycle late, so the last one counts too.
    assign examine_bit = copied[c][examine[c][5:0]]
                      || (bit_here && bit_set_line == examine[c][5:0])
                      || (bit_late && bit_late_line == examine[c][5:0]);

    // Every request queued before the copy started has left both tier queues.
    assign near_left   = near_seq_out - near_mark[c];
    assign far_left    = far_seq_out - far_mark[c];
    assign drained     = !near_left[7] && !far_left[7];

    // The write side follows the examined lines, one line a cycle at most.
    // The published pointer follows the tier port's transfer of each copy
    // write, not its hand-off to the output register, so a line stays being
    // copied until the tier has taken its write. A skip therefore waits until
    // every write handed off has been sent, which keeps the lines in order.
    assign skip_ready  = (pointer[c] < examine[c]) && copied[c][pointer[c][5:0]] && !present[c]
                      && (pointer_accepted[c] == pointer[c]);
    assign write_ready = (pointer[c] < examine[c]) && !copied[c][pointer[c][5:0]]
                      && arrived[c][pointer[c][5:0]] && !present[c] && !response_here[c];
    assign skip_take   = (state[c] == CONTEXT_COPYING) && skip_ready && !write_ready;
    assign write_sent[c] = target[c][28] ? far_copy_sent[c] : near_copy_sent[c];

    assign pointer_seen_next = (start_done && start_done_context == 1'(c)) ? 7'd0 : pointer_accepted[c];

    // The flags follow the state machine below. They are written out so that
    // drained, which comes late from the tier ports, stays out of them. A
    // context drains with its pointer at zero, so only a copying context can
    // complete.
    assign idle_next          = (state[c] == CONTEXT_IDLE && !(start_take && start_context == 1'(c)))
                             || (state[c] == CONTEXT_COMMITTING && commit_done
                                 && commit_done_context == 1'(c))
                             || (state[c] > CONTEXT_COMMITTING);
    assign copy_complete_next = (state[c] == CONTEXT_COPYING) && !(commit_take && commit_context == 1'(c))
                             && (pointer_seen_next == 7'd64);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[c]         <= CONTEXT_IDLE;
        idle[c]          <= 1'b1;
        copy_complete[c] <= 1'b0;
        read_pending[c]  <= 1'b0;
        present[c]       <= 1'b0;
        advance[c]       <= 1'b0;
        pointer_seen[c]  <= 7'd0;
      end
      else begin
        idle[c]          <= idle_next;
        copy_complete[c] <= copy_complete_next;
        advance[c]       <= write_sent[c] || skip_take;
        pointer_seen[c]  <= pointer_seen_next;

        case (state[c])
          CONTEXT_IDLE: begin
            if (start_take && start_context == 1'(c)) begin
              state[c] <= CONTEXT_STARTING;
            end
          end

          CONTEXT_STARTING: begin
            if (start_done && start_done_context == 1'(c)) begin
              state[c] <= CONTEXT_DRAINING;
            end
          end

          CONTEXT_DRAINING: begin
            if (drained) begin
              state[c] <= CONTEXT_COPYING;
            end
          end

          CONTEXT_COPYING: begin
            if (commit_take && commit_context == 1'(c)) begin
              state[c] <= CONTEXT_COMMITTING;
            end
          end

          CONTEXT_COMMITTING: begin
            if (commit_done && commit_done_context == 1'(c)) begin
              state[c] <= CONTEXT_IDLE;
            end
          end

          default: begin
            state[c] <= CONTEXT_IDLE;
          end
        endcase

        // Examine and read
        if (read_accept[c]) begin
          read_pending[c] <= 1'b0;
        end
        else if (state[c] == CONTEXT_COPYING && examine[c] != 7'd64 && !read_pending[c]
              && !examine_bit) begin
          read_pending[c] <= 1'b1;
        end

        // Write side
        if (present[c]) begin
          present[c] <= 1'b0;
        end
        else if (state[c] == CONTEXT_COPYING && write_ready) begin
          present[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_done && start_done_context == 1'(c)) begin
        hpn[c]       <= start_hpn;
        source[c]    <= start_source;
        lane_from_far[c] <= {8{start_source[28]}};
        target[c]    <= start_target;
        cookie[c]    <= start_cookie;
        copied[c]    <= start_row;
        arrived[c]   <= 64'd0;
        outstanding[c] <= 64'd0;
        examine[c]   <= 7'd0;
        pointer[c]   <= 7'd0;
        pointer_accepted[c] <= 7'd0;
        near_mark[c] <= near_seq_in;
        far_mark[c]  <= far_seq_in;
      end
      else begin
        if (bit_late) begin
          copied[c][bit_late_line] <= 1'b1;
        end
        // Line bookkeeping follows the buffer write by a cycle.
        if (read_accept[c]) begin
          outstanding[c][read_line[c]] <= 1'b1;
        end
        if (filled[c]) begin
          arrived[c][filled_line[c]]     <= 1'b1;
          outstanding[c][filled_line[c]] <= 1'b0;
        end

        // read_line is only used once read_pending is set, so it loads on every examine.
        if (state[c] == CONTEXT_COPYING && examine[c] != 7'd64 && !read_pending[c]) begin
          examine[c]   <= examine[c] + 7'd1;
          read_line[c] <= examine[c][5:0];
        end

        if ((present[c] && write_accept[c]) || skip_take) begin
          pointer[c] <= pointer[c] + 7'd1;
        end

        if (write_sent[c] || skip_take) begin
          pointer_accepted[c] <= pointer_accepted[c] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_take && start_context == 1'(c)) begin
        slot[c] <= start_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        filled[c] <= 1'b0;
        bit_late  <= 1'b0;
      end
      else begin
        filled[c] <= buffer_fill[c];
        bit_late  <= bit_here && (state[c] == CONTEXT_DRAINING || state[c] == CONTEXT_COPYING);
      end
    end

    always_ff @(posedge clk) begin
      bit_late_line <= bit_set_line;
    end

    always_ff @(posedge clk) begin
      filled_line[c] <= fill_line[c];
    end

    assign write_ready_of[c]  = write_ready;

    assign context_active[c]  = (state[c] == CONTEXT_DRAINING) || (state[c] == CONTEXT_COPYING)
                             || (state[c] == CONTEXT_COMMITTING);
    assign context_slot[c]    = slot[c];
    assign context_examine[c] = examine[c];
    assign context_pointer[c] = pointer_seen[c];
    assign context_advance[c] = advance[c];
  end

  // ==========================================================================
  // Page buffers
  // ==========================================================================

  logic [1:0]   buffer_read;
  logic [511:0] buffer_word [2];

  for (genvar c = 0; c < 2; c++) begin : gen_buffer
    logic         from_far;
    logic         response_valid;
    logic [17:0]  response_tag;
    logic         buffer_enable;
    logic [5:0]   buffer_address;

    assign from_far       = source[c][28];
    assign response_valid = from_far ? far_rsp_valid : near_rsp_valid;
    assign response_tag   = from_far ? far_rsp_tag   : near_rsp_tag;
    assign fill_line[c]   = response_tag[5:0];

    // Each 64-bit lane of the buffer write picks its tier by its own copy of
    // the source's tier bit, because the one bit fanned out to 512 macro data
    // pins missed the 769 ps period by 93 ps at placement.
    for (genvar lane = 0; lane < 8; lane++) begin : gen_fill_lane
      assign fill_data[c][lane * 64 +: 64] = lane_from_far[c][lane] ? far_rsp_data[lane * 64 +: 64]
                                                                    : near_rsp_data[lane * 64 +: 64];
    end

    assign response_here[c] = response_valid && (state[c] == CONTEXT_COPYING)
                           && (response_tag[17:16] == SOURCE_COPY) && (response_tag[15:7] == 9'd0)
                           && (response_tag[6] == 1'(c));

    // Only the answer to a read sent and not yet answered is taken.
    assign buffer_fill[c]   = response_here[c] && outstanding[c][fill_line[c]]
                           && !(filled[c] && filled_line[c] == fill_line[c]);

    // A response for the context owns the single port, and the copy write's read waits.
    // An answer that is not taken only reads a word that nobody uses.
    assign buffer_read[c]   = (state[c] == CONTEXT_COPYING) && write_ready_of[c];
    assign buffer_enable    = response_here[c] || buffer_read[c];
    assign buffer_address   = response_here[c] ? fill_line[c] : pointer[c][5:0];

    pme_sram_64x256 u_low (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (buffer_enable),
      .we      (buffer_fill[c]),
      .addr    (buffer_address),
      .wdata   (fill_data[c][255:0]),
      .rdata   (buffer_word[c][255:0])
    );

    pme_sram_64x256 u_high (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (buffer_enable),
      .we      (buffer_fill[c]),
      .addr    (buffer_address),
      .wdata   (fill_data[c][511:256]),
      .rdata   (buffer_word[c][511:256])
    );
  end

  assign near_rsp_taken = (buffer_fill[0] && !source[0][28]) || (buffer_fill[1] && !source[1][28]);
  assign far_rsp_taken  = (buffer_fill[0] && source[0][28])  || (buffer_fill[1] && source[1][28]);

  // ==========================================================================
  // Copy request arbitration
  // ==========================================================================

  logic turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 1'b0;
    end
    else if ((near_copy_valid && near_copy_ready) || (far_copy_valid && far_copy_ready)) begin
      turn <= !turn;
    end
  end

  // Writes go first, because their buffer data lasts one cycle.
  always_comb begin
    logic [1:0] write_near;
    logic [1:0] write_far;
    logic [1:0] read_near;
    logic [1:0] read_far;
    logic       pick;

    read_accept  = 2'b00;
    write_accept = 2'b00;
    pick         = 1'b0;

    for (int c = 0; c < 2; c++) begin
      write_near[c] = present[c] && !target[c][28];
      write_far[c]  = present[c] && target[c][28];
      read_near[c]  = read_pending[c] && !source[c][28];
      read_far[c]   = read_pending[c] && source[c][28];
    end

    near_copy_valid = 1'b0;
    near_copy_write = 1'b0;
    near_copy_addr  = 34'd0;
    near_copy_tag   = 18'd0;
    near_copy_wdata = buffer_word[0];
    if (write_near != 2'b00) begin
      pick            = (write_near == 2'b11) ? turn : write_near[1];
      near_copy_valid = 1'b1;
      near_copy_write = 1'b1;
      near_copy_addr  = {target[pick][27:0], pointer[pick][5:0]};
      near_copy_tag   = {SOURCE_COPY, 9'd0, pick, pointer[pick][5:0]};
      near_copy_wdata = buffer_word[pick];
      write_accept[pick] = write_accept[pick] || near_copy_ready;
    end
    else if (read_near != 2'b00) begin
      pick            = (read_near == 2'b11) ? turn : read_near[1];
      near_copy_valid = 1'b1;
      near_copy_addr  = {source[pick][27:0], read_line[pick]};
      near_copy_tag   = {SOURCE_COPY, 9'd0, pick, read_line[pick]};
      read_accept[pick] = read_accept[pick] || near_copy_ready;
    end

    far_copy_valid = 1'b0;
    far_copy_write = 1'b0;
    far_copy_addr  = 34'd0;
    far_copy_tag   = 18'd0;
    far_copy_wdata = buffer_word[1];
    if (write_far != 2'b00) begin
      pick           = (write_far == 2'b11) ? turn : write_far[1];
      far_copy_valid = 1'b1;
      far_copy_write = 1'b1;
      far_copy_addr  = {target[pick][27:0], pointer[pick][5:0]};
      far_copy_tag   = {SOURCE_COPY, 9'd0, pick, pointer[pick][5:0]};
      far_copy_wdata = buffer_word[pick];
      write_accept[pick] = write_accept[pick] || far_copy_ready;
    end
    else if (read_far != 2'b00) begin
      pick           = (read_far == 2'b11) ? turn : read_far[1];
      far_copy_valid = 1'b1;
      far_copy_addr  = {source[pick][27:0], read_line[pick]};
      far_copy_tag   = {SOURCE_COPY, 9'd0, pick, read_line[pick]};
      read_accept[pick] = read_accept[pick] || far_copy_ready;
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
      assert (!(alloc_push && (waiting_tail - waiting_head) == (SLOT_BITS+1)'(MIGRATIONS)))
        else $error("copier: allocation queue overflow");
      assert (!(start_take && !start_request))
        else $error("copier: start taken without a request");
      assert (!(commit_take && !commit_request))
        else $error("copier: commit taken without a request");
      for (int c = 0; c < 2; c++) begin
        assert (!(state[c] == CONTEXT_DRAINING && pointer[c] != 7'd0))
          else $error("copier: draining context with its pointer moved");
        assert (idle[c] == (state[c] == CONTEXT_IDLE))
          else $error("copier: idle flag differs from the state");
        assert (copy_complete[c] == (state[c] == CONTEXT_COPYING && pointer_seen[c] == 7'd64))
          else $error("copier: copy-complete flag differs from the state");
        assert (!(write_sent[c] && pointer_accepted[c] == pointer[c]))
          else $error("copier: copy write sent with none outstanding");
        assert (!context_active[c] || lane_from_far[c] == {8{source[c][28]}})
          else $error("copier: a buffer lane's tier bit differs from the source");
      end
    end
  end

endmodule
