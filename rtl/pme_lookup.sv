// ============================================================================
// pme_lookup.sv
// Lookup pipeline stages L0 to L4
// ============================================================================

module pme_lookup
  import pme_pkg::*;
#(
  parameter int MIGRATIONS = 32,
  parameter int SLOT_BITS  = $clog2(MIGRATIONS)
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 init_done,

  // Request FIFO head
  input  logic                 fifo_valid,
  input  logic                 fifo_write,
  input  logic [15:0]          fifo_tag,
  input  logic [45:6]          fifo_addr,
  output logic                 fifo_pop,

  // Command queue head
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [33:0]          cmd_hpn,
  input  logic [28:0]          cmd_src,
  input  logic [28:0]          cmd_dst,
  input  logic [15:0]          cmd_cookie,
  output logic                 cmd_pop,

  // Completions and counters
  output logic                 cpl_push,
  output logic [2:0]           cpl_status,
  output logic [15:0]          cpl_cookie,
  input  logic [4:0]           cpl_free,
  input  logic [33:0]          table_base,
  output logic                 count_host,
  output logic                 count_miss,
  output logic                 count_commit,

  // Remap cache
  output logic                 cache_rd_valid,
  output logic [7:0]           cache_rd_set,
  output logic                 cache_l2_valid,
  output logic [25:0]          cache_l2_tag,
  input  logic                 cache_hit,
  input  logic [1:0]           cache_way,
  input  logic                 cache_tier,
  input  logic [27:0]          cache_frame,
  input  logic [1:0]           cache_victim,
  output logic [3:0]           cache_wr_valid,
  output logic [3:0][7:0]      cache_wr_set,
  output logic [3:0][55:0]     cache_wr_entry,
  output logic [3:0]           cache_wr_tag_match,
  output logic                 cache_touch_valid,
  output logic [7:0]           cache_touch_set,
  output logic [1:0]           cache_touch_way,

  // Miss queue, L2 compare and L3 result
  output logic                 miss_l2_valid,
  output logic [33:0]          miss_l2_hpn,
  input  logic                 miss_same_page,
  input  logic [3:0]           miss_free,

  // Miss queue, L3 decisions
  output logic                 miss_park,
  output logic                 miss_park_ready,
  output logic                 miss_park_write,
  output logic [15:0]          miss_park_tag,
  output logic [45:6]          miss_park_addr,
  output logic                 miss_replay_free,
  output logic                 miss_replay_wait,
  output logic                 miss_replay_ready,
  output logic [2:0]           miss_replay_index,
  output logic                 miss_probe_valid,
  output logic [2:0]           miss_probe_index,
  output logic [1:0]           miss_probe_way,
  output logic                 miss_stale_valid,
  output logic [33:0]          miss_stale_hpn,

  // Miss queue, L0 requests
  input  logic                 replay_request,
  input  logic [2:0]           replay_index,
  input  logic                 replay_write,
  input  logic [15:0]          replay_tag,
  input  logic [45:6]          replay_addr,
  output logic                 replay_take,
  input  logic                 fetch_request,
  input  logic [33:0]          fetch_addr,
  input  logic [2:0]           fetch_sequence,
  output logic                 fetch_take,
  input  logic                 fill_request,
  input  logic                 fill_probe,
  input  logic [33:0]          fill_probe_hpn,
  input  logic [2:0]           fill_probe_index,
  input  logic [3:0]           fill_write_valid,
  input  logic [3:0][7:0]      fill_write_set,
  input  logic [3:0][55:0]     fill_write_entry,
  output logic                 fill_take,
  input  logic                 fill_stale,

  // In-flight table, L1 and L2
  output logic                 slot_cam_valid,
  output logic [33:0]          slot_cam_hpn,
  output logic [33:0]          slot_cam_hpn_next,
  output logic                 slot_direct_valid,
  output logic [SLOT_BITS-1:0] slot_direct_slot,
  output logic                 slot_l1_lookup,
  output logic                 slot_l1_migrate,
  output logic [SLOT_BITS-1:0] slot_l1_slot,
  input  logic                 slot_l2_hit,
  input  logic                 slot_available,
  input  logic [SLOT_BITS-1:0] slot_available_index,
  output logic                 slot_alloc_valid,
  output logic [SLOT_BITS-1:0] slot_alloc_slot,
  output logic [33:0]          slot_alloc_hpn,
  output logic [28:0]          slot_alloc_source,
  output logic [28:0]          slot_alloc_target,
  output logic [15:0]          slot_alloc_cookie,
  output logic                 slot_alloc_source_parity,
  output logic                 slot_alloc_target_parity,
  output logic                 slot_read_valid,
  output logic [5:0]           slot_read_line,

  // In-flight table, L3
  input  logic                 slot_l3_hit,
  input  logic [SLOT_BITS-1:0] slot_l3_slot,
  input  logic                 slot_l3_below,
  input  logic                 slot_l3_copied,
  input  logic                 slot_l3_copying,
  input  logic                 slot_l3_context,
  input  logic [28:0]          slot_l3_source,
  input  logic [28:0]          slot_l3_target,
  output logic                 bit_set_valid,
  output logic [SLOT_BITS-1:0] bit_set_slot,
  output logic [5:0]           bit_set_line,
  output logic                 row_clear_valid,
  output logic [SLOT_BITS-1:0] row_clear_slot,
  output logic                 slot_release_valid,
  output logic [SLOT_BITS-1:0] slot_release_slot,
  input  logic                 slot_release_parity,

  // Hold queue
  output logic                 hold_l2_valid,
  output logic [5:0]           hold_l2_line,
  input  logic                 hold_same_line,
  input  logic [4:0]           hold_free,
  output logic                 hold_write,
  output logic                 hold_write_context,
  output logic [5:0]           hold_write_line,
  output logic                 hold_write_request,
  output logic [15:0]          hold_write_tag,
  output logic [28:0]          hold_write_target,
  input  logic                 release_near_valid,
  input  logic                 release_near_write,
  input  logic [33:0]          release_near_addr,
  input  logic [15:0]          release_near_tag,
  output logic                 release_near_take,
  input  logic                 release_far_valid,
  input  logic                 release_far_write,
  input  logic [33:0]          release_far_addr,
  input  logic [15:0]          release_far_tag,
  output logic                 release_far_take,

  // Copier
  input  logic                 start_request,
  input  logic                 start_context,
  input  logic [SLOT_BITS-1:0] start_slot,
  output logic                 start_take,
  output logic                 start_done,
  output logic                 start_done_context,
  input  logic                 commit_request,
  input  logic                 commit_context,
  input  logic [SLOT_BITS-1:0] commit_slot,
  input  logic [33:0]          commit_hpn,
  input  logic [28:0]          commit_target,
  input  logic [15:0]          commit_cookie,
  output logic                 commit_take,
  output logic                 commit_done,
  output logic                 commit_done_context,
  output logic                 alloc_push,
  output logic [SLOT_BITS-1:0] alloc_slot,

  // Tier request queues
  output logic                 near_pipe_valid,
  output logic                 near_pipe_write,
  output logic [33:0]          near_pipe_addr,
  output logic [17:0]          near_pipe_tag,
  output logic [63:0]          near_pipe_wmask,
  output logic [63:0]          near_pipe_wentry,
  input  logic [3:0]           near_pipe_free,
  input  logic [7:0]           near_seq_in,
  input  logic [7:0]           near_seq_out,
  output logic                 far_pipe_valid,
  output logic                 far_pipe_write,
  output logic [33:0]          far_pipe_addr,
  output logic [17:0]          far_pipe_tag,
  output logic [63:0]          far_pipe_wmask,
  output logic [63:0]          far_pipe_wentry,
  input  logic [3:0]           far_pipe_free
);

  // ==========================================================================
  // Operations
  // ==========================================================================

  localparam logic [3:0] KIND_HOST    = 4'd0;
  localparam logic [3:0] KIND_REPLAY  = 4'd1;
  localparam logic [3:0] KIND_FETCH   = 4'd2;
  localparam logic [3:0] KIND_PROBE   = 4'd3;
  localparam logic [3:0] KIND_FILL    = 4'd4;
  localparam logic [3:0] KIND_MIGRATE = 4'd5;
  localparam logic [3:0] KIND_TABLE   = 4'd6;
  localparam logic [3:0] KIND_COMMIT  = 4'd7;
  localparam logic [3:0] KIND_START   = 4'd8;

  // L0 admits work only while both tier queues showed this many free entries in
  // the previous cycle, because up to six pushes, its own included, can land
  // before that count shows them.
  localparam int PIPE_MARGIN = 6;

  // The completion queue's free count is taken to lag a push by up to this many cycles.
  localparam int COMPLETION_LAG = 3;

  localparam logic [15:0] TABLE_WRITE_ID = 16'h0000;

  // A fetch carries its line address in hpn and its sequence in tag.
  typedef struct packed {
    logic                 valid;
    logic [3:0]           kind;
    logic [33:0]          hpn;
    logic [5:0]           line;
    logic                 write;
    logic [15:0]          tag;
    logic [2:0]           index;
    logic [SLOT_BITS-1:0] slot;
    logic                 context_id;
    logic [28:0]          source;
    logic [28:0]          target;
    logic [15:0]          cookie;
  } operation_t;

  operation_t l0_op;
  operation_t l1_op;
  operation_t l2_op;
  operation_t l3_op;

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  logic l1_host;
  logic l2_host;
  logic l3_host;
  logic l1_lookup;
  logic l2_lookup;
  logic l3_lookup;
  logic l1_serial;
  logic l2_serial;
  logic l3_serial;
  logic l1_reads_cache;
  logic l2_reads_cache;

  function automatic logic is_lookup(input logic valid, input logic [3:0] kind);
    is_lookup = valid && (kind == KIND_HOST || kind == KIND_REPLAY);
  endfunction

  function automatic logic is_serial(input logic valid, input logic [3:0] kind);
    is_serial = valid && (kind == KIND_MIGRATE || kind == KIND_TABLE
                       || kind == KIND_COMMIT  || kind == KIND_START);
  endfunction

  function automatic logic reads_cache(input logic valid, input logic [3:0] kind);
    reads_cache = valid && (kind == KIND_HOST  || kind == KIND_REPLAY
                         || kind == KIND_PROBE || kind == KIND_TABLE
                         || kind == KIND_COMMIT);
  endfunction

  assign l1_host        = l1_op.valid && (l1_op.kind == KIND_HOST);
  assign l2_host        = l2_op.valid && (l2_op.kind == KIND_HOST);
  assign l3_host        = l3_op.valid && (l3_op.kind == KIND_HOST);
  assign l1_lookup      = is_lookup(l1_op.valid, l1_op.kind);
  assign l2_lookup      = is_lookup(l2_op.valid, l2_op.kind);
  assign l3_lookup      = is_lookup(l3_op.valid, l3_op.kind);
  assign l1_serial      = is_serial(l1_op.valid, l1_op.kind);
  assign l2_serial      = is_serial(l2_op.valid, l2_op.kind);
  assign l3_serial      = is_serial(l3_op.valid, l3_op.kind);
  assign l1_reads_cache = reads_cache(l1_op.valid, l1_op.kind);
  assign l2_reads_cache = reads_cache(l2_op.valid, l2_op.kind);

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic       tier_ok;
  logic       bubble;
  logic [1:0] hosts_in_flight;
  logic [1:0] lookups_in_flight;
  logic       queues_ok;
  logic       replay_ok;
  logic [COMPLETION_LAG-1:0] completion_delay;
  logic [2:0] completions_unseen;
  logic       completion_room;
  logic       command_ok;
  logic       completion_waiting;

  // Registered tier stall
  always_ff @(posedge clk) begin
    if (rst) begin
      tier_ok <= 1'b0;
    end
    else begin
      tier_ok <= (near_pipe_free >= 4'(PIPE_MARGIN)) && (far_pipe_free >= 4'(PIPE_MARGIN));
    end
  end

  // A commit or table write in L2 owns the next L1 macro cycle for its cache update.
  always_ff @(posedge clk) begin
    if (rst) begin
      bubble <= 1'b0;
    end
    else begin
      bubble <= l2_op.valid && (l2_op.kind == KIND_TABLE || l2_op.kind == KIND_COMMIT);
    end
  end

  assign hosts_in_flight   = 2'(l1_host) + 2'(l2_host) + 2'(l3_host);
  assign lookups_in_flight = 2'(l1_lookup) + 2'(l2_lookup) + 2'(l3_lookup);

  assign replay_ok = tier_ok && (hold_free > 5'(lookups_in_flight));
  assign queues_ok = replay_ok && (miss_free > 4'(hosts_in_flight));

  // Commands and commits post completions, and pass L1 to L3 one at a time.
  always_comb begin
    completions_unseen = 3'(cpl_push);
    for (int i = 0; i < COMPLETION_LAG; i++) begin
      completions_unseen = completions_unseen + 3'(completion_delay[i]);
    end
  end

  assign completion_room = !completion_waiting && (cpl_free > 5'(completions_unseen));
  assign command_ok      = cmd_valid && completion_room
                        && ((cmd_op != OPCODE_MIGRATE) || slot_available);

  // ==========================================================================
  // L0 select
  // ==========================================================================

  logic       take_fill_write;
  logic       take_host;
  logic       take_command;
  logic       serial_free;

  // Migrate, table write, commit and start pass L1 to L3 one at a time.
  assign serial_free = !l1_serial && !l2_serial && !l3_serial;

  always_comb begin
    l0_op           = '0;
    fill_take       = 1'b0;
    take_fill_write = 1'b0;
    fetch_take      = 1'b0;
    replay_take     = 1'b0;
    commit_take     = 1'b0;
    start_take      = 1'b0;
    take_command    = 1'b0;
    take_host       = 1'b0;

    if (init_done && !bubble) begin
      if (fill_request) begin
        fill_take       = 1'b1;
        take_fill_write = !fill_probe;
        l0_op.valid     = 1'b1;
        l0_op.kind      = fill_probe ? KIND_PROBE : KIND_FILL;
        l0_op.hpn       = fill_probe_hpn;
        l0_op.index     = fill_probe_index;
      end
      else if (tier_ok && fetch_request) begin
        fetch_take      = 1'b1;
        l0_op.valid     = 1'b1;
        l0_op.kind      = KIND_FETCH;
        l0_op.hpn       = fetch_addr;
        l0_op.tag       = {13'd0, fetch_sequence};
      end
      else if (replay_ok && replay_request) begin
        replay_take     = 1'b1;
        l0_op.valid     = 1'b1;
        l0_op.kind      = KIND_REPLAY;
        l0_op.hpn       = replay_addr[45:12];
        l0_op.line      = replay_addr[11:6];
        l0_op.write     = replay_write;
        l0_op.tag       = replay_tag;
        l0_op.index     = replay_index;
      end
      else if (queues_ok && serial_free && completion_room && commit_request) begin
        commit_take      = 1'b1;
        l0_op.valid      = 1'b1;
        l0_op.kind       = KIND_COMMIT;
        l0_op.hpn        = commit_hpn;
        l0_op.slot       = commit_slot;
        l0_op.context_id = commit_context;
        l0_op.target     = commit_target;
        l0_op.cookie     = commit_cookie;
      end
      else if (queues_ok && serial_free && start_request) begin
        start_take       = 1'b1;
        l0_op.valid      = 1'b1;
        l0_op.kind       = KIND_START;
        l0_op.slot       = start_slot;
        l0_op.context_id = start_context;
      end
      else if (queues_ok && serial_free && command_ok) begin
        take_command     = 1'b1;
        l0_op.valid      = 1'b1;
        l0_op.kind       = (cmd_op == OPCODE_MIGRATE) ? KIND_MIGRATE : KIND_TABLE;
        l0_op.hpn        = cmd_hpn;
        l0_op.slot       = slot_available_index;
        l0_op.source     = cmd_src;
        l0_op.target     = cmd_dst;
        l0_op.cookie     = cmd_cookie;
      end
      else if (queues_ok && fifo_valid) begin
        take_host        = 1'b1;
        l0_op.valid      = 1'b1;
        l0_op.kind       = KIND_HOST;
        l0_op.hpn        = fifo_addr[45:12];
        l0_op.line       = fifo_addr[11:6];
        l0_op.write      = fifo_write;
        l0_op.tag        = fifo_tag;
      end
    end
  end

  assign fifo_pop = take_host;
  assign cmd_pop  = take_command;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic        l3_busy;
  logic [33:0] l2_table_addr;
  logic [33:0] l3_table_addr;
  logic [63:0] l3_table_mask;
  logic        l2_source_parity;
  logic        l2_target_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_op.valid <= 1'b0;
      l2_op.valid <= 1'b0;
      l3_op.valid <= 1'b0;
    end
    else begin
      l1_op.valid <= l0_op.valid;
      l2_op.valid <= l1_op.valid;
      l3_op.valid <= l2_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_op.kind       <= l0_op.kind;
    l1_op.hpn        <= l0_op.hpn;
    l1_op.line       <= l0_op.line;
    l1_op.write      <= l0_op.write;
    l1_op.tag        <= l0_op.tag;
    l1_op.index      <= l0_op.index;
    l1_op.slot       <= l0_op.slot;
    l1_op.context_id <= l0_op.context_id;
    l1_op.source     <= l0_op.source;
    l1_op.target     <= l0_op.target;
    l1_op.cookie     <= l0_op.cookie;

    l2_op.kind       <= l1_op.kind;
    l2_op.hpn        <= l1_op.hpn;
    l2_op.line       <= l1_op.line;
    l2_op.write      <= l1_op.write;
    l2_op.tag        <= l1_op.tag;
    l2_op.index      <= l1_op.index;
    l2_op.slot       <= l1_op.slot;
    l2_op.context_id <= l1_op.context_id;
    l2_op.source     <= l1_op.source;
    l2_op.target     <= l1_op.target;
    l2_op.cookie     <= l1_op.cookie;

    l3_op.kind       <= l2_op.kind;
    l3_op.hpn        <= l2_op.hpn;
    l3_op.line       <= l2_op.line;
    l3_op.write      <= l2_op.write;
    l3_op.tag        <= l2_op.tag;
    l3_op.index      <= l2_op.index;
    l3_op.slot       <= l2_op.slot;
    l3_op.context_id <= l2_op.context_id;
    l3_op.source     <= l2_op.source;
    l3_op.target     <= l2_op.target;
    l3_op.cookie     <= l2_op.cookie;

    // Descriptor parity is taken a stage early so the macro inputs stay on flops.
    l2_source_parity <= ^l1_op.source;
    l2_target_parity <= ^{l1_op.cookie, l1_op.target};

    l3_busy          <= slot_l2_hit;
    l2_table_addr    <= table_base + {3'd0, l1_op.hpn[33:3]};
    l3_table_addr    <= l2_table_addr;
    l3_table_mask    <= {56'd0, 8'hff} << {l2_op.hpn[2:0], 3'b000};
  end

  // ==========================================================================
  // L1 cache read and CAM
  // ==========================================================================

  assign cache_rd_valid    = l1_reads_cache;
  assign cache_rd_set      = l1_op.hpn[7:0];

  assign slot_cam_valid    = l1_op.valid && (l1_lookup || l1_op.kind == KIND_MIGRATE
                                                       || l1_op.kind == KIND_TABLE);
  assign slot_cam_hpn      = l1_op.hpn;
  assign slot_cam_hpn_next = l0_op.hpn;
  assign slot_direct_valid = l1_op.valid && (l1_op.kind == KIND_START);
  assign slot_direct_slot  = l1_op.slot;
  assign slot_l1_lookup    = l1_lookup;
  assign slot_l1_migrate   = l1_op.valid && (l1_op.kind == KIND_MIGRATE);
  assign slot_l1_slot      = l1_op.slot;

  // ==========================================================================
  // L2 compare, descriptor read and slot allocation
  // ==========================================================================

  assign cache_l2_valid    = l2_reads_cache;
  assign cache_l2_tag      = l2_op.hpn[33:8];

  assign miss_l2_valid     = l2_lookup;
  assign miss_l2_hpn       = l2_op.hpn;

  assign slot_alloc_valid  = l2_op.valid && (l2_op.kind == KIND_MIGRATE) && !slot_l2_hit;
  assign slot_alloc_slot   = l2_op.slot;
  assign slot_alloc_hpn    = l2_op.hpn;
  assign slot_alloc_source = l2_op.source;
  assign slot_alloc_target = l2_op.target;
  assign slot_alloc_cookie = l2_op.cookie;
  assign slot_alloc_source_parity = l2_source_parity;
  assign slot_alloc_target_parity = l2_target_parity;
  assign slot_read_valid   = (l2_lookup && slot_l2_hit) || (l2_op.valid && l2_op.kind == KIND_START);
  assign slot_read_line    = l2_op.line;

  assign hold_l2_valid     = l2_lookup && slot_l2_hit;
  assign hold_l2_line      = l2_op.line;

  // ==========================================================================
  // L3 decision
  // ==========================================================================

  logic        route_valid;
  logic        route_far;
  logic [33:0] route_addr;
  logic        route_write;
  logic [17:0] route_tag;
  logic        route_counts;
  logic        route_table;
  logic        update_valid;
  logic        touch_valid_d;
  logic [1:0]  touch_way_d;
  logic        completion_valid;
  logic [2:0]  completion_status;
  logic        miss_counted;
  logic        hold_counted;
  logic        commit_counted;
  logic [28:0] slot_frame;
  logic        target_path;
  logic        must_hold;

  assign target_path = slot_l3_below || slot_l3_copied;
  assign must_hold   = hold_same_line || (!target_path && slot_l3_copying);
  assign slot_frame  = (target_path || l3_op.write) ? slot_l3_target : slot_l3_source;

  always_comb begin
    route_valid        = 1'b0;
    route_far          = 1'b0;
    route_addr         = 34'd0;
    route_write        = 1'b0;
    route_tag          = 18'd0;
    route_counts       = 1'b0;
    route_table        = 1'b0;
    update_valid       = 1'b0;
    touch_valid_d      = 1'b0;
    touch_way_d        = cache_way;
    completion_valid   = 1'b0;
    completion_status  = STATUS_DONE;
    miss_counted       = 1'b0;
    hold_counted       = 1'b0;
    commit_counted     = 1'b0;

    miss_park          = 1'b0;
    miss_park_ready    = 1'b0;
    miss_replay_free   = 1'b0;
    miss_replay_wait   = 1'b0;
    miss_replay_ready  = 1'b0;
    miss_probe_valid   = 1'b0;
    miss_stale_valid   = 1'b0;
    hold_write         = 1'b0;
    bit_set_valid      = 1'b0;
    row_clear_valid    = 1'b0;
    slot_release_valid = 1'b0;
    start_done         = 1'b0;
    commit_done        = 1'b0;
    alloc_push         = 1'b0;

    if (l3_op.valid) begin
      case (l3_op.kind)
        KIND_HOST, KIND_REPLAY: begin
          if (l3_op.kind == KIND_HOST && miss_same_page) begin
            miss_park       = 1'b1;
            miss_park_ready = slot_l3_hit || cache_hit;
            miss_counted    = 1'b1;
          end
          else if (slot_l3_hit && must_hold) begin
            if (hold_free != 5'd0) begin
              hold_write       = 1'b1;
              hold_counted     = 1'b1;
              miss_replay_free = (l3_op.kind == KIND_REPLAY);
            end
            else if (l3_op.kind == KIND_HOST) begin
              miss_park       = 1'b1;
              miss_park_ready = 1'b1;
              miss_counted    = 1'b1;
            end
            else begin
              miss_replay_ready = 1'b1;
            end
          end
          else if (slot_l3_hit) begin
            route_valid      = 1'b1;
            route_far        = slot_frame[28];
            route_addr       = {slot_frame[27:0], l3_op.line};
            route_counts     = 1'b1;
            bit_set_valid    = l3_op.write && !slot_l3_below;
            miss_replay_free = (l3_op.kind == KIND_REPLAY);
          end
          else if (cache_hit) begin
            route_valid      = 1'b1;
            route_far        = cache_tier;
            route_addr       = {cache_frame, l3_op.line};
            route_counts     = 1'b1;
            touch_valid_d    = 1'b1;
            miss_replay_free = (l3_op.kind == KIND_REPLAY);
          end
          else if (l3_op.kind == KIND_HOST) begin
            miss_park        = 1'b1;
            miss_counted     = 1'b1;
          end
          else begin
            miss_replay_wait = 1'b1;
          end

          route_write = l3_op.write;
          route_tag   = {SOURCE_HOST, l3_op.tag};
        end

        KIND_FETCH: begin
          route_valid = 1'b1;
          route_addr  = l3_op.hpn;
          route_tag   = {SOURCE_TABLE, l3_op.tag};
        end

        KIND_PROBE: begin
          miss_probe_valid = 1'b1;
          touch_valid_d    = 1'b1;
          touch_way_d      = cache_hit ? cache_way : cache_victim;
        end

        KIND_MIGRATE: begin
          completion_valid  = l3_busy;
          completion_status = STATUS_BUSY;
          alloc_push        = !l3_busy;
          row_clear_valid   = !l3_busy;
        end

        KIND_TABLE, KIND_COMMIT: begin
          completion_valid = 1'b1;
          if (l3_op.kind == KIND_TABLE && l3_busy) begin
            completion_status = STATUS_BUSY;
          end
          else begin
            route_valid        = 1'b1;
            route_addr         = l3_table_addr;
            route_write        = 1'b1;
            route_tag          = {SOURCE_TABLE, TABLE_WRITE_ID};
            route_table        = 1'b1;
            update_valid       = cache_hit;
            miss_stale_valid   = 1'b1;
            slot_release_valid = (l3_op.kind == KIND_COMMIT);
            commit_done        = (l3_op.kind == KIND_COMMIT);
            commit_counted     = (l3_op.kind == KIND_COMMIT);
            if (l3_op.kind == KIND_COMMIT && slot_release_parity) begin
              completion_status = STATUS_PARITY;
            end
          end
        end

        KIND_START: begin
          start_done = 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // L3 decision fields
  assign miss_park_write     = l3_op.write;
  assign miss_park_tag       = l3_op.tag;
  assign miss_park_addr      = {l3_op.hpn, l3_op.line};
  assign miss_replay_index   = l3_op.index;
  assign miss_probe_index    = l3_op.index;
  assign miss_probe_way      = touch_way_d;
  assign miss_stale_hpn      = l3_op.hpn;
  assign hold_write_context  = slot_l3_context;
  assign hold_write_line     = l3_op.line;
  assign hold_write_request  = l3_op.write;
  assign hold_write_tag      = l3_op.tag;
  assign hold_write_target   = slot_l3_target;
  assign bit_set_slot        = slot_l3_slot;
  assign bit_set_line        = l3_op.line;
  assign row_clear_slot      = l3_op.slot;
  assign slot_release_slot   = l3_op.slot;
  assign start_done_context  = l3_op.context_id;
  assign commit_done_context = l3_op.context_id;
  assign alloc_slot          = l3_op.slot;

  // ==========================================================================
  // L4 tier registers
  // ==========================================================================

  logic        route_near_now;
  logic        route_far_now;
  logic        near_load;
  logic        far_load;
  logic        near_table;
  logic [63:0] near_table_mask;
  logic [28:0] near_table_target;

  assign route_near_now    = route_valid && !route_far;
  assign route_far_now     = route_valid && route_far;
  assign release_near_take = release_near_valid && !route_near_now && (near_pipe_free >= 4'd2);
  assign release_far_take  = release_far_valid  && !route_far_now  && (far_pipe_free  >= 4'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      near_pipe_valid <= 1'b0;
      far_pipe_valid  <= 1'b0;
    end
    else begin
      near_pipe_valid <= route_near_now || release_near_take;
      far_pipe_valid  <= route_far_now  || release_far_take;
    end
  end

  // The route decision settles late in the L3 cycle, so it steers only the
  // narrow fields, and the registers load on early terms. The fields are read
  // only while the valid is set.
  assign near_load = l3_op.valid || release_near_valid;
  assign far_load  = l3_op.valid || release_far_valid;

  always_ff @(posedge clk) begin
    if (near_load) begin
      if (route_near_now) begin
        near_pipe_write <= route_write;
        near_pipe_addr  <= route_addr;
        near_pipe_tag   <= route_tag;
      end
      else begin
        near_pipe_write <= release_near_write;
        near_pipe_addr  <= release_near_addr;
        near_pipe_tag   <= {SOURCE_HOST, release_near_tag};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (far_load) begin
      if (route_far_now) begin
        far_pipe_write <= route_write;
        far_pipe_addr  <= route_addr;
        far_pipe_tag   <= route_tag;
      end
      else begin
        far_pipe_write <= release_far_write;
        far_pipe_addr  <= release_far_addr;
        far_pipe_tag   <= {SOURCE_HOST, release_far_tag};
      end
    end
  end

  // Table write fields
  always_ff @(posedge clk) begin
    near_table        <= route_table;
    near_table_mask   <= l3_table_mask;
    near_table_target <= l3_op.target;
  end

  // Only a table write carries a byte mask and an entry; every other push
  // masks all bytes by its write bit. A table write always goes near.
  assign near_pipe_wmask  = near_table ? near_table_mask : {64{near_pipe_write}};
  assign near_pipe_wentry = near_table ? {35'd0, near_table_target} : 64'd0;
  assign far_pipe_wmask   = {64{far_pipe_write}};
  assign far_pipe_wentry  = 64'd0;

  // ==========================================================================
  // Cache write and touch registers
  // ==========================================================================

  logic [3:0]       write_valid;
  logic             write_from_fill;
  logic [3:0]       update_way;

  assign update_way = 4'b0001 << cache_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid       <= 4'd0;
      write_from_fill   <= 1'b0;
      cache_touch_valid <= 1'b0;
    end
    else begin
      write_from_fill   <= take_fill_write;
      cache_touch_valid <= touch_valid_d;
      if (take_fill_write) begin
        write_valid <= fill_write_valid;
      end
      else if (update_valid) begin
        write_valid <= update_way;
      end
      else begin
        write_valid <= 4'd0;
      end
    end
  end

  // An update writes the same set and entry on every way, so only its one way enable matters.
  always_ff @(posedge clk) begin
    if (take_fill_write) begin
      cache_wr_set   <= fill_write_set;
      cache_wr_entry <= fill_write_entry;
    end
    else if (update_valid) begin
      cache_wr_set   <= {4{l3_op.hpn[7:0]}};
      cache_wr_entry <= {4{1'b1, l3_op.hpn[33:8], l3_op.target}};
    end
  end

  always_ff @(posedge clk) begin
    cache_touch_set <= l3_op.hpn[7:0];
    cache_touch_way <= touch_way_d;
  end

  // The L3 bypass compares the written entry with the L3 tag. Both are known a
  // cycle early, so the compare is taken on the next write entry and the L2 tag.
  logic [3:0] fill_tag_match;
  logic [3:0] held_tag_match;
  logic       update_tag_match;

  for (genvar way = 0; way < 4; way++) begin : gen_tag_match
    assign fill_tag_match[way] = fill_write_entry[way][55]
                              && (fill_write_entry[way][54:29] == l2_op.hpn[33:8]);
    assign held_tag_match[way] = cache_wr_entry[way][55]
                              && (cache_wr_entry[way][54:29] == l2_op.hpn[33:8]);
  end

  assign update_tag_match = (l3_op.hpn[33:8] == l2_op.hpn[33:8]);

  always_ff @(posedge clk) begin
    if (take_fill_write) begin
      cache_wr_tag_match <= fill_tag_match;
    end
    else if (update_valid) begin
      cache_wr_tag_match <= {4{update_tag_match}};
    end
    else begin
      cache_wr_tag_match <= held_tag_match;
    end
  end

  // A fill whose line went stale after the write was selected must not land.
  assign cache_wr_valid = write_valid & {4{!(write_from_fill && fill_stale)}};

  // ==========================================================================
  // Completions and counters
  // ==========================================================================

  // A completion that has a table write is posted only once the near port
  // has taken that write, so that an mclk reset cannot undo a command that
  // software has seen complete. Its write is the queue request that brings
  // near_seq_out to the mark, one more than the requests counted into the
  // queue before it. L0 admits no commit or command while it waits, so
  // completions stay in the order decided.
  logic [7:0] completion_mark;
  logic       table_write_sent;

  assign table_write_sent = completion_waiting && (near_seq_out == completion_mark);

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_waiting <= 1'b0;
    end
    else if (route_table) begin
      completion_waiting <= 1'b1;
    end
    else if (table_write_sent) begin
      completion_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (route_table) begin
      completion_mark <= near_seq_in + 8'(near_pipe_valid) + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_push         <= 1'b0;
      count_host       <= 1'b0;
      count_miss       <= 1'b0;
      count_commit     <= 1'b0;
      completion_delay <= '0;
    end
    else begin
      cpl_push         <= (completion_valid && !route_table) || table_write_sent;
      count_host       <= route_counts || hold_counted;
      count_miss       <= miss_counted;
      count_commit     <= commit_counted;
      completion_delay <= {completion_delay[COMPLETION_LAG-2:0], cpl_push};
    end
  end

  always_ff @(posedge clk) begin
    if (completion_valid) begin
      cpl_status <= completion_status;
      cpl_cookie <= l3_op.cookie;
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
      assert (!(near_pipe_valid && near_pipe_free == 4'd0))
        else $error("lookup: push into a full near queue");
      assert (!(far_pipe_valid && far_pipe_free == 4'd0))
        else $error("lookup: push into a full far queue");
      assert (!(l3_host && (miss_park || hold_write) && (hold_free == 5'd0 || miss_free == 4'd0)))
        else $error("lookup: host request found no queue entry");
      assert (!(cache_rd_valid && (cache_wr_valid != 4'd0)))
        else $error("lookup: cache read and write in one macro cycle");
      assert (!(completion_valid && completion_waiting))
        else $error("lookup: completion decided while another waits for its table write");
    end
  end

endmodule
