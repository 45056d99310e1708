// ============================================================================
// pme_engine.sv
// Remap and migration engine on mclk
// ============================================================================

module pme_engine #(
  parameter int MIGRATIONS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         init_done,

  // Request FIFO
  input  logic         fifo_valid,
  input  logic         fifo_write,
  input  logic [15:0]  fifo_tag,
  input  logic [45:6]  fifo_addr,
  output logic         fifo_pop,

  // Registers
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [33:0]  cmd_hpn,
  input  logic [28:0]  cmd_src,
  input  logic [28:0]  cmd_dst,
  input  logic [15:0]  cmd_cookie,
  output logic         cmd_pop,
  output logic         cpl_push,
  output logic [2:0]   cpl_status,
  output logic [15:0]  cpl_cookie,
  input  logic [4:0]   cpl_free,
  input  logic [33:0]  table_base,
  output logic         count_host,
  output logic         count_miss,
  output logic         count_commit,
  output logic [6:0]   active_slots,
  output logic         parity_error,
  output logic [3:0]   cache_single_error,
  output logic [3:0]   cache_double_error,

  // Near tier
  output logic         near_pipe_valid,
  output logic         near_pipe_write,
  output logic [33:0]  near_pipe_addr,
  output logic [17:0]  near_pipe_tag,
  output logic [63:0]  near_pipe_wmask,
  output logic [63:0]  near_pipe_wentry,
  input  logic [3:0]   near_pipe_free,
  output logic         near_copy_valid,
  input  logic         near_copy_ready,
  output logic         near_copy_write,
  output logic [33:0]  near_copy_addr,
  output logic [17:0]  near_copy_tag,
  output logic [511:0] near_copy_wdata,
  input  logic [7:0]   near_seq_in,
  input  logic [7:0]   near_seq_out,
  input  logic [1:0]   near_copy_sent,
  input  logic         near_rsp_valid,
  input  logic [17:0]  near_rsp_tag,
  input  logic [511:0] near_rsp_data,
  output logic         near_rsp_taken,

  // Far tier
  output logic         far_pipe_valid,
  output logic         far_pipe_write,
  output logic [33:0]  far_pipe_addr,
  output logic [17:0]  far_pipe_tag,
  output logic [63:0]  far_pipe_wmask,
  output logic [63:0]  far_pipe_wentry,
  input  logic [3:0]   far_pipe_free,
  output logic         far_copy_valid,
  input  logic         far_copy_ready,
  output logic         far_copy_write,
  output logic [33:0]  far_copy_addr,
  output logic [17:0]  far_copy_tag,
  output logic [511:0] far_copy_wdata,
  input  logic [7:0]   far_seq_in,
  input  logic [7:0]   far_seq_out,
  input  logic [1:0]   far_copy_sent,
  input  logic         far_rsp_valid,
  input  logic [17:0]  far_rsp_tag,
  input  logic [511:0] far_rsp_data,
  output logic         far_rsp_taken
);

  localparam int SLOT_BITS = $clog2(MIGRATIONS);

  // ==========================================================================
  // Remap cache
  // ==========================================================================

  logic            cache_rd_valid;
  logic [7:0]      cache_rd_set;
  logic            cache_l2_valid;
  logic [25:0]     cache_l2_tag;
  logic            cache_hit;
  logic [1:0]      cache_way;
  logic            cache_tier;
  logic [27:0]     cache_frame;
  logic [1:0]      cache_victim;
  logic [3:0]      cache_bad;
  logic [3:0]      cache_wr_valid;
  logic [3:0][7:0] cache_wr_set;
  logic [3:0][55:0] cache_wr_entry;
  logic [3:0]      cache_wr_tag_match;
  logic            cache_touch_valid;
  logic [7:0]      cache_touch_set;
  logic [1:0]      cache_touch_way;

  pme_remap_cache u_cache (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .rd_valid    (cache_rd_valid),
    .rd_set      (cache_rd_set),
    .l2_valid    (cache_l2_valid),
    .l2_tag      (cache_l2_tag),
    .l3_hit      (cache_hit),
    .l3_way      (cache_way),
    .l3_tier     (cache_tier),
    .l3_frame    (cache_frame),
    .l3_victim   (cache_victim),
    .l3_bad      (cache_bad),
    .l4_single_error (cache_single_error),
    .l4_double_error (cache_double_error),
    .wr_valid    (cache_wr_valid),
    .wr_set0     (cache_wr_set[0]),
    .wr_set1     (cache_wr_set[1]),
    .wr_set2     (cache_wr_set[2]),
    .wr_set3     (cache_wr_set[3]),
    .wr_entry0   (cache_wr_entry[0]),
    .wr_entry1   (cache_wr_entry[1]),
    .wr_entry2   (cache_wr_entry[2]),
    .wr_entry3   (cache_wr_entry[3]),
    .wr_tag_match (cache_wr_tag_match),
    .touch_valid (cache_touch_valid),
    .touch_set   (cache_touch_set),
    .touch_way   (cache_touch_way)
  );

  // ==========================================================================
  // Miss queue
  // ==========================================================================

  logic            miss_l2_valid;
  logic [33:0]     miss_l2_hpn;
  logic            miss_same_page;
  logic [3:0]      miss_free;
  logic            miss_park;
  logic            miss_park_ready;
  logic            miss_park_write;
  logic [15:0]     miss_park_tag;
  logic [45:6]     miss_park_addr;
  logic            miss_replay_free;
  logic            miss_replay_wait;
  logic            miss_replay_ready;
  logic [2:0]      miss_replay_index;
  logic            miss_probe_valid;
  logic [2:0]      miss_probe_index;
  logic [1:0]      miss_probe_way;
  logic            miss_stale_valid;
  logic [33:0]     miss_stale_hpn;
  logic            replay_request;
  logic [2:0]      replay_index;
  logic            replay_write;
  logic [15:0]     replay_tag;
  logic [45:6]     replay_addr;
  logic            replay_take;
  logic            fetch_request;
  logic [33:0]     fetch_addr;
  logic [2:0]      fetch_sequence;
  logic            fetch_take;
  logic            fill_request;
  logic            fill_probe;
  logic [33:0]     fill_probe_hpn;
  logic [2:0]      fill_probe_index;
  logic [3:0]      fill_write_valid;
  logic [3:0][7:0] fill_write_set;
  logic [3:0][55:0] fill_write_entry;
  logic            fill_take;
  logic            fill_stale;
  logic            miss_rsp_taken;

  pme_miss_queue u_miss (
    .clk               (clk),
    .rst               (rst),
    .table_base        (table_base),
    .l2_valid          (miss_l2_valid),
    .l2_hpn            (miss_l2_hpn),
    .same_page         (miss_same_page),
    .free_count        (miss_free),
    .park              (miss_park),
    .park_ready        (miss_park_ready),
    .park_write        (miss_park_write),
    .park_tag          (miss_park_tag),
    .park_addr         (miss_park_addr),
    .replay_free       (miss_replay_free),
    .replay_wait       (miss_replay_wait),
    .replay_ready      (miss_replay_ready),
    .replay_done_index (miss_replay_index),
    .probe_valid       (miss_probe_valid),
    .probe_index       (miss_probe_index),
    .probe_way         (miss_probe_way),
    .stale_valid       (miss_stale_valid),
    .stale_hpn         (miss_stale_hpn),
    .replay_request    (replay_request),
    .replay_index      (replay_index),
    .replay_write      (replay_write),
    .replay_tag        (replay_tag),
    .replay_addr       (replay_addr),
    .replay_take       (replay_take),
    .fetch_request     (fetch_request),
    .fetch_addr        (fetch_addr),
    .fetch_sequence    (fetch_sequence),
    .fetch_take        (fetch_take),
    .fill_request      (fill_request),
    .fill_probe        (fill_probe),
    .fill_probe_hpn    (fill_probe_hpn),
    .fill_probe_index  (fill_probe_index),
    .fill_write_valid  (fill_write_valid),
    .fill_write_set    (fill_write_set),
    .fill_write_entry  (fill_write_entry),
    .fill_take         (fill_take),
    .fill_stale        (fill_stale),
    .rsp_valid         (near_rsp_valid),
    .rsp_tag           (near_rsp_tag),
    .rsp_data          (near_rsp_data),
    .rsp_taken         (miss_rsp_taken)
  );

  // ==========================================================================
  // In-flight table
  // ==========================================================================

  logic                      slot_cam_valid;
  logic [33:0]               slot_cam_hpn;
  logic [33:0]               slot_cam_hpn_next;
  logic                      slot_direct_valid;
  logic [SLOT_BITS-1:0]      slot_direct_slot;
  logic                      slot_l1_lookup;
  logic                      slot_l1_migrate;
  logic [SLOT_BITS-1:0]      slot_l1_slot;
  logic                      slot_l2_hit;
  logic                      slot_l2_context_hit;
  logic                      slot_l2_context;
  logic                      slot_available;
  logic [SLOT_BITS-1:0]      slot_available_index;
  logic                      slot_alloc_valid;
  logic [SLOT_BITS-1:0]      slot_alloc_slot;
  logic [33:0]               slot_alloc_hpn;
  logic [28:0]               slot_alloc_source;
  logic [28:0]               slot_alloc_target;
  logic [15:0]               slot_alloc_cookie;
  logic                      slot_alloc_source_parity;
  logic                      slot_alloc_target_parity;
  logic                      slot_read_valid;
  logic [5:0]                slot_read_line;
  logic                      slot_l3_hit;
  logic [SLOT_BITS-1:0]      slot_l3_slot;
  logic                      slot_l3_below;
  logic                      slot_l3_copied;
  logic                      slot_l3_copying;
  logic                      slot_l3_context;
  logic [33:0]               slot_l3_hpn;
  logic [28:0]               slot_l3_source;
  logic [28:0]               slot_l3_target;
  logic [15:0]               slot_l3_cookie;
  logic [63:0]               slot_l3_row;
  logic                      bit_set_valid;
  logic [SLOT_BITS-1:0]      bit_set_slot;
  logic [5:0]                bit_set_line;
  logic                      row_clear_valid;
  logic [SLOT_BITS-1:0]      row_clear_slot;
  logic                      slot_release_valid;
  logic [SLOT_BITS-1:0]      slot_release_slot;
  logic                      slot_release_parity;

  logic [1:0]                context_active;
  logic [1:0][SLOT_BITS-1:0] context_slot;
  logic [1:0][6:0]           context_examine;
  logic [1:0][6:0]           context_pointer;
  logic [1:0]                context_advance;
  logic [1:0]                context_holding;

  pme_inflight #(
    .MIGRATIONS (MIGRATIONS)
  ) u_inflight (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cam_valid           (slot_cam_valid),
    .cam_hpn             (slot_cam_hpn),
    .cam_hpn_next        (slot_cam_hpn_next),
    .direct_valid        (slot_direct_valid),
    .direct_slot         (slot_direct_slot),
    .l1_lookup           (slot_l1_lookup),
    .l1_migrate          (slot_l1_migrate),
    .l1_slot             (slot_l1_slot),
    .l2_hit              (slot_l2_hit),
    .l2_context_hit      (slot_l2_context_hit),
    .l2_context          (slot_l2_context),
    .available           (slot_available),
    .available_index     (slot_available_index),
    .active_slots        (active_slots),
    .alloc_valid         (slot_alloc_valid),
    .alloc_slot          (slot_alloc_slot),
    .alloc_hpn           (slot_alloc_hpn),
    .alloc_source        (slot_alloc_source),
    .alloc_target        (slot_alloc_target),
    .alloc_cookie        (slot_alloc_cookie),
    .alloc_source_parity (slot_alloc_source_parity),
    .alloc_target_parity (slot_alloc_target_parity),
    .read_valid          (slot_read_valid),
    .read_line           (slot_read_line),
    .l3_hit              (slot_l3_hit),
    .l3_slot             (slot_l3_slot),
    .l3_below            (slot_l3_below),
    .l3_copied           (slot_l3_copied),
    .l3_copying          (slot_l3_copying),
    .l3_context          (slot_l3_context),
    .l3_hpn              (slot_l3_hpn),
    .l3_source           (slot_l3_source),
    .l3_target           (slot_l3_target),
    .l3_cookie           (slot_l3_cookie),
    .l3_row              (slot_l3_row),
    .bit_set_valid       (bit_set_valid),
    .bit_set_slot        (bit_set_slot),
    .bit_set_line        (bit_set_line),
    .row_clear_valid     (row_clear_valid),
    .row_clear_slot      (row_clear_slot),
    .release_valid       (slot_release_valid),
    .release_slot        (slot_release_slot),
    .release_parity      (slot_release_parity),
    .parity_error        (parity_error),
    .context_active      (context_active),
    .context_slot        (context_slot),
    .context_examine     (context_examine),
    .context_advance     (context_advance)
  );

  // ==========================================================================
  // Hold queue
  // ==========================================================================

  logic                 hold_l2_valid;
  logic [5:0]           hold_l2_line;
  logic                 hold_same_line;
  logic [4:0]           hold_free;
  logic                 hold_write;
  logic                 hold_write_context;
  logic [5:0]           hold_write_line;
  logic                 hold_write_request;
  logic [15:0]          hold_write_tag;
  logic [28:0]          hold_write_target;
  logic                 release_near_valid;
  logic                 release_near_write;
  logic [33:0]          release_near_addr;
  logic [15:0]          release_near_tag;
  logic                 release_near_take;
  logic                 release_far_valid;
  logic                 release_far_write;
  logic [33:0]          release_far_addr;
  logic [15:0]          release_far_tag;
  logic                 release_far_take;

  pme_hold_queue #(
    .MIGRATIONS (MIGRATIONS)
  ) u_hold (
    .clk                (clk),
    .rst                (rst),
    .l2_valid           (hold_l2_valid && slot_l2_context_hit),
    .l2_context         (slot_l2_context),
    .l2_line            (hold_l2_line),
    .same_line          (hold_same_line),
    .free_count         (hold_free),
    .write              (hold_write),
    .write_context      (hold_write_context),
    .write_line         (hold_write_line),
    .write_request      (hold_write_request),
    .write_tag          (hold_write_tag),
    .write_target       (hold_write_target),
    .context_pointer    (context_pointer),
    .context_holding    (context_holding),
    .release_near_valid (release_near_valid),
    .release_near_write (release_near_write),
    .release_near_addr  (release_near_addr),
    .release_near_tag   (release_near_tag),
    .release_near_take  (release_near_take),
    .release_far_valid  (release_far_valid),
    .release_far_write  (release_far_write),
    .release_far_addr   (release_far_addr),
    .release_far_tag    (release_far_tag),
    .release_far_take   (release_far_take)
  );

  // ==========================================================================
  // Copier
  // ==========================================================================

  logic                 alloc_push;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic                 start_request;
  logic                 start_context;
  logic [SLOT_BITS-1:0] start_slot;
  logic                 start_take;
  logic                 start_done;
  logic                 start_done_context;
  logic                 commit_request;
  logic                 commit_context;
  logic [SLOT_BITS-1:0] commit_slot;
  logic [33:0]          commit_hpn;
  logic [28:0]          commit_target;
  logic [15:0]          commit_cookie;
  logic                 commit_take;
  logic                 commit_done;
  logic                 commit_done_context;
  logic                 copy_near_rsp_taken;
  logic                 copy_far_rsp_taken;

  pme_copier #(
    .MIGRATIONS (MIGRATIONS)
  ) u_copier (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .alloc_push          (alloc_push),
    .alloc_slot          (alloc_slot),
    .start_request       (start_request),
    .start_context       (start_context),
    .start_slot          (start_slot),
    .start_take          (start_take),
    .start_done          (start_done),
    .start_done_context  (start_done_context),
    .start_hpn           (slot_l3_hpn),
    .start_source        (slot_l3_source),
    .start_target        (slot_l3_target),
    .start_cookie        (slot_l3_cookie),
    .start_row           (slot_l3_row),
    .commit_request      (commit_request),
    .commit_context      (commit_context),
    .commit_slot         (commit_slot),
    .commit_hpn          (commit_hpn),
    .commit_target       (commit_target),
    .commit_cookie       (commit_cookie),
    .commit_take         (commit_take),
    .commit_done         (commit_done),
    .commit_done_context (commit_done_context),
    .bit_set_valid       (bit_set_valid),
    .bit_set_slot        (bit_set_slot),
    .bit_set_line        (bit_set_line),
    .context_holding     (context_holding),
    .context_active      (context_active),
    .context_slot        (context_slot),
    .context_examine     (context_examine),
    .context_pointer     (context_pointer),
    .context_advance     (context_advance),
    .near_copy_valid     (near_copy_valid),
    .near_copy_ready     (near_copy_ready),
    .near_copy_write     (near_copy_write),
    .near_copy_addr      (near_copy_addr),
    .near_copy_tag       (near_copy_tag),
    .near_copy_wdata     (near_copy_wdata),
    .near_seq_in         (near_seq_in),
    .near_seq_out        (near_seq_out),
    .near_copy_sent      (near_copy_sent),
    .near_rsp_valid      (near_rsp_valid),
    .near_rsp_tag        (near_rsp_tag),
    .near_rsp_data       (near_rsp_data),
    .near_rsp_taken      (copy_near_rsp_taken),
    .far_copy_valid      (far_copy_valid),
    .far_copy_ready      (far_copy_ready),
    .far_copy_write      (far_copy_write),
    .far_copy_addr       (far_copy_addr),
    .far_copy_tag        (far_copy_tag),
    .far_copy_wdata      (far_copy_wdata),
    .far_seq_in          (far_seq_in),
    .far_seq_out         (far_seq_out),
    .far_copy_sent       (far_copy_sent),
    .far_rsp_valid       (far_rsp_valid),
    .far_rsp_tag         (far_rsp_tag),
    .far_rsp_data        (far_rsp_data),
    .far_rsp_taken       (copy_far_rsp_taken)
  );

  assign near_rsp_taken = miss_rsp_taken || copy_near_rsp_taken;
  assign far_rsp_taken  = copy_far_rsp_taken;

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  pme_lookup #(
    .MIGRATIONS (MIGRATIONS)
  ) u_lookup (
    .clk                      (clk),
    .rst                      (rst),
    .init_done                (init_done),
    .fifo_valid               (fifo_valid),
    .fifo_write               (fifo_write),
    .fifo_tag                 (fifo_tag),
    .fifo_addr                (fifo_addr),
    .fifo_pop                 (fifo_pop),
    .cmd_valid                (cmd_valid),
    .cmd_op                   (cmd_op),
    .cmd_hpn                  (cmd_hpn),
    .cmd_src                  (cmd_src),
    .cmd_dst                  (cmd_dst),
    .cmd_cookie               (cmd_cookie),
    .cmd_pop                  (cmd_pop),
    .cpl_push                 (cpl_push),
    .cpl_status               (cpl_status),
    .cpl_cookie               (cpl_cookie),
    .cpl_free                 (cpl_free),
    .table_base               (table_base),
    .count_host               (count_host),
    .count_miss               (count_miss),
    .count_commit             (count_commit),
    .cache_rd_valid           (cache_rd_valid),
    .cache_rd_set             (cache_rd_set),
    .cache_l2_valid           (cache_l2_valid),
    .cache_l2_tag             (cache_l2_tag),
    .cache_hit                (cache_hit),
    .cache_way                (cache_way),
    .cache_tier               (cache_tier),
    .cache_frame              (cache_frame),
    .cache_victim             (cache_victim),
    .cache_wr_valid           (cache_wr_valid),
    .cache_wr_set             (cache_wr_set),
    .cache_wr_entry           (cache_wr_entry),
    .cache_wr_tag_match       (cache_wr_tag_match),
    .cache_touch_valid        (cache_touch_valid),
    .cache_touch_set          (cache_touch_set),
    .cache_touch_way          (cache_touch_way),
    .miss_l2_valid            (miss_l2_valid),
    .miss_l2_hpn              (miss_l2_hpn),
    .miss_same_page           (miss_same_page),
    .miss_free                (miss_free),
    .miss_park                (miss_park),
    .miss_park_ready          (miss_park_ready),
    .miss_park_write          (miss_park_write),
    .miss_park_tag            (miss_park_tag),
    .miss_park_addr           (miss_park_addr),
    .miss_replay_free         (miss_replay_free),
    .miss_replay_wait         (miss_replay_wait),
    .miss_replay_ready        (miss_replay_ready),
    .miss_replay_index        (miss_replay_index),
    .miss_probe_valid         (miss_probe_valid),
    .miss_probe_index         (miss_probe_index),
    .miss_probe_way           (miss_probe_way),
    .miss_stale_valid         (miss_stale_valid),
    .miss_stale_hpn           (miss_stale_hpn),
    .replay_request           (replay_request),
    .replay_index             (replay_index),
    .replay_write             (replay_write),
    .replay_tag               (replay_tag),
    .replay_addr              (replay_addr),
    .replay_take              (replay_take),
    .fetch_request            (fetch_request),
    .fetch_addr               (fetch_addr),
    .fetch_sequence           (fetch_sequence),
    .fetch_take               (fetch_take),
    .fill_request             (fill_request),
    .fill_probe               (fill_probe),
    .fill_probe_hpn           (fill_probe_hpn),
    .fill_probe_index         (fill_probe_index),
    .fill_write_valid         (fill_write_valid),
    .fill_write_set           (fill_write_set),
    .fill_write_entry         (fill_write_entry),
    .fill_take                (fill_take),
    .fill_stale               (fill_stale),
    .slot_cam_valid           (slot_cam_valid),
    .slot_cam_hpn             (slot_cam_hpn),
    .slot_cam_hpn_next        (slot_cam_hpn_next),
    .slot_direct_valid        (slot_direct_valid),
    .slot_direct_slot         (slot_direct_slot),
    .slot_l1_lookup           (slot_l1_lookup),
    .slot_l1_migrate          (slot_l1_migrate),
    .slot_l1_slot             (slot_l1_slot),
    .slot_l2_hit              (slot_l2_hit),
    .slot_available           (slot_available),
    .slot_available_index     (slot_available_index),
    .slot_alloc_valid         (slot_alloc_valid),
    .slot_alloc_slot          (slot_alloc_slot),
    .slot_alloc_hpn           (slot_alloc_hpn),
    .slot_alloc_source        (slot_alloc_source),
    .slot_alloc_target        (slot_alloc_target),
    .slot_alloc_cookie        (slot_alloc_cookie),
    .slot_alloc_source_parity (slot_alloc_source_parity),
    .slot_alloc_target_parity (slot_alloc_target_parity),
    .slot_read_valid          (slot_read_valid),
    .slot_read_line           (slot_read_line),
    .slot_l3_hit              (slot_l3_hit),
    .slot_l3_slot             (slot_l3_slot),
    .slot_l3_below            (slot_l3_below),
    .slot_l3_copied           (slot_l3_copied),
    .slot_l3_copying          (slot_l3_copying),
    .slot_l3_context          (slot_l3_context),
    .slot_l3_source           (slot_l3_source),
    .slot_l3_target           (slot_l3_target),
    .bit_set_valid            (bit_set_valid),
    .bit_set_slot             (bit_set_slot),
    .bit_set_line             (bit_set_line),
    .row_clear_valid          (row_clear_valid),
    .row_clear_slot           (row_clear_slot),
    .slot_release_valid       (slot_release_valid),
    .slot_release_slot        (slot_release_slot),
    .slot_release_parity      (slot_release_parity),
    .hold_l2_valid            (hold_l2_valid),
    .hold_l2_line             (hold_l2_line),
    .hold_same_line           (hold_same_line),
    .hold_free                (hold_free),
    .hold_write               (hold_write),
    .hold_write_context       (hold_write_context),
    .hold_write_line          (hold_write_line),
    .hold_write_request       (hold_write_request),
    .hold_write_tag           (hold_write_tag),
    .hold_write_target        (hold_write_target),
    .release_near_valid       (release_near_valid),
    .release_near_write       (release_near_write),
    .release_near_addr        (release_near_addr),
    .release_near_tag         (release_near_tag),
    .release_near_take        (release_near_take),
    .release_far_valid        (release_far_valid),
    .release_far_write        (release_far_write),
    .release_far_addr         (release_far_addr),
    .release_far_tag          (release_far_tag),
    .release_far_take         (release_far_take),
    .start_request            (start_request),
    .start_context            (start_context),
    .start_slot               (start_slot),
    .start_take               (start_take),
    .start_done               (start_done),
    .start_done_context       (start_done_context),
    .commit_request           (commit_request),
    .commit_context           (commit_context),
    .commit_slot              (commit_slot),
    .commit_hpn               (commit_hpn),
    .commit_target            (commit_target),
    .commit_cookie            (commit_cookie),
    .commit_take              (commit_take),
    .commit_done              (commit_done),
    .commit_done_context      (commit_done_context),
    .alloc_push               (alloc_push),
    .alloc_slot               (alloc_slot),
    .near_pipe_valid          (near_pipe_valid),
    .near_pipe_write          (near_pipe_write),
    .near_pipe_addr           (near_pipe_addr),
    .near_pipe_tag            (near_pipe_tag),
    .near_pipe_wmask          (near_pipe_wmask),
    .near_pipe_wentry         (near_pipe_wentry),
    .near_pipe_free           (near_pipe_free),
    .near_seq_in              (near_seq_in),
    .near_seq_out             (near_seq_out),
    .far_pipe_valid           (far_pipe_valid),
    .far_pipe_write           (far_pipe_write),
    .far_pipe_addr            (far_pipe_addr),
    .far_pipe_tag             (far_pipe_tag),
    .far_pipe_wmask           (far_pipe_wmask),
    .far_pipe_wentry          (far_pipe_wentry),
    .far_pipe_free            (far_pipe_free)
  );

endmodule
