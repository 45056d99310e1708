// ============================================================================
// pme_inflight.sv
// In-flight migration slots, CAM, descriptors and copied bitmap
// ============================================================================

module pme_inflight #(
  parameter int MIGRATIONS = 32,
  parameter int SLOT_BITS  = $clog2(MIGRATIONS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // L1 CAM and direct slot
  input  logic                      cam_valid,
  input  logic [33:0]               cam_hpn,
  input  logic [33:0]               cam_hpn_next,
  input  logic                      direct_valid,
  input  logic [SLOT_BITS-1:0]      direct_slot,
  input  logic                      l1_lookup,
  input  logic                      l1_migrate,
  input  logic [SLOT_BITS-1:0]      l1_slot,

  // L2
  output logic                      l2_hit,
  output logic                      l2_context_hit,
  output logic                      l2_context,
  output logic                      available,
  output logic [SLOT_BITS-1:0]      available_index,
  output logic [6:0]                active_slots,
  input  logic                      alloc_valid,
  input  logic [SLOT_BITS-1:0]      alloc_slot,
  input  logic [33:0]               alloc_hpn,
  input  logic [28:0]               alloc_source,
  input  logic [28:0]               alloc_target,
  input  logic [15:0]               alloc_cookie,
  input  logic                      alloc_source_parity,
  input  logic                      alloc_target_parity,
  input  logic                      read_valid,
  input  logic [5:0]                read_line,

  // L3
  output logic                      l3_hit,
  output logic [SLOT_BITS-1:0]      l3_slot,
  output logic                      l3_below,
  output logic                      l3_copied,
  output logic                      l3_copying,
  output logic                      l3_context,
  output logic [33:0]               l3_hpn,
  output logic [28:0]               l3_source,
  output logic [28:0]               l3_target,
  output logic [15:0]               l3_cookie,
  output logic [63:0]               l3_row,
  input  logic                      bit_set_valid,
  input  logic [SLOT_BITS-1:0]      bit_set_slot,
  input  logic [5:0]                bit_set_line,
  input  logic                      row_clear_valid,
  input  logic [SLOT_BITS-1:0]      row_clear_slot,
  input  logic                      release_valid,
  input  logic [SLOT_BITS-1:0]      release_slot,
  output logic                      release_parity,
  output logic                      parity_error,

  // Copy contexts
  input  logic [1:0]                context_active,
  input  logic [1:0][SLOT_BITS-1:0] context_slot,
  input  logic [1:0][6:0]           context_examine,
  input  logic [1:0]                context_advance
);

  // The copier's queue and the CAM groups need a power of two from 16 up,
  // and the descriptor banks hold at most 64 slots.
  if (MIGRATIONS != 16 && MIGRATIONS != 32 && MIGRATIONS != 64) begin : gen_slot_count
    $error("in-flight table: MIGRATIONS is %0d, and must be 16, 32 or 64", MIGRATIONS);
  end

  // ==========================================================================
  // Slot flops
  // ==========================================================================

  logic [MIGRATIONS-1:0] live;
  logic [33:0]           slot_hpn     [MIGRATIONS];
  logic [6:0]            slot_pointer [MIGRATIONS];

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end
    else begin
      if (alloc_valid) begin
        live[alloc_slot] <= 1'b1;
      end
      if (release_valid) begin
        live[release_slot] <= 1'b0;
      end
    end
  end

  // A context advances only its own slot, one line a cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      if (alloc_valid && alloc_slot == SLOT_BITS'(s)) begin
        slot_hpn[s]     <= alloc_hpn;
        slot_pointer[s] <= 7'd0;
      end
      else if ((context_advance[0] && context_slot[0] == SLOT_BITS'(s))
            || (context_advance[1] && context_slot[1] == SLOT_BITS'(s))) begin
        slot_pointer[s] <= slot_pointer[s] + 7'd1;
      end
    end
  end

  // ==========================================================================
  // L1 CAM
  // ==========================================================================

  logic [MIGRATIONS-1:0] match;
  logic                  forward;
  logic [SLOT_BITS-1:0]  match_index;
  logic                  l2_cam;
  logic [SLOT_BITS-1:0]  l2_slot;
  logic [MIGRATIONS-1:0] l2_match;
  logic [MIGRATIONS-1:0] l3_match;

  // A migrate that allocates in L2 is not yet in the flops.
  assign forward = alloc_valid && (alloc_hpn == cam_hpn);

  // Above 32 slots, each group of 16 slots compares with its own copy of the
  // L1 page register, and the copy contexts match on the one-hot vector.
  // Both keep the compare and the context match in one cycle at 64 slots.
  localparam bit WIDE_CAM = (MIGRATIONS > 32);

  logic [MIGRATIONS-1:0]    wide_match;
  logic [1:0]               wide_context_match;
  logic [MIGRATIONS/16-1:0] wide_forward_checked;

  if (WIDE_CAM) begin : gen_wide_cam
    logic [33:0]              hpn_copy  [MIGRATIONS/16];
    logic [33:0]              page_copy [MIGRATIONS/16];
    logic [MIGRATIONS/16-1:0] group_forward;

    // Each group also keeps the L2 page, which is its L1 copy of the cycle
    // before, so the forward compare of a migrate in L2 stays local.
    always_ff @(posedge clk) begin
      for (int group = 0; group < MIGRATIONS / 16; group++) begin
        hpn_copy[group]  <= cam_hpn_next;
        page_copy[group] <= hpn_copy[group];
      end
    end

    for (genvar group = 0; group < MIGRATIONS / 16; group++) begin : gen_group
      assign group_forward[group] = alloc_valid && (page_copy[group] == hpn_copy[group]);
    end

    assign wide_forward_checked = group_forward;

    for (genvar s = 0; s < MIGRATIONS; s++) begin : gen_slot
      assign wide_match[s] = (live[s] && (slot_hpn[s] == hpn_copy[s / 16]))
                          || (group_forward[s / 16] && alloc_slot == SLOT_BITS'(s));
    end

    for (genvar c = 0; c < 2; c++) begin : gen_context
      assign wide_context_match[c] = context_active[c]
                                  && ((wide_match & (MIGRATIONS'(1) << context_slot[c])) != '0);
    end
  end

  for (genvar s = 0; s < MIGRATIONS; s++) begin : gen_cam
    assign match[s] = WIDE_CAM ? wide_match[s]
                               : (live[s] && (slot_hpn[s] == cam_hpn)) || (forward && alloc_slot == SLOT_BITS'(s));
  end

  always_comb begin
    match_index = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      if (match[s]) begin
        match_index = match_index | SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_cam   <= 1'b0;
      l3_hit   <= 1'b0;
      l2_match <= '0;
      l3_match <= '0;
    end
    else begin
      l2_cam   <= cam_valid && (match != '0);
      l3_hit   <= l2_cam;
      l2_match <= match & {MIGRATIONS{cam_valid}};
      l3_match <= l2_match;
    end
  end

  always_ff @(posedge clk) begin
    l2_slot <= direct_valid ? direct_slot : match_index;
  end

  assign l2_hit = l2_cam;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [MIGRATIONS-1:0] allocatable;
  logic [SLOT_BITS-1:0]  free_index;
  logic [6:0]            live_count;

  // A slot stays unallocatable while an operation that matched it is in L2 or L3.
  assign allocatable = ~live & ~l2_match & ~l3_match;

  always_comb begin
    free_index = '0;
    for (int s = MIGRATIONS - 1; s >= 0; s--) begin
      if (allocatable[s]) begin
        free_index = SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    live_count = 7'd0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      live_count = live_count + 7'(live[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      available    <= 1'b0;
      active_slots <= 7'd0;
    end
    else begin
      available    <= (allocatable != '0) && !alloc_valid;
      active_slots <= live_count;
    end
  end

  always_ff @(posedge clk) begin
    available_index <= free_index;
  end

  // ==========================================================================
  // Context of the matched slot
  // ==========================================================================

  logic [1:0] context_match;
  logic [1:0] l2_context_match;

  for (genvar c = 0; c < 2; c++) begin : gen_context
    assign context_match[c] = WIDE_CAM ? wide_context_match[c]
                                       : context_active[c] && (context_slot[c] == match_index) && (match != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_context_match <= 2'b00;
    end
    else begin
      l2_context_match <= context_match & {2{cam_valid}};
    end
  end

  assign l2_context_hit = (l2_context_match != 2'b00);
  assign l2_context     = l2_context_match[1];

  // ==========================================================================
  // L2 pointer read
  // ==========================================================================

  logic [6:0] pointer_read;
  logic [6:0] pointer_l3;
  logic [6:0] examine_l3;
  logic       context_l3;
  logic [5:0] l3_line;

  always_comb begin
    pointer_read = 7'd0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      pointer_read = pointer_read | ({7{l2_match[s]}} & slot_pointer[s]);
    end
  end

  // The pointer the slot holds during L3, taking this cycle's advance
  always_ff @(posedge clk) begin
    pointer_l3 <= pointer_read + 7'((l2_context_match & context_advance) != 2'b00);
    examine_l3 <= context_examine[l2_context_match[1]];
    context_l3 <= l2_context_hit;
    l3_slot    <= l2_slot;
    l3_context <= l2_context_match[1];
    l3_hpn     <= slot_hpn[l2_slot];
    l3_line    <= read_line;
  end

  assign l3_below   = {1'b0, l3_line} < pointer_l3;
  assign l3_copying = context_l3 && ({1'b0, l3_line} >= pointer_l3) && ({1'b0, l3_line} <= examine_l3);

  // ==========================================================================
  // Descriptor macros
  // ==========================================================================

  // Up to 32 slots, u_source and u_target hold every descriptor. Above 32,
  // they hold slots 0 to 31 and a second pair in gen_upper_bank holds slots
  // 32 to 63, chosen by the slot's top bit. The base part's macros and nets
  // stay at module scope, and every banked term below is a constant select
  // that leaves the 32-slot design as it was.
  localparam bit BANKED = (MIGRATIONS > 32);

  logic        lower_enable;
  logic [45:0] banked_source_word;
  logic [45:0] banked_target_word;

  logic                 descriptor_enable;
  logic                 descriptor_write;
  logic [SLOT_BITS-1:0] descriptor_slot;
  logic                 bitmap_read;
  logic [45:0]          source_word;
  logic [45:0]          target_word;

  // The L2 accesses are decided at L1, so the macro pins are driven from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_enable <= 1'b0;
      descriptor_write  <= 1'b0;
      bitmap_read       <= 1'b0;
    end
    else begin
      descriptor_enable <= (l1_lookup && match != '0) || direct_valid || (l1_migrate && match == '0);
      descriptor_write  <= l1_migrate && (match == '0);
      bitmap_read       <= (l1_lookup && match != '0) || direct_valid;
    end
  end

  always_ff @(posedge clk) begin
    descriptor_slot <= l1_migrate ? l1_slot : (direct_valid ? direct_slot : match_index);
  end

  pme_sram_32x46 u_source (
    .clk   (clk),
    .ce    (BANKED ? lower_enable : descriptor_enable),
    .we    (descriptor_write),
    .addr  (5'(descriptor_slot)),
    .wdata ({16'd0, alloc_source_parity, alloc_source}),
    .rdata (source_word)
  );

  pme_sram_32x46 u_target (
    .clk   (clk),
    .ce    (BANKED ? lower_enable : descriptor_enable),
    .we    (descriptor_write),
    .addr  (5'(descriptor_slot)),
    .wdata ({alloc_target_parity, alloc_cookie, alloc_target}),
    .rdata (target_word)
  );

  // The upper bank takes the slots whose top bit is set, and the word read
  // comes from the bank of the registered top bit.
  if (BANKED) begin : gen_upper_bank
    logic        upper_enable;
    logic        read_upper;
    logic [45:0] source_upper;
    logic [45:0] target_upper;

    assign upper_enable = descriptor_enable && descriptor_slot[SLOT_BITS-1];
    assign lower_enable = descriptor_enable && !descriptor_slot[SLOT_BITS-1];

    always_ff @(posedge clk) begin
      read_upper <= descriptor_slot[SLOT_BITS-1];
    end

    pme_sram_32x46 u_source (
      .clk   (clk),
      .ce    (upper_enable),
      .we    (descriptor_write),
      .addr  (descriptor_slot[4:0]),
      .wdata ({16'd0, alloc_source_parity, alloc_source}),
      .rdata (source_upper)
    );

    pme_sram_32x46 u_target (
      .clk   (clk),
      .ce    (upper_enable),
      .we    (descriptor_write),
      .addr  (descriptor_slot[4:0]),
      .wdata ({alloc_target_parity, alloc_cookie, alloc_target}),
      .rdata (target_upper)
    );

    assign banked_source_word = read_upper ? source_upper : source_word;
    assign banked_target_word = read_upper ? target_upper : target_word;
  end

  assign l3_source = BANKED ? banked_source_word[28:0] : source_word[28:0];
  assign l3_target = BANKED ? banked_target_word[28:0] : target_word[28:0];
  assign l3_cookie = BANKED ? banked_target_word[44:29] : target_word[44:29];

  // ==========================================================================
  // Descriptor parity
  // ==========================================================================

  logic                  l3_read;
  logic                  l3_mismatch;
  logic [SLOT_BITS-1:0]  parity_slot;
  logic [MIGRATIONS-1:0] slot_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_read <= 1'b0;
    end
    else begin
      l3_read <= read_valid;
    end
  end

  // Every bit of both words is covered, the zero pad of the source word included.
  assign l3_mismatch = BANKED ? l3_read && ((^banked_source_word) || (^banked_target_word))
                              : l3_read && ((^source_word) || (^target_word));

  // The result is registered before it reaches the slot flags, to keep the macro output path short.
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end
    else begin
      parity_error <= l3_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    parity_slot <= l3_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_parity <= '0;
    end
    else begin
      for (int s = 0; s < MIGRATIONS; s++) begin
        if (alloc_valid && alloc_slot == SLOT_BITS'(s)) begin
          slot_parity[s] <= 1'b0;
        end
        else if (parity_error && parity_slot == SLOT_BITS'(s)) begin
          slot_parity[s] <= 1'b1;
        end
      end
    end
  end

  // A read in the L3 cycle just before a commit is still in the register.
  assign release_parity = slot_parity[release_slot] || (parity_error && parity_slot == release_slot);

  // ==========================================================================
  // Copied bitmap
  // ==========================================================================

  logic                 write_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_clear;
  logic [5:0]           write_line;
  logic [63:0]          write_mask;
  logic [63:0]          write_data;
  logic                 earlier_valid;
  logic [SLOT_BITS-1:0] earlier_slot;
  logic [63:0]          earlier_mask;
  logic [63:0]          earlier_data;
  logic [63:0]          row_read;
  logic [63:0]          line_select;
  logic                 earlier_hit;
  logic                 earlier_bit;
  logic                 current_hit;
  logic                 current_bit;
  logic [63:0]          row_merged;

  // L3 writes land one cycle later: a bit set, or a row cleared for a new slot
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid   <= 1'b0;
      earlier_valid <= 1'b0;
    end
    else begin
      write_valid   <= bit_set_valid || row_clear_valid;
      earlier_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot   <= row_clear_valid ? row_clear_slot : bit_set_slot;
    write_clear  <= row_clear_valid;
    write_line   <= bit_set_line;
    write_mask   <= row_clear_valid ? 64'hffff_ffff_ffff_ffff : (64'd1 << bit_set_line);
    write_data   <= row_clear_valid ? 64'd0 : 64'hffff_ffff_ffff_ffff;
    earlier_slot <= write_slot;
    earlier_mask <= write_mask;
    earlier_data <= write_data;
  end

  pme_regfile_64x64 u_bitmap (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (bitmap_read),
    .raddr   (6'(l2_slot)),
    .rdata   (row_read),
    .wen     (write_valid),
    .waddr   (6'(write_slot)),
    .wdata   (write_data),
    .wmask   (write_mask)
  );

  // A write in the cycle of the L2 read is missed by the read, so it is merged here.
  always_ff @(posedge clk) begin
    line_select <= 64'd1 << read_line;
    earlier_hit <= write_valid && (write_slot == l2_slot) && (write_clear || write_line == read_line);
    earlier_bit <= !write_clear;
  end

  assign current_hit = write_valid && (write_slot == l3_slot) && (write_clear || write_line == l3_line);
  assign current_bit = !write_clear;
  assign l3_copied   = current_hit ? current_bit
                     : (earlier_hit ? earlier_bit : ((row_read & line_select) != 64'd0));

  // Whole row for a copy context
  always_comb begin
    row_merged = row_read;
    if (earlier_valid && earlier_slot == l3_slot) begin
      row_merged = (row_merged & ~earlier_mask) | (earlier_data & earlier_mask);
    end
    if (write_valid && write_slot == l3_slot) begin
      row_merged = (row_merged & ~write_mask) | (write_data & write_mask);
    end
  end

  assign l3_row = row_merged;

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
      assert (!(alloc_valid && live[alloc_slot]))
        else $error("in-flight table: migrate allocates a live slot");
      assert (!(release_valid && !live[release_slot]))
        else $error("in-flight table: commit frees a free slot");
      assert (!(cam_valid && ($countones(match) > 1)))
        else $error("in-flight table: two slots match one page");
      assert (!(bit_set_valid && row_clear_valid))
        else $error("in-flight table: two bitmap writes in one cycle");
      assert (descriptor_write == alloc_valid)
        else $error("in-flight table: descriptor write decided at L1 differs from L2");
      assert (!read_valid || (descriptor_enable && bitmap_read && descriptor_slot == l2_slot))
        else $error("in-flight table: descriptor read decided at L1 differs from L2");
      assert (!WIDE_CAM || wide_forward_checked == {(MIGRATIONS/16){forward}})
        else $error("in-flight table: early forward compare differs from the L2 page compare");
    end
  end

endmodule
