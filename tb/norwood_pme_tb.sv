// ==============================================================================
// norwood_pme_tb.sv : self-checking top-level testbench of Norwood-PME
// ==============================================================================

// The probes reach inside the design, so they are left out of the sign-off
// bench and built only for the probe runs (BENCH_PROBES).
`ifdef BENCH_PROBES
`include "pme_probes.svh"
`endif

module norwood_pme_tb;

  import pme_ref_pkg::*;

  // ----------------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------------

  logic         mclk;
  logic         cclk;
  logic         hclk;
  logic         scan_clk;
  logic         mclk_rst_n;
  logic         cclk_rst_n;
  logic         hclk_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         host_req_valid;
  logic         host_req_ready;
  logic         host_req_write;
  logic [15:0]  host_req_tag;
  logic [45:0]  host_req_addr;

  logic         near_req_valid;
  logic         near_req_ready;
  logic         near_req_write;
  logic [33:0]  near_req_addr;
  logic [17:0]  near_req_tag;
  logic [63:0]  near_req_wmask;
  logic [511:0] near_req_wdata;
  logic         near_rsp_valid;
  logic         near_rsp_ready;
  logic [17:0]  near_rsp_tag;
  logic [511:0] near_rsp_data;

  logic         far_req_valid;
  logic         far_req_ready;
  logic         far_req_write;
  logic [33:0]  far_req_addr;
  logic [17:0]  far_req_tag;
  logic [63:0]  far_req_wmask;
  logic [511:0] far_req_wdata;
  logic         far_rsp_valid;
  logic         far_rsp_ready;
  logic [17:0]  far_rsp_tag;
  logic [511:0] far_rsp_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // ----------------------------------------------------------------------------
  // Design and bench models
  // ----------------------------------------------------------------------------

  norwood_pme dut (
    .mclk           (mclk),
    .cclk           (cclk),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .mclk_rst_n     (mclk_rst_n),
    .cclk_rst_n     (cclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_tag   (host_req_tag),
    .host_req_addr  (host_req_addr),
    .near_req_valid (near_req_valid),
    .near_req_ready (near_req_ready),
    .near_req_write (near_req_write),
    .near_req_addr  (near_req_addr),
    .near_req_tag   (near_req_tag),
    .near_req_wmask (near_req_wmask),
    .near_req_wdata (near_req_wdata),
    .near_rsp_valid (near_rsp_valid),
    .near_rsp_ready (near_rsp_ready),
    .near_rsp_tag   (near_rsp_tag),
    .near_rsp_data  (near_rsp_data),
    .far_req_valid  (far_req_valid),
    .far_req_ready  (far_req_ready),
    .far_req_write  (far_req_write),
    .far_req_addr   (far_req_addr),
    .far_req_tag    (far_req_tag),
    .far_req_wmask  (far_req_wmask),
    .far_req_wdata  (far_req_wdata),
    .far_rsp_valid  (far_rsp_valid),
    .far_rsp_ready  (far_rsp_ready),
    .far_rsp_tag    (far_rsp_tag),
    .far_rsp_data   (far_rsp_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  pme_host_driver u_host (
    .hclk           (hclk),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_write (host_req_write),
    .host_req_tag   (host_req_tag),
    .host_req_addr  (host_req_addr)
  );

  pme_tier_memory #(.TIER(1'b0)) u_near (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .req_valid (near_req_valid),
    .req_ready (near_req_ready),
    .req_write (near_req_write),
    .req_addr  (near_req_addr),
    .req_tag   (near_req_tag),
    .req_wmask (near_req_wmask),
    .req_wdata (near_req_wdata),
    .rsp_valid (near_rsp_valid),
    .rsp_ready (near_rsp_ready),
    .rsp_tag   (near_rsp_tag),
    .rsp_data  (near_rsp_data)
  );

  pme_tier_memory #(.TIER(1'b1)) u_far (
    .clk       (mclk),
    .rst_n     (mclk_rst_n),
    .req_valid (far_req_valid),
    .req_ready (far_req_ready),
    .req_write (far_req_write),
    .req_addr  (far_req_addr),
    .req_tag   (far_req_tag),
    .req_wmask (far_req_wmask),
    .req_wdata (far_req_wdata),
    .rsp_valid (far_rsp_valid),
    .rsp_ready (far_rsp_ready),
    .rsp_tag   (far_rsp_tag),
    .rsp_data  (far_rsp_data)
  );

  pme_axi_master u_axi (
    .cclk        (cclk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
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
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  pme_port_checker u_checker (
    .mclk           (mclk),
    .cclk           (cclk),
    .hclk           (hclk),
    .mclk_rst_n     (mclk_rst_n),
    .cclk_rst_n     (cclk_rst_n),
    .hclk_rst_n     (hclk_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .near_req_valid (near_req_valid),
    .near_req_write (near_req_write),
    .near_req_tag   (near_req_tag),
    .near_req_addr  (near_req_addr),
    .near_req_wmask (near_req_wmask),
    .near_req_wdata (near_req_wdata),
    .near_rsp_ready (near_rsp_ready),
    .far_req_valid  (far_req_valid),
    .far_req_write  (far_req_write),
    .far_req_tag    (far_req_tag),
    .far_req_addr   (far_req_addr),
    .far_req_wmask  (far_req_wmask),
    .far_req_wdata  (far_req_wdata),
    .far_rsp_ready  (far_rsp_ready),
    .axi_awready    (axi_awready),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_arready    (axi_arready),
    .axi_rvalid     (axi_rvalid)
  );

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------

  // A hit that meets no contention raises req_valid at the sixth mclk edge
  // after the edge that loads its header into the FIFO head register, and the
  // head loads by the fifth mclk edge after the hclk handshake. The ports see
  // the sum, so every such hit rises by the eleventh mclk edge after its
  // handshake and is accepted by the twelfth. The probe runs also check the
  // six edges from the FIFO head.
  localparam int HIT_EDGES         = 6;
  localparam int HEAD_EDGES        = 5;
  localparam int RISE_EDGES        = HEAD_EDGES + HIT_EDGES;
  localparam int HANDSHAKE_BOUND   = RISE_EDGES + 1;

  // Quiet cycles needed ahead of a header for its latency to count
  localparam int QUIET_CYCLES      = 16;

  // Closest approach of an hclk rising edge to an mclk rising edge
  localparam real EDGE_MARGIN_PS   = 10.0;

  localparam real RESET_MINIMUM_NS = 20.0;

  string        test_name;
  int unsigned  seed;
  real          mclk_period_ps;
  real          hclk_period_ps;
  real          hclk_phase_ps;
  bit           clocks_running;
  longint       watchdog_cycles;
  longint       minimum_checks;
  bit           counters_known;
  int unsigned  migrations_capacity;
  pme_random    random;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  // Every edge is placed at a whole picosecond counted from one origin, so the
  // phase of hclk against mclk never drifts. A delay of half an 833.33 ps
  // period rounds to 417 ps, and the drift that this gave put an hclk edge
  // exactly on an mclk edge every 417 ns, where the outcome depended on the
  // simulator's order of events.
  //
  // With the first mclk rising edge at time 0, mclk rises at k T_m, cclk with
  // every second of those edges from the first, and hclk at hclk_phase_ps
  // plus k T_h.

  function automatic longint mclk_rise_ps(longint index);
    return longint'(real'(index) * mclk_period_ps);
  endfunction

  function automatic longint hclk_rise_ps(longint index);
    return longint'(hclk_phase_ps + real'(index) * hclk_period_ps);
  endfunction

  // Each clock process keeps its own time in picoseconds from the start
  task automatic wait_until_ps(ref longint elapsed, input longint target);
    #(real'(target - elapsed) * 1ps);
    elapsed = target;
  endtask

  // cclk toggles on every mclk rising edge, so both come from one process
  initial begin
    longint elapsed;
    longint offset;
    mclk = 1'b0;
    cclk = 1'b0;
    elapsed = 0;
    wait (clocks_running);
    offset = longint'(mclk_period_ps / 2.0);
    for (longint index = 0; ; index++) begin
      wait_until_ps(elapsed, mclk_rise_ps(index) + offset);
      model.mclk_cycle++;
      mclk = 1'b1;
      cclk = ~cclk;
      wait_until_ps(elapsed, mclk_rise_ps(index + 1));
      mclk = 1'b0;
    end
  end

  initial begin
    longint elapsed;
    longint offset;
    hclk = 1'b0;
    elapsed = 0;
    wait (clocks_running);
    offset = longint'(mclk_period_ps / 2.0);
    for (longint index = 0; ; index++) begin
      wait_until_ps(elapsed, offset + hclk_rise_ps(index));
      hclk = 1'b1;
      wait_until_ps(elapsed, offset + hclk_rise_ps(index) + longint'(hclk_period_ps / 2.0));
      hclk = 1'b0;
    end
  end

  // Closest hclk rising edge to an mclk rising edge over the watchdog's span
  function automatic real closest_edges_ps();
    longint mclk_offset = longint'(mclk_period_ps / 2.0);
    longint closest = longint'(mclk_period_ps);
    longint last_hclk = longint'(real'(watchdog_cycles) * mclk_period_ps / hclk_period_ps) + 2;
    for (longint index = 0; index < last_hclk; index++) begin
      longint rise = mclk_offset + hclk_rise_ps(index);
      longint nearest = longint'(real'(rise) / mclk_period_ps - 0.5);
      for (longint near_index = nearest - 1; near_index <= nearest + 2; near_index++) begin
        longint gap = rise - (mclk_rise_ps(near_index) + mclk_offset);
        if (near_index >= 0 && (gap < 0 ? -gap : gap) < closest)
          closest = gap < 0 ? -gap : gap;
      end
    end
    return real'(closest);
  endfunction

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  initial begin
    wait (clocks_running);
    forever begin
      repeat (256) @(posedge mclk);
      if (model.mclk_cycle > watchdog_cycles) begin
        model.error($sformatf("watchdog: run longer than %0d mclk cycles", watchdog_cycles));
        stop_run();
      end
      if (model.outstanding_count() > 0 && model.mclk_cycle - model.last_activity_cycle > 4000
          && mclk_rst_n === 1'b1) begin
        model.error($sformatf("watchdog: %0d host requests outstanding and no tier transfer for 4000 cycles",
                              model.outstanding_count()));
        stop_run();
      end
      if (model.error_count > model.error_limit)
        stop_run();
    end
  end

  // A longer run needs the clock edges apart over its whole span
  task automatic extend_watchdog(longint cycles);
    real closest;
    watchdog_cycles = cycles;
    closest = closest_edges_ps();
    if (closest < EDGE_MARGIN_PS) begin
      model.error($sformatf("hclk phase %.1f ps brings an hclk edge within %.0f ps of an mclk edge in %0d mclk cycles",
                            hclk_phase_ps, closest, cycles));
      stop_run();
    end
  endtask

  task automatic stop_run();
    print_summary();
    $display("BENCH FAIL: %0d errors in %s", model.error_count, test_name);
    $fatal(1, "bench failed");
  endtask

  // ----------------------------------------------------------------------------
  // Hit latency
  // ----------------------------------------------------------------------------

  // A host request meets no contention when no other host request was inside
  // the block at its handshake, its tier port was idle at some edge in the
  // QUIET_CYCLES before, and no edge from then until its req_valid rose saw a
  // reset, a tier request stalled or from the copier or table, a tier response,
  // or an open table fetch, command or migration. Every such request must rise
  // within RISE_EDGES of its handshake, in every run.
  //
  // The probe runs add a check from the FIFO head. There a request also counts
  // when headers queued ahead of it, as long as the pipeline took its header in
  // the cycle in which it reached the head and no older header was still in the
  // engine beyond its own HIT_EDGES (a miss or a held request).

  localparam int HISTORY = 4096;

  longint handshake_edge [logic [15:0]];
  bit     alone_at_handshake [logic [15:0]];
  longint oldest_head [HISTORY];
  longint last_busy_edge = 0;
  longint last_idle_edge [2] = '{0, 0};
  bit     port_fresh [2] = '{1, 1};
  longint quiet_count = 0;
  longint quiet_fastest = 0;
  longint quiet_slowest = 0;
  longint head_quiet_count = 0;
  longint head_slowest = 0;
  longint head_seen = 0;

  // Latest rise after the handshake per tag, or -1 with contention
  longint rise_edges_of [logic [15:0]];

  function automatic bit edge_busy();
    if (mclk_rst_n !== 1'b1 || hclk_rst_n !== 1'b1 || cclk_rst_n !== 1'b1)
      return 1;
    if (near_req_valid === 1'b1 && (near_req_ready !== 1'b1 || near_req_tag[17:16] != SOURCE_HOST))
      return 1;
    if (far_req_valid === 1'b1 && (far_req_ready !== 1'b1 || far_req_tag[17:16] != SOURCE_HOST))
      return 1;
    if (near_rsp_valid === 1'b1 || far_rsp_valid === 1'b1)
      return 1;
    if (model.fetches_open != 0 || model.open_migrations() != 0)
      return 1;
    return model.open_commands() != 0;
  endfunction

  // The host driver may record the same handshake first, so the request's own tag is skipped
  always @(posedge hclk) begin
    bit alone;
    if (clocks_running && model != null && host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      alone = 1;
      foreach (model.outstanding[tag])
        if (tag != host_req_tag && !model.outstanding[tag].dropped && !model.outstanding[tag].maybe_dropped)
          alone = 0;
      handshake_edge[host_req_tag] = model.mclk_cycle;
      alone_at_handshake[host_req_tag] = alone;
    end
  end

  // req_valid rose at the edge before the one that shows it
  function automatic void host_rose(bit tier, logic [15:0] tag);
    longint handshake;
    longint edges;
    rise_edges_of[tag] = -1;
    if (!handshake_edge.exists(tag))
      return;
    handshake = handshake_edge[tag];
    edges = model.mclk_cycle - 1 - handshake;
    if (alone_at_handshake[tag] && last_busy_edge < handshake - QUIET_CYCLES
        && last_idle_edge[tier] >= handshake - QUIET_CYCLES) begin
      if (quiet_count == 0 || edges < quiet_fastest)
        quiet_fastest = edges;
      if (edges > quiet_slowest)
        quiet_slowest = edges;
      quiet_count++;
      rise_edges_of[tag] = edges;
      if (edges > RISE_EDGES)
        model.error($sformatf("host request tag %04h without contention rose on the %s port %0d mclk edges after its handshake, bound %0d",
                              tag, tier ? "far" : "near", edges, RISE_EDGES));
    end
    handshake_edge.delete(tag);
    alone_at_handshake.delete(tag);
  endfunction

  function automatic void host_left_head(bit tier, logic [15:0] tag);
    longint head;
    longint edges;
    if (!fifo_head_edge.exists(tag))
      return;
    head = fifo_head_edge[tag];
    edges = model.mclk_cycle - head;
    head_seen++;
    if (fifo_head_taken[tag] && last_busy_edge < head - QUIET_CYCLES && last_idle_edge[tier] >= head - QUIET_CYCLES
        && edges < HISTORY && oldest_head[head % HISTORY] >= head - HIT_EDGES) begin
      head_quiet_count++;
      if (edges > head_slowest)
        head_slowest = edges;
      if (edges > HIT_EDGES)
        model.error($sformatf("host request tag %04h without contention rose on the %s port %0d mclk edges after its FIFO head load, bound %0d",
                              tag, tier ? "far" : "near", edges, HIT_EDGES));
    end
    fifo_head_edge.delete(tag);
    fifo_head_taken.delete(tag);
  endfunction

  // ----------------------------------------------------------------------------
  // Copy turn seen at the ports
  // ----------------------------------------------------------------------------

  // The copier's turn flips after every cycle in which either tier accepted a
  // copy request. A copy request that appears at a port whose output register
  // was free at the edge before was taken from the copier in the cycle before.
  typedef struct {
    longint cycle;
    bit     tier;
    bit     context_index;
    bit     turn;
  } copy_read_t;

  bit         copy_turn = 0;
  bit         turn_watch = 0;
  copy_read_t turn_reads [$];

  always @(posedge mclk) begin
    bit     copy_seen;
    longint oldest;
    if (clocks_running && model != null) begin
      oldest = model.mclk_cycle;
      if (edge_busy())
        last_busy_edge = model.mclk_cycle;
      foreach (fifo_head_edge[tag])
        if (fifo_head_edge[tag] < oldest)
          oldest = fifo_head_edge[tag];
      oldest_head[model.mclk_cycle % HISTORY] = oldest;
      copy_seen = 0;
      for (int tier = 0; tier < 2; tier++) begin
        logic        valid;
        logic        ready;
        logic        write;
        logic [17:0] tag;
        valid = tier ? far_req_valid : near_req_valid;
        ready = tier ? far_req_ready : near_req_ready;
        write = tier ? far_req_write : near_req_write;
        tag   = tier ? far_req_tag : near_req_tag;
        if (valid === 1'b1 && port_fresh[tier]) begin
          if (tag[17:16] == SOURCE_HOST) begin
            host_rose(tier[0], tag[15:0]);
            host_left_head(tier[0], tag[15:0]);
          end
          if (tag[17:16] == SOURCE_COPY) begin
            copy_seen = 1;
            if (turn_watch && write === 1'b0)
              turn_reads.push_back('{model.mclk_cycle - 1, tier[0], tag[6], copy_turn});
          end
        end
        if (valid !== 1'b1)
          last_idle_edge[tier] = model.mclk_cycle;
        port_fresh[tier] = valid !== 1'b1 || ready === 1'b1;
      end
      if (mclk_rst_n !== 1'b1)
        copy_turn = 0;
      else if (copy_seen)
        copy_turn = !copy_turn;
    end
  end

  function automatic void report_latency();
    $display("latency: %0d of %0d host requests met no contention and rose %0d to %0d mclk edges after the handshake (bound %0d)",
             quiet_count, model.host_arrival_count, quiet_fastest, quiet_slowest, RISE_EDGES);
    if (fifo_probe_bound)
      $display("latency: %0d of %0d host requests met no contention from the FIFO head and rose at most %0d mclk edges after its load (bound %0d)",
               head_quiet_count, head_seen, head_slowest, HIT_EDGES);
  endfunction

  // ----------------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic wait_until_ready(int limit);
    int cycles = 0;
    while (host_req_ready !== 1'b1 && cycles < limit) begin
      @(posedge hclk);
      cycles++;
    end
    if (host_req_ready !== 1'b1)
      model.error($sformatf("host_req_ready did not rise within %0d hclk cycles", limit));
  endtask

  task automatic drain(int limit);
    int cycles = 0;
    while ((model.host_queue.size() > 0 || u_host.current != null || model.outstanding_count() > 0) && cycles < limit) begin
      @(posedge mclk);
      cycles++;
    end
    if (model.host_queue.size() > 0 || u_host.current != null || model.outstanding_count() > 0) begin
      int listed = 0;
      model.error($sformatf("%0d host requests still outstanding after %0d cycles",
                            model.outstanding_count() + model.host_queue.size(), limit));
      foreach (model.outstanding[tag])
        if (listed < 8 && !model.outstanding[tag].dropped && !model.outstanding[tag].maybe_dropped) begin
          $display("outstanding: tag %04h %s of page %0h line %0d sent at mclk %0d", tag,
                   model.outstanding[tag].write ? "write" : "read", model.outstanding[tag].hpn,
                   model.outstanding[tag].line, model.outstanding[tag].sent_cycle);
          listed++;
        end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Frames and pages
  // ----------------------------------------------------------------------------

  // Data frames start above the table lines of every page the runs use
  int unsigned next_frame [2];
  logic [33:0] pool [$];

  function automatic location_t new_frame(int unsigned tier);
    location_t place;
    place.tier = tier[0];
    place.frame = 28'(next_frame[tier[0]]);
    next_frame[tier[0]]++;
    return place;
  endfunction

  function automatic void add_pages(logic [33:0] first, int count, int far_percent, ref logic [33:0] pages [$]);
    for (int index = 0; index < count; index++) begin
      logic [33:0] hpn = first + 34'(index);
      model.add_page(hpn, new_frame(random.chance(far_percent)));
      pages.push_back(hpn);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Host traffic
  // ----------------------------------------------------------------------------

  bit          traffic_on;
  int unsigned traffic_write_percent;
  int unsigned traffic_rate_percent;
  logic [33:0] traffic_pages [$];
  bit          traffic_quiet [logic [33:0]];

  function automatic host_request send(logic [33:0] hpn, int line, int unsigned write);
    host_request request = model.make_request(hpn, 6'(line), write != 0);
    model.queue_request(request);
    return request;
  endfunction

  // Each draw is a statement of its own, because the order in which a
  // simulator evaluates arguments is not defined and both must draw alike
  function automatic void send_random();
    logic [33:0] hpn;
    int          line;
    int unsigned write;
    int          tries = 0;
    do begin
      hpn = traffic_pages[random.below(traffic_pages.size())];
      tries++;
    end while (traffic_quiet.exists(hpn) && tries < 8);
    if (!traffic_quiet.exists(hpn)) begin
      line = random.below(64);
      write = random.chance(traffic_write_percent);
      void'(send(hpn, line, write));
    end
  endfunction

  initial begin
    traffic_on = 0;
    traffic_write_percent = 50;
    traffic_rate_percent = 100;
    wait (clocks_running);
    forever begin
      @(posedge hclk);
      if (traffic_on && traffic_pages.size() > 0) begin
        if (traffic_rate_percent >= 100)
          while (model.host_queue.size() < 4)
            send_random();
        else if (random.chance(traffic_rate_percent) && model.host_queue.size() < 4)
          send_random();
      end
    end
  end

  task automatic touch_pages(logic [33:0] pages [$]);
    foreach (pages[index])
      void'(send(pages[index], random.below(64), 0));
    drain(20000);
  endtask

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    expected = model.register_write(address, data, strobe);
    u_axi.write(address, data, strobe, response);
    if (!u_axi.last_aborted && response !== expected)
      model.error($sformatf("AXI write to %03h answered %0d, expected %0d", address, response, expected));
  endtask

  // Edge that raised rvalid for the last read
  longint read_sample_edge = 0;

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (!u_axi.last_aborted) begin
      model.check_register_read(address, data, response);
      if (address == REG_CACHE_ERRORS || address == REG_ERR_STATUS)
        model.check_cache_register(address, data, read_sample_edge);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register timing seen at the ports
  // ----------------------------------------------------------------------------

  // A write is performed in the cclk cycle that raises bvalid. It reaches
  // ERR_STATUS in the first mclk cycle of that cclk cycle, and clears
  // CACHE_ERRORS at the end of the second. A read returns the value taken at
  // the cclk edge that raises rvalid.
  logic [11:0] write_address_seen;
  logic [31:0] write_data_seen;
  logic [3:0]  write_strobe_seen;
  bit          write_address_taken;
  bit          write_data_taken;
  longint      write_taken_edge = -1;
  longint      read_taken_edge = -1;

  // The write's cclk cycle starts at the edge that takes its later channel.
  // The master takes every response at once, so bvalid is low by then. A
  // cclk reset drops a write whose channels are not both taken, while one
  // asserted later in the write's cycle still lets it clear.
  always @(posedge cclk) begin
    if (cclk_rst_n !== 1'b1) begin
      write_address_seen = '0;
      write_strobe_seen = '0;
      write_address_taken = 0;
      write_data_taken = 0;
    end
    else begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        write_address_seen = axi_awaddr;
        write_address_taken = 1;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        write_data_seen = axi_wdata;
        write_strobe_seen = axi_wstrb;
        write_data_taken = 1;
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && model != null)
        read_taken_edge = model.mclk_cycle;
      if (write_address_taken && write_data_taken && model != null) begin
        write_address_taken = 0;
        write_data_taken = 0;
        write_taken_edge = model.mclk_cycle;
        if (write_address_seen[11:2] == REG_CACHE_ERRORS[11:2] && write_strobe_seen[0] === 1'b1)
          model.errors_clear(model.mclk_cycle + 2);
      end
    end
  end

  always @(axi_bvalid)
    if (axi_bvalid === 1'b1 && model != null && write_address_seen[11:2] == REG_ERR_STATUS[11:2]
        && write_strobe_seen[0] === 1'b1 && write_data_seen[1] === 1'b1)
      model.check_clear(model.mclk_cycle - 1);

  always @(axi_rvalid)
    if (axi_rvalid === 1'b1 && model != null)
      read_sample_edge = model.mclk_cycle;

  // Check-bit events reach the model's registers once their L2 cycle has passed
  always @(posedge mclk)
    if (clocks_running && model != null)
      model.check_advance(model.mclk_cycle - 2);

  function automatic logic [31:0] place_field(location_t place);
    return {3'b000, place.tier, place.frame};
  endfunction

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      model.error($sformatf("%s reads %0d (%08h), expected %0d", what, data & mask, data, expected & mask));
  endtask

  // ----------------------------------------------------------------------------
  // Commands and completions
  // ----------------------------------------------------------------------------

  logic [15:0] next_cookie;
  bit          control_on;
  bit          control_idle;
  int unsigned abort_count;
  int unsigned migrations_limit;
  int unsigned table_write_percent;
  int unsigned busy_percent;
  logic [33:0] control_pages [$];

  task automatic wait_command_space();
    logic [31:0] status;
    int          tries = 0;
    do begin
      register_read(REG_CMD_STATUS, status);
      tries++;
    end while (status[3:0] == 0 && tries < 400 && !u_axi.last_aborted);
    if (status[3:0] == 0 && !u_axi.last_aborted)
      model.error("command queue stayed full");
  endtask

  // Every queued command taken by the engine
  task automatic wait_queue_empty(int limit);
    logic [31:0] status;
    int          tries = 0;
    do begin
      register_read(REG_CMD_STATUS, status);
      tries++;
    end while (status[3:0] != 4'(COMMAND_DEPTH) && tries < limit && !u_axi.last_aborted);
    if (status[3:0] != 4'(COMMAND_DEPTH) && !u_axi.last_aborted)
      model.error($sformatf("CMD_STATUS reads %0d free entries after %0d reads, expected %0d",
                            status[3:0], tries, COMMAND_DEPTH));
  endtask

  task automatic write_command_fields(logic [33:0] hpn, location_t source, location_t destination, logic [15:0] cookie);
    register_write(REG_CMD_HPN_LO, hpn[31:0]);
    register_write(REG_CMD_HPN_HI, {30'b0, hpn[33:32]});
    register_write(REG_CMD_SRC, place_field(source));
    register_write(REG_CMD_DST, place_field(destination));
    register_write(REG_CMD_COOKIE, {16'b0, cookie});
  endtask

  // The command is entered in the model before the push, because its effect
  // can reach a tier port before the write response returns
  task automatic push_command(logic [1:0] op, logic [33:0] hpn, location_t source, location_t destination,
                              output command_record command);
    logic [1:0]  response;
    logic [15:0] cookie;
    int unsigned aborts;
    command = null;
    cookie = next_cookie;
    next_cookie++;
    aborts = abort_count;
    wait_command_space();
    write_command_fields(hpn, source, destination, cookie);

    // A cclk reset part way through leaves the fields unknown, so nothing is pushed
    if (aborts != abort_count || u_axi.abort)
      return;
    command = model.command_pushed(op, hpn, source, destination, cookie);
    u_axi.write(REG_CMD_PUSH, {30'b0, op}, 4'hF, response);
    if (u_axi.last_aborted || u_axi.abort || aborts != abort_count)
      command.optional = 1;
    else if (response !== RESP_OKAY)
      model.error($sformatf("CMD_PUSH of cookie %04h answered %0d", cookie, response));
  endtask

  task automatic pause_control();
    control_on = 0;
    while (!control_idle)
      @(posedge cclk);
  endtask

  task automatic start_migration(logic [33:0] hpn, bit to_far, output command_record command);
    location_t source = model.pages[hpn].map;
    push_command(OP_MIGRATE, hpn, source, new_frame(to_far), command);
  endtask

  task automatic pop_completions(output int popped);
    logic [31:0] data;
    popped = 0;
    forever begin
      register_read(REG_CPL_POP, data);
      if (data[31] !== 1'b1 || u_axi.last_aborted)
        break;
      model.completion_popped(data[18:16], data[15:0]);
      popped++;
    end
  endtask

  task automatic wait_commands(int limit);
    int popped;
    int cycles_start = int'(model.mclk_cycle);
    while (model.open_commands() > 0 && int'(model.mclk_cycle) - cycles_start < limit) begin
      pop_completions(popped);
      if (popped == 0)
        wait_cycles(32);
    end
    if (model.open_commands() > 0)
      model.error($sformatf("%0d commands without a completion after %0d cycles", model.open_commands(), limit));
  endtask

  // Background control: migrations, table writes and completions
  initial begin
    int            popped;
    command_record command;
    logic [33:0]   hpn;
    page_record    page;
    logic [1:0]    op;
    control_on = 0;
    migrations_limit = 2;
    table_write_percent = 0;
    busy_percent = 0;
    control_idle = 1;
    wait (clocks_running);
    forever begin
      if (!control_on || control_pages.size() == 0) begin
        control_idle = 1;
        wait_cycles(16);
        continue;
      end
      control_idle = 0;
      pop_completions(popped);
      if (!control_on)
        continue;
      if (model.open_migrations() < migrations_limit) begin
        hpn = control_pages[random.below(control_pages.size())];
        page = model.pages[hpn];
        if (page.active != null) begin
          if (random.chance(busy_percent) && page.active.lines_covered() < 16) begin
            op = random.chance(50) ? OP_MIGRATE : OP_TABLE_WRITE;
            push_command(op, hpn, page.map, new_frame(random.below(2)), command);
          end
        end
        else if (model.mclk_cycle - page.last_commit_cycle > 200) begin
          if (random.chance(table_write_percent)) begin
            traffic_quiet[hpn] = 1;
            push_command(OP_TABLE_WRITE, hpn, page.map, new_frame(random.below(2)), command);
          end
          else
            start_migration(hpn, !page.map.tier, command);
        end
      end
      wait_cycles(8);
    end
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // TABLE_BASE returns to 0 when mclk_rst_n and cclk_rst_n are both low at
  // one rising cclk edge (interface specification, Resets at the ports). The
  // RTL samples both inputs at the same edge, and a reset input changed at the
  // instant of an edge would be sampled either way, so the reset tasks below
  // move each change 3 ps off any mclk rising edge, which cclk edges share.
  always @(posedge cclk) begin
    if (mclk_rst_n === 1'b0 && cclk_rst_n === 1'b0 && clocks_running)
      model.clear_table_base();
  end

  // $realtime is read into a real first: one simulator evaluates
  // $realtime * 1000.0 from the whole nanoseconds.
  task automatic clear_of_clock_edge();
    real    now_ns = $realtime;
    longint now_ps = longint'(now_ns * 1000.0);
    longint offset = longint'(mclk_period_ps / 2.0);
    longint nearest = longint'(real'(now_ps - offset) / mclk_period_ps);
    for (longint index = nearest - 1; index <= nearest + 1; index++)
      if (index >= 0 && now_ps - (mclk_rise_ps(index) + offset) <= 1 && (mclk_rise_ps(index) + offset) - now_ps <= 1) begin
        #(3ps);
        break;
      end
  endtask

  task automatic assert_mclk_reset();
    clear_of_clock_edge();
    $display("reset: mclk_rst_n falls at mclk %0d", model.mclk_cycle);
    mclk_rst_n = 1'b0;
    model.mclk_in_reset = 1;
    model.mclk_reset();
  endtask

  task automatic release_mclk_reset();
    clear_of_clock_edge();
    $display("reset: mclk_rst_n rises at mclk %0d", model.mclk_cycle);
    mclk_rst_n = 1'b1;
    model.mclk_in_reset = 0;
    model.check_reset_released(1);
  endtask

  task automatic assert_hclk_reset();
    clear_of_clock_edge();
    $display("reset: hclk_rst_n falls at mclk %0d", model.mclk_cycle);
    hclk_rst_n = 1'b0;
    model.hclk_in_reset = 1;
    model.hclk_reset();
  endtask

  task automatic release_hclk_reset();
    clear_of_clock_edge();
    $display("reset: hclk_rst_n rises at mclk %0d", model.mclk_cycle);
    hclk_rst_n = 1'b1;
    model.hclk_in_reset = 0;
  endtask

  task automatic assert_cclk_reset();
    clear_of_clock_edge();
    $display("reset: cclk_rst_n falls at mclk %0d", model.mclk_cycle);
    cclk_rst_n = 1'b0;
    u_axi.abort = 1;
    abort_count++;
    model.cclk_reset();
  endtask

  task automatic release_cclk_reset();
    clear_of_clock_edge();
    $display("reset: cclk_rst_n rises at mclk %0d", model.mclk_cycle);
    cclk_rst_n = 1'b1;
    u_axi.abort = 0;
    model.check_reset_released(0);
  endtask

  task automatic pulse_reset(bit mclk_side, bit hclk_side, bit cclk_side, real length_ns);
    if (mclk_side)
      assert_mclk_reset();
    if (hclk_side)
      assert_hclk_reset();
    if (cclk_side)
      assert_cclk_reset();
    #(length_ns * 1ns);
    if (mclk_side)
      release_mclk_reset();
    if (hclk_side)
      release_hclk_reset();
    if (cclk_side)
      release_cclk_reset();
  endtask

  // Power-on reset and cache initialisation. ID is the first access, taken
  // as soon as the control port leaves reset, while the cache initialises.
  task automatic start_engine();
    bit          identity_read;
    logic [31:0] identity;
    mclk_rst_n = 1'b0;
    cclk_rst_n = 1'b0;
    hclk_rst_n = 1'b0;
    model.mclk_in_reset = 1;
    model.hclk_in_reset = 1;
    identity_read = 0;
    #(30ns);
    release_mclk_reset();
    #(1.3ns);
    release_cclk_reset();
    fork
      begin
        register_read(REG_ID, identity);
        identity_read = 1;
      end
    join_none
    #(2.1ns);
    release_hclk_reset();
    wait_until_ready(2000);
    wait (identity_read);
    read_config(identity);
  endtask

  // A part with more than 32 slots is the large part, which has release
  // 2.1's register map and its ID.
  localparam int          MIGRATIONS_LOW  = 16;
  localparam int          MIGRATIONS_HIGH = 64;
  localparam logic [31:0] LARGE_PART_ID   = 32'h504D_0003;

  task automatic read_config(logic [31:0] identity);
    logic [31:0] data;
    register_read(REG_CONFIG, data);
    migrations_capacity = 32'(data[7:0]);
    if (data[7:0] < 8'(MIGRATIONS_LOW) || data[7:0] > 8'(MIGRATIONS_HIGH))
      model.error($sformatf("CONFIG gives %0d migrations, outside %0d to %0d", data[7:0], MIGRATIONS_LOW,
                            MIGRATIONS_HIGH));
    if (migrations_capacity > 32 && identity !== LARGE_PART_ID)
      model.error($sformatf("ID reads %08h in a part with %0d slots, expected %08h", identity, migrations_capacity,
                            LARGE_PART_ID));
    if (data[15:8] != 8'(COMMAND_DEPTH))
      model.error($sformatf("CONFIG gives a command queue of %0d", data[15:8]));
    if (data[23:16] != 8'(COMPLETION_DEPTH))
      model.error($sformatf("CONFIG gives a completion queue of %0d", data[23:16]));
    $display("config: ID %08h, %0d slots", identity, migrations_capacity);
  endtask

  // ----------------------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------------------

  task automatic settle();
    traffic_on = 0;
    control_on = 0;
    drain(30000);
    wait_commands(30000);
    for (int tier = 0; tier < 2; tier++) begin
      tier_settings[tier].hold_copy_responses = 0;
      tier_settings[tier].hold_address_valid = 0;
      tier_settings[tier].hold_table_responses = 0;
    end
    wait_cycles(64);
  endtask

  task automatic check_counters();
    expect_register(REG_HOST_REQS, 32'hFFFF_FFFF, 32'(model.host_arrivals_since_reset), "HOST_REQS");
    expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS");
    expect_register(REG_DROPPED_RSP, 32'hFFFF_FFFF, 32'(model.expected_drops), "DROPPED_RSP");
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, 0, "ACTIVE_SLOTS");
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS");
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, model.cache_errors_expected(), "CACHE_ERRORS");
  endtask

  task automatic print_summary();
    report_latency();
    $display("summary %s: host accepted %0d, left %0d, reads checked %0d, writes %0d, order checks %0d",
             test_name, model.host_accepted_count, model.host_arrival_count, model.checked_reads,
             model.checked_writes, model.order_checks);
    $display("summary %s: copy reads %0d, copy writes %0d, table fetches %0d, table writes %0d, mclk cycles %0d",
             test_name, model.copy_read_count, model.copy_write_count, model.table_fetch_count,
             model.table_write_count, model.mclk_cycle);
    $display("summary %s: copy reads presented at %0d edges, %0d of them with wmask or wdata not 0",
             test_name, u_checker.copy_read_edges, u_checker.copy_read_faults);
  endtask

  task automatic finish_run();
    settle();
    if (counters_known)
      check_counters();
    print_summary();
    if (model.checked_reads + model.checked_writes < minimum_checks)
      model.error($sformatf("only %0d host requests checked, at least %0d needed",
                            model.checked_reads + model.checked_writes, minimum_checks));
    if (model.error_count != 0) begin
      $display("BENCH FAIL: %0d errors in %s", model.error_count, test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Throughput windows
  // ----------------------------------------------------------------------------

  task automatic measure_window(int cycles, output longint accepted, output longint left,
                                output longint transfers, output real window_ps);
    longint accepted_start = model.host_accepted_count;
    longint left_start = model.host_arrival_count;
    longint transfers_start = model.transfer_count;
    longint cycle_start = model.mclk_cycle;
    wait_cycles(cycles);
    accepted = model.host_accepted_count - accepted_start;
    left = model.host_arrival_count - left_start;
    transfers = model.transfer_count - transfers_start;
    window_ps = real'(model.mclk_cycle - cycle_start) * mclk_period_ps;
  endtask

  // ----------------------------------------------------------------------------
  // Common steps of the directed runs
  // ----------------------------------------------------------------------------

  task automatic wait_for(ref bit flag, input int limit, input string what);
    int cycles = 0;
    while (!flag && cycles < limit) begin
      @(posedge mclk);
      cycles++;
    end
    if (!flag)
      model.error($sformatf("timed out waiting for %s", what));
  endtask

  task automatic wait_copy_read(migration moving, int line, int limit);
    int cycles = 0;
    while (moving.copy_read_stamp[line] == 0 && cycles < limit) begin
      @(posedge mclk);
      cycles++;
    end
    if (moving.copy_read_stamp[line] == 0)
      model.error($sformatf("copy read of line %0d of page %0h not seen", line, moving.hpn));
  endtask

  task automatic wait_covered(migration moving, int lines, int limit);
    int cycles = 0;
    while (moving.lines_covered() < lines && cycles < limit) begin
      @(posedge mclk);
      cycles++;
    end
    if (moving.lines_covered() < lines)
      model.error($sformatf("page %0h reached %0d of %0d lines", moving.hpn, moving.lines_covered(), lines));
  endtask

  task automatic wait_slots(int count, int limit);
    logic [31:0] data;
    int          tries = 0;
    do begin
      register_read(REG_ACTIVE_SLOTS, data);
      tries++;
    end while (data[6:0] != 7'(count) && tries < limit);
    if (data[6:0] != 7'(count))
      model.error($sformatf("ACTIVE_SLOTS reads %0d, expected %0d", data[6:0], count));
  endtask

  task automatic wait_requests(host_request requests [$], int limit);
    int cycles = 0;
    bit waiting;
    do begin
      waiting = 0;
      foreach (requests[index])
        if (!requests[index].arrived)
          waiting = 1;
      if (waiting)
        @(posedge mclk);
      cycles++;
    end while (waiting && cycles < limit);
    if (waiting)
      model.error($sformatf("requests still held after %0d cycles", limit));
  endtask

  task automatic hold_line(bit tier, location_t place, int line);
    tier_settings[tier].hold_address = line_address(place, 6'(line));
    tier_settings[tier].hold_address_valid = 1;
  endtask

  task automatic release_line(bit tier);
    tier_settings[tier].hold_address_valid = 0;
  endtask

  task automatic read_page(logic [33:0] hpn);
    for (int line = 0; line < 64; line++)
      void'(send(hpn, line, 0));
  endtask

  task automatic inject_response(int unsigned tier, logic [17:0] tag);
    response_t response;
    response.tag = tag;
    response.data = make_value(KIND_JUNK, 57'(tag));
    injected_responses[tier[0]].push_back(response);
    model.expected_drops++;
  endtask

  // ----------------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------------

  task automatic test_workload();
    longint accepted;
    longint left;
    longint transfers;
    real    window_ps;

    add_pages(34'h200, 64, 50, pool);
    start_engine();
    touch_pages(pool);

    traffic_pages = pool;
    control_pages = pool;
    traffic_write_percent = 50;
    migrations_limit = 2;
    traffic_on = 1;
    control_on = 1;
    wait_cycles(300);

    measure_window(3000, accepted, left, transfers, window_ps);
    $display("FIGURE mem_gbps %.2f", real'(transfers) * 64000.0 / window_ps);
    $display("FIGURE host_gbps %.2f", real'(accepted) * 64000.0 / window_ps);
    $display("workload: %0d host requests, %0d tier transfers, %0d commits in %.0f ps",
             accepted, transfers, model.commits_since_reset, window_ps);
    if (model.commits_since_reset < 2)
      model.error("workload committed fewer than two migrations");
    minimum_checks = 2000;
  endtask

  // ----------------------------------------------------------------------------
  // Run: capacity
  // ----------------------------------------------------------------------------

  task automatic test_capacity();
    longint      accepted;
    longint      left;
    longint      transfers;
    real         window_ps;
    real         lookup_gbps;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint      quiet_before;
    longint      seen_before;

    add_pages(34'h200, 64, 50, pool);
    start_engine();
    touch_pages(pool);
    register_read(REG_CACHE_MISSES, misses_before);

    traffic_pages = pool;
    traffic_write_percent = 30;
    traffic_on = 1;
    wait_cycles(300);

    quiet_before = head_quiet_count;
    seen_before = head_seen;
    measure_window(3000, accepted, left, transfers, window_ps);
    if (fifo_probe_bound && (head_quiet_count - quiet_before) * 100 < (head_seen - seen_before) * 95)
      model.error($sformatf("capacity: only %0d of %0d hits in the window counted as free of contention from the FIFO head",
                            head_quiet_count - quiet_before, head_seen - seen_before));
    lookup_gbps = 76.8 * real'(left) / (window_ps / mclk_period_ps);
    $display("FIGURE lookup_gbps %.2f", lookup_gbps);
    $display("capacity: %0d host requests left in %.0f mclk cycles", left, window_ps / mclk_period_ps);
    if (lookup_gbps < 10.0)
      model.error($sformatf("lookup rate %.2f GB/s is below the sanity floor of 10", lookup_gbps));

    traffic_on = 0;
    drain(5000);
    register_read(REG_CACHE_MISSES, misses_after);
    if (misses_after != misses_before)
      model.error($sformatf("warm capacity run counted %0d misses", misses_after - misses_before));
    minimum_checks = 2000;
  endtask

  // ----------------------------------------------------------------------------
  // Run: directed
  // ----------------------------------------------------------------------------

  task automatic directed_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h04C, 12'h098, 12'h100, 12'hFFC};

    // Identity
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONFIG, 32'hFFFF_FFFF, {8'h00, 8'(COMPLETION_DEPTH), 8'(COMMAND_DEPTH), 8'(migrations_capacity)}, "CONFIG");
    register_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Unmapped offsets
    foreach (unmapped[index])
      register_read(unmapped[index], data);
    register_write(12'h100, 32'hDEAD_BEEF);
    register_write(12'h03C, 32'hDEAD_BEEF);
    register_write(12'h098, 32'hDEAD_BEEF);

    // Check-bit registers: reset values, a counter cleared by byte lane 0, and
    // write 1 to clear. No port can make a check-bit event, so the counter
    // stays 0 here and the parity run checks the clear itself.
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after reset");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");
    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after a write without byte lane 0");
    register_write(REG_CACHE_ERRORS, 32'h0000_0000, 4'b0001);
    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after clearing writes");
    register_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
    register_write(REG_ERR_STATUS, 32'h0000_0002, 4'b0001);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writes of ones");

    // Fields and byte lanes
    register_write(REG_CMD_HPN_LO, 32'hFFFF_FFFF);
    register_write(REG_CMD_HPN_LO, 32'h0, 4'b0010);
    expect_register(REG_CMD_HPN_LO, 32'hFFFF_FFFF, 32'hFFFF_00FF, "CMD_HPN_LO after a lane write");
    register_write(REG_CMD_HPN_HI, 32'hFFFF_FFFF);
    register_read(REG_CMD_HPN_HI, data);
    register_write(REG_CMD_SRC, 32'hFFFF_FFFF);
    register_read(REG_CMD_SRC, data);
    register_write(REG_CMD_DST, 32'h1234_5678);
    register_read(REG_CMD_DST, data);
    register_write(REG_CMD_COOKIE, 32'h1234_ABCD);
    register_read(REG_CMD_COOKIE, data);
    register_write(REG_TABLE_BASE_LO, 32'h0000_0000);
    register_read(REG_TABLE_BASE_LO, data);

    // Queues idle
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS");
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT");
    register_read(REG_CPL_POP, data);
    if (data !== 32'h0)
      model.error($sformatf("CPL_POP of an empty queue reads %08h", data));
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT after an empty pop");

    // CMD_PUSH reads 0, and opcodes 0 and 3 are refused
    register_read(REG_CMD_PUSH, data);
    u_axi.write(REG_CMD_PUSH, 32'h1, 4'b1110, response);
    if (response !== RESP_SLVERR)
      model.error($sformatf("CMD_PUSH without byte lane 0 answered %0d, not SLVERR", response));
    u_axi.write(REG_CMD_PUSH, 32'h0, 4'hF, response);
    if (response !== RESP_SLVERR)
      model.error($sformatf("CMD_PUSH of opcode 0 answered %0d, not SLVERR", response));
    u_axi.write(REG_CMD_PUSH, 32'h3, 4'hF, response);
    if (response !== RESP_SLVERR)
      model.error($sformatf("CMD_PUSH of opcode 3 answered %0d, not SLVERR", response));
    wait_cycles(100);
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after bad opcodes");
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT after bad opcodes");
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, 0, "ACTIVE_SLOTS");
  endtask

  // Eight hits with nothing else in flight, so none meets contention
  task automatic directed_hit_latency(logic [33:0] warm [$]);
    longint fastest = RISE_EDGES;
    longint slowest = 0;
    longint accepted = 0;
    for (int index = 0; index < 8; index++) begin
      host_request request;
      longint      edges;
      wait_cycles(40);
      request = send(warm[index], index * 7, index % 2);
      request.measure = 1;
      drain(2000);
      if (request.arrival_cycle - request.sent_cycle > accepted)
        accepted = request.arrival_cycle - request.sent_cycle;
      if (!rise_edges_of.exists(request.tag) || rise_edges_of[request.tag] < 0)
        model.error($sformatf("directed hit tag %04h met contention in a run without any", request.tag));
      else begin
        edges = rise_edges_of[request.tag];
        if (edges < fastest)
          fastest = edges;
        if (edges > slowest)
          slowest = edges;
      end
      if (request.arrival_cycle - request.sent_cycle > longint'(HANDSHAKE_BOUND))
        model.error($sformatf("cache hit accepted %0d mclk edges after the host handshake, bound %0d",
                              request.arrival_cycle - request.sent_cycle, HANDSHAKE_BOUND));
    end
    $display("directed: cache hits rose %0d to %0d mclk edges after the host handshake (bound %0d), accepted by edge %0d (bound %0d)",
             fastest, slowest, RISE_EDGES, accepted, HANDSHAKE_BOUND);
  endtask

  task automatic directed_fill_group();
    logic [33:0] group [$];
    longint      fetches_before;
    logic [31:0] misses_before;
    logic [31:0] misses_after;

    add_pages(34'h300, 8, 50, group);
    register_read(REG_CACHE_MISSES, misses_before);
    fetches_before = model.table_fetch_count;
    void'(send(group[0], 5, 0));
    drain(2000);
    for (int index = 1; index < 8; index++) begin
      void'(send(group[index], index, index % 2));
      drain(2000);
    end
    if (model.table_fetch_count - fetches_before != 1)
      model.error($sformatf("eight pages of one table line took %0d fetches", model.table_fetch_count - fetches_before));
    register_read(REG_CACHE_MISSES, misses_after);
    if (misses_after - misses_before != 1)
      model.error($sformatf("eight pages of one table line counted %0d misses", misses_after - misses_before));
  endtask

  task automatic directed_table_base();
    logic [33:0] group [$];
    logic [33:0] expected;

    register_write(REG_TABLE_BASE_HI, 32'h1);
    register_write(REG_TABLE_BASE_LO, 32'h40);
    register_read(REG_TABLE_BASE_HI, expected[31:0]);
    add_pages(34'h340, 8, 50, group);
    wait_cycles(20);
    void'(send(group[3], 1, 0));
    drain(2000);
    expected = 34'h1_0000_0040 + (34'h340 >> 3);
    if (model.last_fetch_address != expected)
      model.error($sformatf("table fetch at %09h, TABLE_BASE gives %09h", model.last_fetch_address, expected));
    register_write(REG_TABLE_BASE_HI, 32'h0);
    register_write(REG_TABLE_BASE_LO, 32'h0);
    wait_cycles(20);
  endtask

  // One channel of a write leads the other by one to four cycles. Each write
  // goes to another field than the one before it, so a write that pairs its data
  // with the previous address shows in the readback of both fields.
  task automatic directed_write_order();
    logic [11:0] fields [3] = '{REG_CMD_SRC, REG_CMD_DST, REG_CMD_COOKIE};
    logic [31:0] masks [3] = '{32'h1FFF_FFFF, 32'h1FFF_FFFF, 32'h0000_FFFF};
    logic [31:0] values [3];
    int          index = 0;
    int          field;
    string       leader;

    foreach (fields[position]) begin
      values[position] = 32'h0A5A_0000 + 32'(position);
      register_write(fields[position], values[position]);
    end

    for (int lag = 1; lag <= 4; lag++) begin
      for (int data_first = 0; data_first < 2; data_first++) begin
        field = index % 3;
        index++;
        values[field] = {4'h1, 12'(lag), 8'(data_first), 8'(index)} & masks[field];
        leader = data_first ? "W" : "AW";
        u_axi.address_lag = data_first ? lag : 0;
        u_axi.data_lag = data_first ? 0 : lag;
        register_write(fields[field], values[field]);
        u_axi.address_lag = 0;
        u_axi.data_lag = 0;
        foreach (fields[other])
          expect_register(fields[other], masks[other], values[other],
                          $sformatf("field %03h after a write to %03h with %s leading by %0d",
                                    fields[other], fields[field], leader, lag));
      end
    end
    $display("directed: %0d writes with AW or W leading by one to four cycles", index);
  endtask

  // A read two L3 cycles behind a host write to the same uncopied line looks up
  // the bitmap while the write's bit is still on its way into the macro. The
  // far source stays not ready, so the copier stays at line 0 and every line
  // sent here is uncopied. Each write is followed by three reads of its line,
  // and the section counts the reads that leave two mclk cycles after the write.
  task automatic directed_bit_bypass();
    logic [33:0]   group [$];
    logic [33:0]   hpn;
    command_record command;
    int            pairs = 0;

    add_pages(34'h3F0, 1, 100, group);
    hpn = group[0];
    void'(send(hpn, 0, 0));
    drain(2000);

    tier_settings[1].ready_percent = 0;
    start_migration(hpn, 0, command);
    wait_slots(1, 200);
    wait_cycles(20);

    for (int step = 0; step < 16; step++) begin
      host_request written;
      host_request reads [$];
      repeat (step % 3) @(posedge hclk);
      written = send(hpn, 16 + step, 1);
      for (int count = 0; count < 3; count++)
        reads.push_back(send(hpn, 16 + step, 0));
      drain(3000);
      foreach (reads[index])
        if (written.arrived && reads[index].arrived && reads[index].arrival_cycle - written.arrival_cycle == 2)
          pairs++;
    end
    if (pairs < 4)
      model.error($sformatf("only %0d reads left two cycles after a write to their line, at least 4 needed", pairs));
    $display("directed: %0d reads left two mclk cycles after a host write set their line's bit", pairs);

    tier_settings[1].ready_percent = 100;
    wait_commands(5000);
    read_page(hpn);
    drain(3000);
  endtask

  // Page moves from far to near while the bench holds the copier at chosen lines
  task automatic directed_routing();
    logic [33:0]   group [$];
    logic [33:0]   hpn;
    command_record command;
    migration      moving;
    location_t     source;

    add_pages(34'h380, 8, 100, group);
    hpn = group[0];
    void'(send(hpn, 0, 0));
    drain(2000);
    source = model.pages[hpn].map;

    // Copier held at its first read, slot allocated
    tier_settings[1].ready_percent = 0;
    tier_settings[1].latency_min = 2;
    tier_settings[1].latency_max = 2;
    hold_line(1, source, 9);
    start_migration(hpn, 0, command);
    moving = command.moving;
    wait_slots(1, 200);

    // Writes to uncopied lines go to the destination and the copier skips them
    for (int line = 48; line < 56; line++)
      void'(send(hpn, line, 1));
    void'(send(hpn, 50, 0));
    void'(send(hpn, 52, 1));
    void'(send(hpn, 52, 0));
    drain(3000);
    tier_settings[1].ready_percent = 100;

    // Below the pointer
    wait_copy_read(moving, 9, 3000);
    wait_covered(moving, 9 + 8, 3000);
    void'(send(hpn, 3, 0));
    void'(send(hpn, 5, 1));
    void'(send(hpn, 5, 0));
    void'(send(hpn, 8, 0));
    drain(3000);

    // Write then read to the line being copied, sent from fourteen cycles before its release to
    // two after, so that they reach L3 before, at and after the copy write's acceptance
    for (int step = 0; step < 17; step++) begin
      int line = 9 + step;
      int offset = step - 14;
      if (offset < 0) begin
        void'(send(hpn, line, 1));
        void'(send(hpn, line, 0));
        wait_cycles(-offset);
        hold_line(1, source, line + 1);
      end
      else begin
        hold_line(1, source, line + 1);
        wait_cycles(offset);
        void'(send(hpn, line, 1));
        void'(send(hpn, line, 0));
      end
      wait_copy_read(moving, line + 1, 3000);
      drain(3000);
    end

    // Commit and read back
    release_line(1);
    tier_settings[1].latency_min = 4;
    tier_settings[1].latency_max = 12;
    wait_commands(5000);
    if (moving.copy_writes + 8 != 64)
      model.error($sformatf("copier wrote %0d lines of page %0h, host wrote 8", moving.copy_writes, hpn));
    read_page(hpn);
    drain(3000);
  endtask

  // A write and a read to the line being copied, one mclk cycle apart at L3, in the cycles
  // around the copy write's acceptance. The pair is sent from five hclk phases, because
  // the FIFO puts them one or two mclk cycles apart depending on the phase, and only a
  // pair one cycle apart can meet the copy write between its two L3 cycles.
  task automatic directed_overtake();
    logic [33:0]   group [$];
    command_record command;
    migration      moving;
    location_t     source;

    add_pages(34'h3E0, 5, 100, group);
    tier_settings[1].latency_min = 2;
    tier_settings[1].latency_max = 2;
    foreach (group[phase]) begin
      logic [33:0] hpn = group[phase];
      void'(send(hpn, 0, 0));
      drain(2000);
      source = model.pages[hpn].map;
      hold_line(1, source, 1);
      start_migration(hpn, 0, command);
      moving = command.moving;
      wait_copy_read(moving, 1, 3000);

      for (int step = 0; step < 12; step++) begin
        int line = 1 + step;
        int offset = step - 9;
        if (offset < 0) begin
          repeat (phase) @(posedge hclk);
          void'(send(hpn, line, 1));
          void'(send(hpn, line, 0));
          wait_cycles(-offset);
          hold_line(1, source, line + 1);
        end
        else begin
          hold_line(1, source, line + 1);
          wait_cycles(offset);
          repeat (phase) @(posedge hclk);
          void'(send(hpn, line, 1));
          void'(send(hpn, line, 0));
        end
        wait_copy_read(moving, line + 1, 3000);
        drain(3000);
      end

      release_line(1);
      wait_commands(5000);
      read_page(hpn);
      drain(3000);
    end
    tier_settings[1].latency_min = 4;
    tier_settings[1].latency_max = 12;
  endtask

  task automatic directed_busy();
    logic [33:0]   group [$];
    logic [33:0]   hpn;
    command_record first;
    command_record second;
    command_record third;
    logic [31:0]   data;

    add_pages(34'h390, 8, 0, group);
    hpn = group[0];
    void'(send(hpn, 0, 0));
    drain(2000);

    tier_settings[0].hold_copy_responses = 1;
    start_migration(hpn, 1, first);
    wait_slots(1, 200);
    push_command(OP_MIGRATE, hpn, model.pages[hpn].map, new_frame(1), second);
    push_command(OP_TABLE_WRITE, hpn, model.pages[hpn].map, new_frame(0), third);
    wait_cycles(100);

    // Both refusals come at once, in order
    register_read(REG_CPL_POP, data);
    if (data[31] !== 1'b1 || data[15:0] !== second.cookie)
      model.error($sformatf("first completion reads %08h, expected BUSY for cookie %04h", data, second.cookie));
    if (data[31] === 1'b1)
      model.completion_popped(data[18:16], data[15:0]);
    register_read(REG_CPL_POP, data);
    if (data[31] !== 1'b1 || data[15:0] !== third.cookie)
      model.error($sformatf("second completion reads %08h, expected BUSY for cookie %04h", data, third.cookie));
    if (data[31] === 1'b1)
      model.completion_popped(data[18:16], data[15:0]);
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, 1, "ACTIVE_SLOTS during a migration");

    tier_settings[0].hold_copy_responses = 0;
    wait_commands(5000);
    read_page(hpn);
    drain(3000);
  endtask

  task automatic directed_queue_full();
    logic [33:0]   group [$];
    command_record pushed [$];
    command_record command;
    logic [31:0]   data;
    logic [1:0]    response;
    int            popped;
    int            tries;

    add_pages(34'h3C0, 32, 50, group);

    // Sixteen completions fill their queue, eight commands then wait
    for (int index = 0; index < 24; index++) begin
      push_command(OP_TABLE_WRITE, group[index], model.pages[group[index]].map, new_frame(index % 2), command);
      pushed.push_back(command);
      if (index == 15) begin
        wait_cycles(200);
        expect_register(REG_CPL_COUNT, 32'h1F, COMPLETION_DEPTH, "CPL_COUNT with sixteen completions");
      end
    end
    wait_cycles(100);
    expect_register(REG_CMD_STATUS, 32'hF, 0, "CMD_STATUS with a full queue");

    // One more is refused
    write_command_fields(group[24], model.pages[group[24]].map, new_frame(0), 16'hFFFF);
    u_axi.write(REG_CMD_PUSH, {30'b0, OP_TABLE_WRITE}, 4'hF, response);
    if (response !== RESP_SLVERR)
      model.error($sformatf("CMD_PUSH to a full queue answered %0d, not SLVERR", response));
    expect_register(REG_CMD_STATUS, 32'hF, 0, "CMD_STATUS after a refused push");

    // Completions in push order
    popped = 0;
    tries = 0;
    while (popped < 24 && tries < 400) begin
      register_read(REG_CPL_POP, data);
      tries++;
      if (data[31] === 1'b1) begin
        if (data[15:0] !== pushed[popped].cookie)
          model.error($sformatf("completion %0d has cookie %04h, expected %04h", popped, data[15:0], pushed[popped].cookie));
        model.completion_popped(data[18:16], data[15:0]);
        popped++;
      end
      else
        wait_cycles(16);
    end
    if (popped != 24)
      model.error($sformatf("%0d of 24 table_write completions seen", popped));
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after the queue drained");
    for (int index = 0; index < 24; index++)
      void'(send(group[index], index, 0));
    drain(3000);
  endtask

  // Two migrations read from the near tier at once while its ready drops at
  // random, so both contexts often wait with a read in the same cycle. A read
  // taken while the other context has waited since the cycle after its own
  // last read, and reads again later, must come from the context of the turn.
  task automatic directed_copy_turn();
    logic [33:0]   pair [$];
    command_record first;
    command_record second;
    int            checks = 0;

    add_pages(34'h3A0, 2, 0, pair);
    touch_pages(pair);
    tier_settings[0].ready_percent = 50;
    turn_reads.delete();
    turn_watch = 1;
    start_migration(pair[0], 1, first);
    start_migration(pair[1], 1, second);
    wait_commands(8000);
    turn_watch = 0;
    tier_settings[0].ready_percent = 100;

    foreach (turn_reads[index]) begin
      copy_read_t taken = turn_reads[index];
      longint     earlier = -1;
      longint     later = -1;
      foreach (turn_reads[other]) begin
        if (turn_reads[other].tier != taken.tier || turn_reads[other].context_index == taken.context_index)
          continue;
        if (turn_reads[other].cycle < taken.cycle)
          earlier = turn_reads[other].cycle;
        else if (later < 0)
          later = turn_reads[other].cycle;
      end
      if (earlier >= 0 && later >= 0 && earlier <= taken.cycle - 2) begin
        checks++;
        if (taken.context_index != taken.turn)
          model.error($sformatf("copy read of context %0d taken in cycle %0d with both contexts waiting and the turn at %0d",
                                taken.context_index, taken.cycle, taken.turn));
      end
    end
    if (checks < 8)
      model.error($sformatf("only %0d copy reads were taken with both contexts waiting", checks));
    $display("directed: %0d of %0d copy reads taken with both contexts waiting, each by the turn",
             checks, turn_reads.size());
  endtask

  task automatic test_directed();
    logic [33:0] warm [$];
    add_pages(34'h200, 32, 50, warm);
    start_engine();
    directed_registers();
    directed_write_order();
    touch_pages(warm);
    directed_hit_latency(warm);
    directed_fill_group();
    directed_table_base();
    directed_routing();
    directed_bit_bypass();
    directed_overtake();
    directed_busy();
    directed_queue_full();
    directed_copy_turn();

    // Responses with unknown tags
    inject_response(1, {SOURCE_HOST, 16'h0BAD});
    inject_response(0, {2'b11, 16'h0001});
    wait_cycles(50);
    expect_register(REG_DROPPED_RSP, 32'hFFFF_FFFF, model.expected_drops, "DROPPED_RSP");

    // Host writes carry no byte enables, so every host write must leave as a full line
    $display("directed: every host write checked for a full-line byte mask");
    minimum_checks = 200;
  endtask

  // ----------------------------------------------------------------------------
  // Run: queues
  // ----------------------------------------------------------------------------

  task automatic test_queues();
    logic [33:0]   warm [$];
    logic [33:0]   cold [$];
    logic [33:0]   busy_cold [$];
    logic [33:0]   group [$];
    logic [33:0]   hpn;
    logic [33:0]   drawn;
    int            line;
    int unsigned   write;
    host_request   held [$];
    command_record command;
    migration      moving;
    location_t     source;

    add_pages(34'h200, 32, 50, warm);
    for (int index = 0; index < 40; index++) begin
      model.add_page(34'h1000 + 34'(8 * index), new_frame(random.below(2)));
      cold.push_back(34'h1000 + 34'(8 * index));
      model.add_page(34'h2000 + 34'(8 * index), new_frame(random.below(2)));
      busy_cold.push_back(34'h2000 + 34'(8 * index));
    end
    add_pages(34'h400, 8, 0, group);
    start_engine();
    touch_pages(warm);

    // One cold page fills the miss queue while its fill waits, so the fill must enter L0 anyway
    tier_settings[0].latency_min = 40;
    tier_settings[0].latency_max = 60;
    held.push_back(send(cold[39], 0, 0));
    for (int index = 1; index < 24; index++)
      held.push_back(send(cold[39], index % 6, index % 3 == 1));
    wait_requests(held, 2000);
    held.delete();

    // Miss queue: forty pages in forty table lines behind slow fetches
    tier_settings[0].latency_min = 60;
    tier_settings[0].latency_max = 120;
    foreach (cold[index])
      void'(send(cold[index], index, 0));
    foreach (cold[index])
      void'(send(cold[index], index, 1));
    foreach (cold[index])
      void'(send(cold[index], index, 0));
    drain(20000);
    tier_settings[0].latency_min = 4;
    tier_settings[0].latency_max = 12;

    // Misses under full host load
    for (int index = 0; index < 1600; index++) begin
      if (index % 40 == 0) begin
        line = random.below(64);
        write = random.below(2);
        void'(send(busy_cold[index / 40], line, write));
      end
      else begin
        drawn = warm[random.below(warm.size())];
        line = random.below(64);
        write = random.chance(40);
        void'(send(drawn, line, write));
      end
    end
    drain(20000);

    // Hold queue: twenty-four requests to the line being copied
    hpn = group[0];
    void'(send(hpn, 0, 0));
    drain(2000);
    source = model.pages[hpn].map;
    hold_line(0, source, 20);
    start_migration(hpn, 1, command);
    moving = command.moving;
    wait_copy_read(moving, 20, 3000);
    for (int index = 0; index < 24; index++)
      held.push_back(send(hpn, 20, index % 3 == 0));
    for (int index = 0; index < 16; index++)
      void'(send(warm[index], index, 0));
    wait_cycles(400);
    release_line(0);
    wait_requests(held, 3000);
    drain(5000);
    wait_commands(5000);
    read_page(hpn);
    drain(3000);
    queues_replay_miss();
    queues_replay_hold();
    minimum_checks = 1500;
  endtask

  // Five misses to one empty set are filled in turn behind slow fetches while a full hold
  // queue keeps their replays out of L0. The fifth fill replaces the first page, whose
  // replay then misses again and waits for another fill of its line.
  task automatic queues_replay_miss();
    logic [33:0]   same_set [$];
    logic [33:0]   hpn;
    host_request   held [$];
    host_request   missed [$];
    command_record command;
    migration      moving;
    location_t     source;
    longint        fetches;
    int            cycles;

    for (int index = 0; index < 5; index++) begin
      model.add_page(34'h5093 + 34'(index) * 34'h100, new_frame(random.below(2)));
      same_set.push_back(34'h5093 + 34'(index) * 34'h100);
    end
    hpn = 34'h5800;
    model.add_page(hpn, new_frame(1));
    source = model.pages[hpn].map;
    hold_line(1, source, 30);
    start_migration(hpn, 0, command);
    moving = command.moving;
    wait_copy_read(moving, 33, 3000);

    // Misses first, then enough requests to the line being copied to fill the hold queue
    tier_settings[0].latency_min = 60;
    tier_settings[0].latency_max = 60;
    fetches = model.table_fetch_count;
    foreach (same_set[index])
      missed.push_back(send(same_set[index], index, index % 2));
    for (int index = 0; index < 20; index++)
      held.push_back(send(hpn, 30, index % 4 == 0));
    cycles = 0;
    while (model.table_fetch_count - fetches < 5 && cycles < 3000) begin
      @(posedge mclk);
      cycles++;
    end
    wait_cycles(120);
    foreach (held[index])
      if (held[index].arrived)
        model.error($sformatf("request %0d to line 30 of page %0h left before its copy write", index, hpn));
    release_line(1);
    wait_requests(held, 3000);
    wait_requests(missed, 3000);
    $display("queues: five misses to one set took %0d table fetches", model.table_fetch_count - fetches);
    tier_settings[0].latency_min = 4;
    tier_settings[0].latency_max = 12;
    wait_commands(5000);
    foreach (same_set[index])
      void'(send(same_set[index], 40 + index, 0));
    drain(3000);
  endtask

  // Misses of a page parked before its migrate replay while their line is being copied
  // and the hold queue is full of requests for another page's line being copied. The
  // replays must wait in the miss queue for hold room, and leave after their copy write.
  task automatic queues_replay_hold();
    logic [33:0]   replayed;
    logic [33:0]   filler;
    command_record first;
    command_record second;
    host_request   missed [$];
    host_request   held [$];

    replayed = 34'h5A00;
    filler = 34'h5B00;
    model.add_page(replayed, new_frame(1));
    model.add_page(filler, new_frame(0));
    void'(send(filler, 0, 0));
    drain(2000);

    // The filler page's copy stops at line 20
    hold_line(0, model.pages[filler].map, 20);
    start_migration(filler, 1, second);
    wait_copy_read(second.moving, 20, 3000);

    // Misses wait for their table line, then the page's copy stops at line 30
    tier_settings[0].hold_table_responses = 1;
    for (int index = 0; index < 6; index++)
      missed.push_back(send(replayed, 30, index % 2));
    wait_cycles(100);
    hold_line(1, model.pages[replayed].map, 30);
    start_migration(replayed, 0, first);
    wait_copy_read(first.moving, 30, 3000);

    // Hold queue full, then the fill arrives
    for (int index = 0; index < 20; index++)
      held.push_back(send(filler, 20, index % 3 == 0));
    wait_cycles(200);
    tier_settings[0].hold_table_responses = 0;
    wait_cycles(300);
    foreach (missed[index])
      if (missed[index].arrived)
        model.error($sformatf("replay %0d to line 30 of page %0h left before its copy write", index, replayed));

    // Hold room returns once the filler's line is copied
    release_line(0);
    wait_requests(held, 3000);
    wait_cycles(100);
    foreach (missed[index])
      if (missed[index].arrived)
        model.error($sformatf("replay %0d to line 30 of page %0h left before its copy write", index, replayed));
    release_line(1);
    wait_requests(missed, 3000);
    wait_commands(5000);
    read_page(replayed);
    drain(3000);
  endtask

  // ----------------------------------------------------------------------------
  // Run: slots
  // ----------------------------------------------------------------------------

  // A write to a page with a live slot goes to the destination, whether its
  // line is uncopied, being copied or below the pointer. Each write is
  // followed by a read of its line, which the model checks against it.
  task automatic probe_slot_pages(command_record commands [$], int first, int last, int line_base, string what);
    host_request probes [$];
    int          lines [$];
    for (int index = first; index <= last; index++) begin
      int line = line_base + index % 16;
      lines.push_back(line);
      probes.push_back(send(commands[index].hpn, line, 1));
      probes.push_back(send(commands[index].hpn, line, 0));
    end
    wait_requests(probes, 5000);
    for (int index = first; index <= last; index++) begin
      migration moving = commands[index].moving;
      if (moving == null || moving.host_write_stamp[lines[index - first]] == 0)
        model.error($sformatf("slots: write to line %0d of page %0h, %s, did not reach its destination",
                              lines[index - first], commands[index].hpn, what));
    end
  endtask

  task automatic test_slots();
    logic [33:0]   warm [$];
    logic [33:0]   moving_pages [$];
    logic [33:0]   refill_pages [$];
    logic [33:0]   first;
    command_record commands [$];
    command_record refills [$];
    command_record command;
    command_record waiting;
    host_request   held [$];
    location_t     source;
    location_t     destination;
    int            count;
    int            popped;

    add_pages(34'h200, 32, 50, warm);
    model.add_page(34'h500, new_frame(0));
    moving_pages.push_back(34'h500);
    add_pages(34'h501, 39, 100, moving_pages);
    start_engine();
    count = migrations_capacity;

    // About two copies for each slot, so the run grows with the slots
    extend_watchdog(40000 + 600 * count);

    // One page for each slot and one to wait, at least 40
    if (moving_pages.size() < count + 1)
      add_pages(34'h500 + 34'(moving_pages.size()), count + 1 - moving_pages.size(), 100, moving_pages);
    for (int index = 0; index < count; index++) begin
      model.add_page(34'h5400 + 34'(index), new_frame(0));
      refill_pages.push_back(34'h5400 + 34'(index));
    end
    touch_pages(warm);
    touch_pages(moving_pages);
    touch_pages(refill_pages);

    // Every slot taken: far copies held, the first page held at line 63
    first = moving_pages[0];
    source = model.pages[first].map;
    hold_line(0, source, 63);
    tier_settings[1].hold_copy_responses = 1;
    start_migration(first, 1, command);
    commands.push_back(command);
    destination = command.destination;
    for (int index = 1; index <= count; index++) begin
      start_migration(moving_pages[index], 0, command);
      commands.push_back(command);
    end
    waiting = commands[count];
    wait_cycles(100);
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, count, "ACTIVE_SLOTS with every slot taken");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH - 1, "CMD_STATUS with a migrate waiting");

    // The CAM matches every slot but the two with copy contexts, whose
    // copies are held, and the descriptor of each gives its destination
    probe_slot_pages(commands, 2, count - 1, 40, "every slot taken");
    if (waiting.moving.copy_reads != 0)
      model.error("slots: the waiting migrate started a copy while every slot was taken");

    // Host traffic to the waiting page and to warm pages
    traffic_pages = warm;
    traffic_pages.push_back(moving_pages[count]);
    traffic_write_percent = 40;
    traffic_on = 1;
    wait_covered(commands[0].moving, 63, 4000);
    wait_copy_read(commands[0].moving, 63, 4000);
    probe_slot_pages(commands, 0, 0, 20, "below the pointer of the first slot");

    // Requests held on line 63 while the destination stalls after its copy write
    for (int index = 0; index < 8; index++)
      held.push_back(send(first, 63, index % 2));
    wait_cycles(60);
    tier_settings[1].stall_on_write_address = line_address(destination, 6'd63);
    tier_settings[1].stall_on_write_cycles = 20;
    tier_settings[1].stall_on_write_valid = 1;
    release_line(0);
    wait_requests(held, 3000);
    if (tier_settings[1].stall_on_write_valid)
      model.error("copy write of line 63 to the destination not seen");

    // The commit of the first page comes only after its held requests have left
    while (!commands[0].moving.commit_seen && model.mclk_cycle < watchdog_cycles)
      @(posedge mclk);
    $display("slots: held requests on line 63 left at mclk %0d to %0d, commit seen at mclk %0d",
             held[0].arrival_cycle, held[held.size() - 1].arrival_cycle, commands[0].moving.commit_cycle);
    foreach (held[index])
      if (!held[index].arrived || held[index].arrival_cycle > commands[0].moving.commit_cycle)
        model.error($sformatf("commit of page %0h seen at mclk %0d before held request %0d left",
                              first, commands[0].moving.commit_cycle, index));

    // The waiting migrate takes the freed slot, and the CAM finds it there
    wait_cycles(40);
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS once a commit freed a slot");
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, count, "ACTIVE_SLOTS with the freed slot taken again");
    probe_slot_pages(commands, count, count, 56, "the slot freed by the first commit");

    // The reused slot's page is held at its first line and the refills'
    // copies are held too, so the other slots free in turn and each takes a
    // refill, the last slot included. Traffic leaves out the two pages that
    // wait in copy contexts, so the hold queue never fills.
    hold_line(1, waiting.source, 0);
    tier_settings[0].hold_copy_responses = 1;
    tier_settings[1].hold_copy_responses = 0;
    traffic_pages = warm;
    for (int index = 0; index < count; index++)
      traffic_pages.push_back(moving_pages[index]);
    for (int index = 1; index < count - 1; index++)
      traffic_pages.push_back(refill_pages[index]);
    for (int index = 0; index < count - 1; index++) begin
      pop_completions(popped);
      start_migration(refill_pages[index], 1, command);
      refills.push_back(command);
    end
    wait_queue_empty(400);
    wait_cycles(40);
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, count, "ACTIVE_SLOTS with every slot refilled");
    for (int index = 1; index < count; index++)
      if (!commands[index].moving.commit_seen)
        model.error($sformatf("slots: page %0h holds its slot while every refill has one", commands[index].hpn));
    traffic_on = 0;
    drain(5000);

    // The oldest refill waits in a copy context, the others have no context
    probe_slot_pages(refills, 1, count - 2, 44, "every slot refilled");
    for (int index = 1; index < count; index++)
      void'(send(moving_pages[index], 40 + index % 16, 0));
    drain(5000);

    // Release the held copies and finish every copy under traffic
    traffic_pages.push_back(moving_pages[count]);
    traffic_pages.push_back(refill_pages[0]);
    traffic_on = 1;
    release_line(1);
    tier_settings[0].hold_copy_responses = 0;
    wait_commands(20000);
    traffic_on = 0;
    drain(5000);
    for (int index = 0; index <= count; index += 4)
      read_page(moving_pages[index]);
    read_page(refill_pages[count - 2]);
    drain(5000);
    slots_descriptor_rows();
    slots_stopped_copies();
    minimum_checks = 1500;
  endtask

  // In the probe bench, the descriptor rows of the first and last slot of
  // each bank were written again after their slot was freed
  task automatic slots_descriptor_rows();
    int banks = migrations_capacity > 32 ? 2 : 1;
    int rows [2] = '{0, (migrations_capacity > 32 ? 32 : migrations_capacity) - 1};
    string units [2] = '{"u_inflight.u_source", "gen_upper_bank.u_source"};
    if (!descriptor_probe_bound)
      return;
    for (int bank = 0; bank < banks; bank++)
      foreach (rows[index]) begin
        int writes = descriptor_row_writes_of(units[bank], rows[index]);
        if (writes < 2)
          model.error($sformatf("slots: descriptor row %0d of %s written %0d times, a reused slot writes it twice",
                                rows[index], units[bank], writes));
        else
          $display("slots: descriptor row %0d of %s written %0d times", rows[index], units[bank], writes);
      end
  endtask

  // Every slot is filled before any copy data returns, then the pages copy two at a time.
  // Each pair stops at line 9, 10 or 11 with the reads of the later lines issued, so the
  // request to the stop line and to the three lines above it must wait for their copy writes.
  task automatic slots_stopped_copies();
    logic [33:0]   pages [$];
    command_record commands [$];
    command_record command;
    host_request   probes [$];
    int            count;
    int            popped;

    count = migrations_capacity;
    for (int index = 0; index < count; index++) begin
      model.add_page(34'hD00 + 34'(index), new_frame(index % 2));
      pages.push_back(34'hD00 + 34'(index));
    end

    // Even pages move from near to far, odd pages from far to near
    tier_settings[0].hold_copy_responses = 1;
    tier_settings[1].hold_copy_responses = 1;
    foreach (pages[index]) begin
      start_migration(pages[index], index % 2 == 0, command);
      commands.push_back(command);
    end
    wait_slots(count, 200);
    for (int member = 0; member < 2; member++)
      hold_line(commands[member].source.tier, commands[member].source, 9);
    tier_settings[0].hold_copy_responses = 0;
    tier_settings[1].hold_copy_responses = 0;

    for (int first = 0; first < count; first += 2) begin
      int stop = 9 + (first / 2) % 3;

      // Copies stopped with the stop line and the next three read
      for (int member = 0; member < 2; member++) begin
        wait_covered(commands[first + member].moving, stop, 4000);
        wait_copy_read(commands[first + member].moving, stop + 3, 4000);
      end

      probes.delete();
      for (int member = 0; member < 2; member++) begin
        logic [33:0] hpn = pages[first + member];
        void'(send(hpn, stop - 1, 0));
        probes.push_back(send(hpn, stop, 0));
        probes.push_back(send(hpn, stop + 1, 0));
        probes.push_back(send(hpn, stop + 2, 1));
        probes.push_back(send(hpn, stop + 2, 0));
        probes.push_back(send(hpn, stop + 3, 0));
      end
      wait_cycles(80);
      foreach (probes[index])
        if (probes[index].arrived)
          model.error($sformatf("request to line %0d of page %0h, which was being copied, left before its copy write",
                                probes[index].line, probes[index].hpn));

      // The next pair is held before this one finishes, so it stops too
      if (first + 2 < count) begin
        for (int member = 0; member < 2; member++)
          hold_line(commands[first + 2 + member].source.tier, commands[first + 2 + member].source,
                    9 + ((first + 2) / 2) % 3);
      end
      else begin
        release_line(0);
        release_line(1);
      end
      wait_requests(probes, 3000);
      pop_completions(popped);
    end
    wait_commands(20000);
    foreach (pages[index])
      for (int line = 8; line < 15; line++)
        void'(send(pages[index], line, 0));
    drain(5000);
  endtask

  // ----------------------------------------------------------------------------
  // Run: stale
  // ----------------------------------------------------------------------------

  task automatic test_stale();
    logic [33:0]   warm [$];
    logic [33:0]   group [$];
    logic [33:0]   cold [$];
    logic [33:0]   hpn;
    logic [33:0]   drawn;
    int            line;
    int unsigned   write;
    command_record command;
    migration      moving;
    location_t     source;

    add_pages(34'h200, 32, 50, warm);
    for (int index = 0; index < 12; index++)
      add_pages(34'h600 + 34'(8 * index), 8, 50, group);
    for (int index = 0; index < 24; index++) begin
      model.add_page(34'h3000 + 34'(8 * index), new_frame(random.below(2)));
      cold.push_back(34'h3000 + 34'(8 * index));
    end
    start_engine();
    touch_pages(warm);

    // Neighbour misses across the commit of every migration
    tier_settings[0].latency_min = 20;
    tier_settings[0].latency_max = 50;
    for (int step = 0; step < 8; step++) begin
      int offset = 3 * step - 6;
      hpn = group[8 * step];
      source = model.pages[hpn].map;
      hold_line(source.tier, source, 63);
      start_migration(hpn, !source.tier, command);
      moving = command.moving;
      wait_copy_read(moving, 63, 3000);
      wait_covered(moving, 63, 3000);
      if (offset < 0) begin
        for (int neighbour = 1; neighbour < 4; neighbour++)
          void'(send(hpn + 34'(neighbour), neighbour, 0));
        wait_cycles(-offset);
        release_line(source.tier);
      end
      else begin
        release_line(source.tier);
        wait_cycles(offset);
        for (int neighbour = 1; neighbour < 4; neighbour++)
          void'(send(hpn + 34'(neighbour), neighbour, 0));
      end
      for (int index = 0; index < 40; index++) begin
        void'(send(hpn, index, index % 4 == 1));
        void'(send(hpn + 34'(4 + index % 4), index, 0));
        wait_cycles(3);
      end
      wait_commands(5000);
      drain(5000);
    end

    // table_write racing neighbour fetches
    for (int step = 0; step < 4; step++) begin
      hpn = group[64 + 8 * step];
      if (step % 2 == 0)
        void'(send(hpn + 34'd1, 1, 0));
      push_command(OP_TABLE_WRITE, hpn, model.pages[hpn].map, new_frame(random.below(2)), command);
      if (step % 2 == 1)
        void'(send(hpn + 34'd1, 1, 0));
      wait_commands(5000);
      drain(5000);
      read_page(hpn);
      drain(5000);
    end
    tier_settings[0].latency_min = 4;
    tier_settings[0].latency_max = 12;

    // Finite response buffer: request ready waits on responses
    tier_settings[0].buffer_limit = 2;
    tier_settings[0].latency_min = 10;
    tier_settings[0].latency_max = 30;
    tier_settings[0].reorder = 0;
    hpn = warm[0];
    if (model.pages[hpn].map.tier == 0)
      start_migration(hpn, 1, command);
    for (int index = 0; index < 800; index++) begin
      if (index % 32 == 0)
        void'(send(cold[(index / 32) % cold.size()], index % 64, 0));
      else begin
        drawn = warm[random.below(warm.size())];
        line = random.below(64);
        write = random.chance(30);
        void'(send(drawn, line, write));
      end
    end
    drain(20000);
    wait_commands(10000);
    tier_settings[0].buffer_limit = 0;
    tier_settings[0].reorder = 1;
    tier_settings[0].latency_min = 4;
    tier_settings[0].latency_max = 12;
    stale_commit_sweep();
    stale_full_set();
    minimum_checks = 1000;
  endtask

  // With fixed latencies, the commit of a page reaches L3 two cycles later in each round
  // relative to the fill of its table line, which a neighbour's miss fetched. The rounds
  // span the fetch in flight, the probes, the fill writes and the finished fill.
  task automatic stale_commit_sweep();
    logic [33:0]   line_pages [$];
    logic [33:0]   hpn;
    command_record command;
    migration      moving;
    location_t     source;

    for (int tier = 0; tier < 2; tier++) begin
      tier_settings[tier].latency_min = 16;
      tier_settings[tier].latency_max = 16;
    end
    for (int step = 0; step < 20; step++) begin
      line_pages.delete();
      add_pages(34'h4800 + 34'(8 * step), 8, 0, line_pages);
      hpn = line_pages[0];
      source = model.pages[hpn].map;
      hold_line(0, source, 63);
      start_migration(hpn, 1, command);
      moving = command.moving;
      wait_copy_read(moving, 63, 3000);
      wait_covered(moving, 63, 3000);
      void'(send(line_pages[1], 7, 0));
      wait_cycles(16 + 2 * step);
      release_line(0);
      wait_commands(5000);
      drain(5000);
      void'(send(hpn, 2, 0));
      void'(send(line_pages[1], 2, 0));
      void'(send(line_pages[2], 2, 0));
      drain(3000);
    end
    for (int tier = 0; tier < 2; tier++) begin
      tier_settings[tier].latency_min = 4;
      tier_settings[tier].latency_max = 12;
    end
  endtask

  task automatic expect_misses(logic [31:0] earlier, int added, string what);
    logic [31:0] now;
    register_read(REG_CACHE_MISSES, now);
    if (now - earlier != 32'(added))
      model.error($sformatf("%s counted %0d misses, expected %0d", what, now - earlier, added));
  endtask

  // Four pages of set E5 come from four table lines and are used in the order A, B, C, D.
  // A fifth page X of that set misses, and a table_write to its line neighbour Y makes
  // the fetch stale. The refill must fetch again and replace A, the least recently used.
  task automatic stale_full_set();
    logic [33:0]   used [$];
    logic [33:0]   missing;
    logic [33:0]   neighbour;
    logic [33:0]   companion;
    logic [31:0]   misses;
    longint        fetches;
    int            cycles;
    command_record command;

    for (int index = 0; index < 4; index++) begin
      model.add_page(34'h7E5 + 34'(index) * 34'h100, new_frame(random.below(2)));
      used.push_back(34'h7E5 + 34'(index) * 34'h100);
    end
    companion = 34'h7E6;
    missing = 34'hBE5;
    neighbour = 34'hBE4;
    model.add_page(companion, new_frame(random.below(2)));
    model.add_page(missing, new_frame(random.below(2)));
    model.add_page(neighbour, new_frame(random.below(2)));

    // Installed in turn, then used in order, with A's line neighbour used last
    foreach (used[index]) begin
      void'(send(used[index], index, 0));
      drain(2000);
    end
    register_read(REG_CACHE_MISSES, misses);
    foreach (used[index]) begin
      void'(send(used[index], 8 + index, index % 2));
      drain(2000);
    end
    void'(send(companion, 3, 0));
    drain(2000);
    expect_misses(misses, 0, "second use of four pages of one set");

    // Fetch for X held until the table_write to Y has left L3
    tier_settings[0].hold_table_responses = 1;
    fetches = model.table_fetch_count;
    void'(send(missing, 5, 0));
    cycles = 0;
    while (model.table_fetch_count == fetches && cycles < 2000) begin
      @(posedge mclk);
      cycles++;
    end
    if (model.table_fetch_count == fetches)
      model.error($sformatf("no table fetch for page %0h within 2000 cycles", missing));
    push_command(OP_TABLE_WRITE, neighbour, model.pages[neighbour].map, new_frame(random.below(2)), command);
    wait_commands(3000);
    tier_settings[0].hold_table_responses = 0;
    drain(3000);
    if (model.table_fetch_count - fetches != 2)
      model.error($sformatf("a fetch made stale by a table_write took %0d fetches, not 2",
                            model.table_fetch_count - fetches));
    void'(send(neighbour, 1, 0));
    drain(2000);

    // B, C and D still hit, A misses, and the refetch of A's line finds its neighbour in place
    register_read(REG_CACHE_MISSES, misses);
    for (int index = 1; index < 4; index++) begin
      void'(send(used[index], 16 + index, 0));
      drain(2000);
    end
    expect_misses(misses, 0, "pages B to D after X replaced the least recently used A");
    void'(send(used[0], 20, 0));
    drain(2000);
    expect_misses(misses, 1, "page A after X replaced it");
    void'(send(companion, 3, 0));
    void'(send(used[0], 8, 0));
    drain(2000);
    expect_misses(misses, 1, "A and its neighbour after the refill of A's line");
  endtask

  // ----------------------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------------------

  task automatic start_mixed_traffic();
    traffic_pages = pool;
    control_pages = pool;
    traffic_write_percent = 50;
    migrations_limit = 2;
    traffic_on = 1;
    control_on = 1;
  endtask

  // host_req_ready returns in the window that the specification gives
  task automatic check_ready_return(bit after_mclk);
    longint mclk_start = model.mclk_cycle;
    int     hclk_edges = 0;
    while (host_req_ready !== 1'b1 && hclk_edges < 2000) begin
      @(posedge hclk);
      hclk_edges++;
    end
    if (after_mclk) begin
      if (model.mclk_cycle - mclk_start < 256 || model.mclk_cycle - mclk_start > 300)
        model.error($sformatf("host_req_ready rose %0d mclk cycles after an mclk release, not in 256 to 300",
                              model.mclk_cycle - mclk_start));
    end
    else if (hclk_edges > 16)
      model.error($sformatf("host_req_ready rose %0d hclk cycles after an hclk release, more than 16", hclk_edges));
  endtask

  task automatic test_reset_mclk();
    logic [33:0] fresh [$];
    logic [31:0] data;
    logic [1:0]  response;
    logic [17:0] stale_tags [$];

    add_pages(34'h200, 48, 50, pool);
    add_pages(34'h800, 16, 50, fresh);
    start_engine();
    touch_pages(pool);
    start_mixed_traffic();
    wait_cycles(600);
    pause_control();
    wait_cycles(20);

    // Tags of reads still open at the controllers
    foreach (u_near.pending[index])
      stale_tags.push_back(u_near.pending[index].tag);
    foreach (u_far.pending[index])
      stale_tags.push_back(u_far.pending[index].tag);

    // Reset in mid traffic, with the control port answering
    assert_mclk_reset();
    #(6ns);
    expect_register(REG_CMD_STATUS, 32'hFFFF_FFFF, 0, "CMD_STATUS during an mclk reset");
    expect_register(REG_CPL_COUNT, 32'hFFFF_FFFF, 0, "CPL_COUNT during an mclk reset");
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset");
    u_axi.write(REG_CMD_PUSH, {30'b0, OP_TABLE_WRITE}, 4'hF, response);
    if (response !== RESP_SLVERR)
      model.error($sformatf("CMD_PUSH during an mclk reset answered %0d, not SLVERR", response));
    #(25ns);
    fork
      register_read(REG_CPL_COUNT, data);
    join_none
    release_mclk_reset();
    fork
      check_ready_return(1);
    join_none

    // Stale responses come back before the first new read can go out
    while (near_rsp_ready !== 1'b1 || far_rsp_ready !== 1'b1)
      @(posedge mclk);
    inject_response(0, {SOURCE_TABLE, 16'h0000});
    inject_response(1, {SOURCE_COPY, 16'h0000});
    inject_response(1, {SOURCE_HOST, 16'h1234});
    for (int index = 0; index < stale_tags.size() && index < 4; index++)
      inject_response(stale_tags[index][16] ? 1'b1 : 1'b0, stale_tags[index]);
    wait_until_ready(3000);
    foreach (fresh[index])
      traffic_pages.push_back(fresh[index]);
    control_on = 1;
    wait_cycles(1500);
    minimum_checks = 1000;
  endtask

  task automatic test_reset_hclk();
    add_pages(34'h200, 48, 50, pool);
    start_engine();
    touch_pages(pool);
    start_mixed_traffic();
    for (int step = 0; step < 3; step++) begin
      wait_cycles(500 + 37 * step);
      assert_hclk_reset();
      #(25ns + step * 0.31ns);
      release_hclk_reset();
      check_ready_return(0);
      wait_until_ready(1000);
    end
    wait_cycles(800);
    traffic_on = 0;
    drain(5000);
    model.forget_dropped();
    minimum_checks = 1000;
  endtask

  task automatic test_reset_cclk();
    logic [31:0] data;
    add_pages(34'h200, 48, 50, pool);
    start_engine();
    touch_pages(pool);
    start_mixed_traffic();
    wait_cycles(600);

    // Migrations in flight and a read on the bus
    pause_control();
    while (model.open_migrations() == 0)
      @(posedge mclk);
    fork
      register_read(REG_CPL_COUNT, data);
    join_none
    @(posedge cclk);
    @(posedge cclk);
    assert_cclk_reset();
    #(25ns);
    release_cclk_reset();
    expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, model.register_value[REG_TABLE_BASE_LO],
                    "TABLE_BASE_LO after a cclk reset");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after a cclk reset");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset");
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after a cclk reset");

    // Migrations that commit after the reset post into the emptied queue
    foreach (model.commands[cookie]) begin
      command_record command = model.commands[cookie];
      if (command.optional && command.moving != null && !command.moving.commit_seen
          && command.moving.lines_covered() < 48 && command.status == STATUS_DONE && !command.status_either)
        command.optional = 0;
    end
    control_on = 1;
    wait_cycles(800);

    // TABLE_BASE keeps a new value over a cclk reset while only warm pages are used
    pause_control();
    wait_commands(8000);
    register_write(REG_TABLE_BASE_LO, 32'h40);
    wait_cycles(40);
    assert_cclk_reset();
    #(25ns);
    fork
      register_read(REG_ID, data);
    join_none
    release_cclk_reset();
    wait_cycles(40);
    expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 32'h40, "TABLE_BASE_LO after a second cclk reset");
    control_on = 1;
    wait_cycles(600);

    // TABLE_BASE over resets of the two domains, apart and overlapped
    base_over_resets();
    minimum_checks = 1000;
  endtask

  // A request crosses the FIFO while one side resets at a swept phase
  task automatic sweep_fifo(bit mclk_side, int phase);
    host_request request;
    host_request probe;
    $display("sweep: %s reset during a FIFO transfer, phase %0d", mclk_side ? "mclk" : "hclk", phase);
    request = send(pool[phase % pool.size()], phase, phase % 2);
    while (!request.accepted)
      @(posedge hclk);
    #((100 + phase * 650) * 1ps);
    if (mclk_side) begin
      assert_mclk_reset();
      #(RESET_MINIMUM_NS * 1ns);
      release_mclk_reset();
    end
    else begin
      assert_hclk_reset();
      #(RESET_MINIMUM_NS * 1ns);
      release_hclk_reset();
    end
    probe = send(pool[(phase + 5) % pool.size()], phase + 1, 0);
    wait_until_ready(3000);
    wait_requests('{probe}, 3000);
    drain(3000);
    model.forget_dropped();
  endtask

  // A command crosses from cclk to mclk while one side resets at a swept phase
  task automatic sweep_command(bit mclk_side, int phase, logic [33:0] target, logic [33:0] probe_page);
    command_record command;
    $display("sweep: %s reset during a command transfer, phase %0d", mclk_side ? "mclk" : "cclk", phase);
    fork
      push_command(OP_TABLE_WRITE, target, model.pages[target].map, new_frame(phase % 2), command);
      begin
        do
          @(posedge cclk);
        while (axi_awaddr != REG_CMD_PUSH || axi_wvalid !== 1'b1 || axi_wready !== 1'b1);
        @(posedge cclk);
        #((100 + phase * 700) * 1ps);
        if (mclk_side)
          assert_mclk_reset();
        else
          assert_cclk_reset();
        #(RESET_MINIMUM_NS * 1ns);
        if (mclk_side)
          release_mclk_reset();
        else
          release_cclk_reset();
      end
    join
    wait_until_ready(3000);
    wait_commands(3000);
    push_command(OP_TABLE_WRITE, probe_page, model.pages[probe_page].map, new_frame(1), command);
    wait_commands(3000);
    if (command == null || !command.done)
      model.error($sformatf("command after a reset at phase %0d was not completed", phase));
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after a swept reset");
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT after a swept reset");
  endtask

  // Every slot taken, its copy held, and one page in each slot behind a
  // copy context, while host traffic runs
  task automatic fill_slots(logic [33:0] first, output command_record commands [$]);
    logic [33:0]   pages [$];
    command_record command;
    commands.delete();
    add_pages(first, migrations_capacity, 50, pages);
    tier_settings[0].hold_copy_responses = 1;
    tier_settings[1].hold_copy_responses = 1;
    foreach (pages[index]) begin
      start_migration(pages[index], !model.pages[pages[index]].map.tier, command);
      commands.push_back(command);
    end
    wait_slots(migrations_capacity, 400);
    traffic_pages = pool;
    for (int index = 2; index < pages.size(); index++)
      traffic_pages.push_back(pages[index]);
    traffic_write_percent = 50;
    traffic_on = 1;
    wait_cycles(100);
  endtask

  // ID is the first access after the reset, then the slots that it keeps
  task automatic expect_after_reset(int slots, string what);
    logic [31:0] data;
    register_read(REG_ID, data);
    wait_until_ready(3000);
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, slots, $sformatf("ACTIVE_SLOTS after %s", what));
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, $sformatf("CMD_STATUS after %s", what));
  endtask

  // Each reset alone and all together with every slot taken. An hclk or cclk
  // reset keeps the slots, an mclk reset frees them all.
  task automatic reset_slots_taken();
    command_record commands [$];
    int            count = migrations_capacity;

    fill_slots(34'h6000, commands);
    pulse_reset(0, 1, 0, RESET_MINIMUM_NS);
    expect_after_reset(count, "an hclk reset with every slot taken");
    wait_cycles(200);
    pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
    expect_after_reset(count, "a cclk reset with every slot taken");

    // The migrations in flight still complete once their copies go on
    foreach (commands[index])
      if (commands[index] != null && commands[index].moving != null && !commands[index].done)
        commands[index].optional = 0;
    wait_cycles(200);
    pulse_reset(1, 0, 0, RESET_MINIMUM_NS);
    expect_after_reset(0, "an mclk reset with every slot taken");
    traffic_on = 0;
    drain(5000);
    model.forget_dropped();

    fill_slots(34'h6100, commands);
    pulse_reset(1, 1, 1, RESET_MINIMUM_NS);
    expect_after_reset(0, "all resets together with every slot taken");
    traffic_on = 0;
    tier_settings[0].hold_copy_responses = 0;
    tier_settings[1].hold_copy_responses = 0;
    drain(5000);
    model.forget_dropped();
    $display("reset_all: each reset alone and all together with %0d slots taken", count);

    // Every slot serves again after the last reset
    fill_slots(34'h6200, commands);
    traffic_on = 0;
    tier_settings[0].hold_copy_responses = 0;
    tier_settings[1].hold_copy_responses = 0;
    wait_commands(20000);
    drain(5000);
  endtask

  task automatic test_reset_all();
    logic [33:0] targets [$];
    logic [31:0] data;
    add_pages(34'h200, 32, 50, pool);
    add_pages(34'hA00, 48, 50, targets);
    start_engine();

    // Every slot is filled three times, so the run grows with the slots
    extend_watchdog(40000 + 600 * migrations_capacity);
    touch_pages(pool);

    // Each reset alone, then together, at the minimum length from random traffic
    for (int step = 0; step < 5; step++) begin
      start_mixed_traffic();
      wait_cycles(random.range(200, 400));
      pause_control();
      case (step)
        0: pulse_reset(1, 0, 0, RESET_MINIMUM_NS);
        1: pulse_reset(0, 1, 0, RESET_MINIMUM_NS);
        2: pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
        3: pulse_reset(1, 1, 1, RESET_MINIMUM_NS);
        default: begin
          assert_mclk_reset();
          #(7.3ns);
          assert_hclk_reset();
          #(5.1ns);
          assert_cclk_reset();
          #((RESET_MINIMUM_NS - 12.4) * 1ns);
          release_mclk_reset();
          #(7.3ns);
          release_hclk_reset();
          #(5.1ns);
          release_cclk_reset();
        end
      endcase
      register_read(REG_ID, data);
      wait_until_ready(3000);
    end
    traffic_on = 0;
    control_on = 0;
    drain(5000);
    wait_commands(5000);
    model.forget_dropped();
    reset_slots_taken();

    // Sweeps over a FIFO transfer and a command transfer
    for (int phase = 0; phase < 8; phase++)
      sweep_fifo(0, phase);
    for (int phase = 0; phase < 8; phase++)
      sweep_fifo(1, phase);
    for (int phase = 0; phase < 8; phase++)
      sweep_command(0, phase, targets[phase], targets[24 + phase]);
    for (int phase = 0; phase < 8; phase++)
      sweep_command(1, phase, targets[8 + phase], targets[32 + phase]);
    touch_pages(pool);
    minimum_checks = 100;
  endtask

  // ----------------------------------------------------------------------------
  // Run: reset_commit
  // ----------------------------------------------------------------------------

  // Table base of the run, with bits set on both sides of bit 32
  localparam logic [33:0] COMMIT_TABLE_BASE = 34'h1_08C5_DD00;

  // Edges after a cclk reset falls in which a decided completion may be lost,
  // and the edges from a decision at L3 to its table write's transfer
  localparam int CPL_LOSS_EDGES    = 8;

  // Quarter mclk steps of the cclk reset after a last copy write, from 0.75
  // to 12.5 cycles, so they cross the completion's push
  localparam int COMMIT_RESET_STEPS = 48;
  localparam int TABLE_WRITE_EDGES = 4;

  string       commit_part;
  bit          table_watch = 0;
  logic [33:0] table_watch_line;
  string       table_watch_what;

  function automatic bit part_selected(string name);
    return commit_part == "" || commit_part == name;
  endfunction

  function automatic string tier_name(bit tier);
    if (tier)
      return "far";
    return "near";
  endfunction

  function automatic logic [33:0] table_line_of(logic [33:0] hpn);
    return model.table_base + {3'b000, hpn[33:3]};
  endfunction

  // A commit's table write must not be presented while the watch is on
  always @(posedge mclk)
    if (table_watch && near_req_valid === 1'b1 && near_req_write === 1'b1 && near_req_tag[17:16] == SOURCE_TABLE
        && near_req_addr == table_watch_line) begin
      model.error($sformatf("table write to line %09h presented on the near port while %s",
                            table_watch_line, table_watch_what));
      table_watch = 0;
    end

  // The memory model holds every request of one kind at its port
  task automatic block_requests(bit tier, logic [1:0] source, bit write, int line);
    tier_settings[tier].block_source = source;
    tier_settings[tier].block_write = write;
    tier_settings[tier].block_line_valid = line >= 0;
    tier_settings[tier].block_line = 6'(line);
    tier_settings[tier].block_valid = 1;
  endtask

  task automatic unblock_requests(bit tier);
    tier_settings[tier].block_valid = 0;
  endtask

  task automatic wait_blocked(bit tier, logic [33:0] address, int limit, string what);
    int cycles = 0;
    while (!(block_holding[tier] && block_held_address[tier] == address) && cycles < limit) begin
      @(posedge mclk);
      cycles++;
    end
    if (!(block_holding[tier] && block_held_address[tier] == address))
      model.error($sformatf("timed out waiting for %s at %09h on the %s port", what, address, tier_name(tier)));
    else
      $display("reset_commit: %s at %09h held on the %s port from mclk %0d", what, address, tier_name(tier),
               block_held_from[tier]);
  endtask

  function automatic string cookie_list(logic [15:0] cookies [$]);
    string text = "";
    foreach (cookies[index])
      text = {text, index == 0 ? "" : " ", $sformatf("%04h", cookies[index])};
    return text;
  endfunction

  // No completion may be posted while the hold lasts
  task automatic poll_while_held(int reads, string what, ref logic [15:0] seen [$]);
    logic [31:0] data;
    for (int index = 0; index < reads; index++) begin
      wait_cycles(16);
      register_read(REG_CPL_POP, data);
      if (data[31] === 1'b1) begin
        model.error($sformatf("CPL_POP returned status %0d for cookie %04h while %s", data[18:16], data[15:0], what));
        model.completion_popped(data[18:16], data[15:0]);
        seen.push_back(data[15:0]);
      end
    end
  endtask

  // The copy write is taken at an mclk edge, and the memory model records it
  // before its drive delay has passed
  task automatic wait_copy_written(migration moving, int line, int limit);
    int cycles = 0;
    do begin
      @(posedge mclk);
      #(2 * DRIVE_DELAY);
      cycles++;
    end while (moving.copy_write_stamp[line] == 0 && cycles < limit);
    if (moving.copy_write_stamp[line] == 0)
      model.error($sformatf("copy write of line %0d of page %0h not seen", line, moving.hpn));
  endtask

  // Every line written by the host, then moved from near to far while the far
  // tier holds the copy write of line 63. Held to the mclk reset, or released
  // and reset the given number of edges after its transfer. Either way every
  // line must read the host's data afterwards.
  task automatic commit_last_line(logic [33:0] hpn, int reset_edges);
    command_record command;
    migration      moving;
    logic [15:0]   seen [$];
    string         what;

    $display("reset_commit: copy write of line 63 held, mclk reset %0s", reset_edges < 0 ? "during the hold" :
             $sformatf("%0d edges after its transfer", reset_edges));
    model.add_page(hpn, new_frame(0));
    for (int line = 0; line < 64; line++)
      void'(send(hpn, line, 1));
    drain(3000);

    block_requests(1, SOURCE_COPY, 1, 63);
    start_migration(hpn, 1, command);
    moving = command.moving;
    wait_blocked(1, line_address(moving.destination, 63), 3000, "the copy write of line 63");
    if (reset_edges < 0) begin
      what = $sformatf("the far tier holds the copy write of line 63 of page %0h", hpn);
      table_watch_line = table_line_of(hpn);
      table_watch_what = what;
      table_watch = 1;
      poll_while_held(12, what, seen);
      table_watch = 0;
    end
    else begin
      unblock_requests(1);
      wait_copy_written(moving, 63, 100);
      wait_cycles(reset_edges);
    end

    // The controllers reset with mclk and drop the held request
    assert_mclk_reset();
    unblock_requests(1);
    #(RESET_MINIMUM_NS * 1ns);
    release_mclk_reset();
    wait_until_ready(3000);
    read_page(hpn);
    drain(3000);
  endtask

  // The near tier holds every table write. Page moving goes near to far, with
  // host writes to every fifth line during its copy, and its commit's table
  // write is held. A table_write of page written and a BUSY migrate of page
  // busy, whose copy is held, follow. No completion may come while the hold
  // lasts. Released, the three come in decided order. Reset instead, each page
  // keeps the mapping that its missing completion implies.
  task automatic done_hold(logic [33:0] first, bit reset_during_hold);
    logic [33:0]   moving_page = first;
    logic [33:0]   written_page = first + 34'd8;
    logic [33:0]   busy_page = first + 34'd16;
    command_record moving_command;
    command_record written_command;
    command_record busy_first;
    command_record busy_second;
    migration      moving;
    migration      held;
    logic [15:0]   seen [$];
    logic [15:0]   decided [$];
    logic [31:0]   data;
    string         what;
    int            tries;

    $display("reset_commit: table writes held on the near port, %0s", reset_during_hold ? "then mclk reset" : "then released");
    model.add_page(moving_page, new_frame(0));
    model.add_page(written_page, new_frame(0));
    model.add_page(busy_page, new_frame(1));
    void'(send(moving_page, 1, 0));
    void'(send(written_page, 1, 0));
    void'(send(busy_page, 1, 0));
    drain(3000);

    // A slot kept busy by a copy held at line 10
    hold_line(1, model.pages[busy_page].map, 10);
    start_migration(busy_page, 1, busy_first);
    held = busy_first.moving;
    wait_copy_read(held, 9, 3000);

    // Host writes during the copy, then the commit is held
    block_requests(0, SOURCE_TABLE, 1, -1);
    start_migration(moving_page, 1, moving_command);
    moving = moving_command.moving;
    wait_copy_read(moving, 0, 3000);
    for (int line = 0; line < 64; line += 5)
      void'(send(moving_page, line, 1));
    wait_blocked(0, table_line_of(moving_page), 3000, "the commit table write");
    push_command(OP_TABLE_WRITE, written_page, model.pages[written_page].map, new_frame(1), written_command);
    push_command(OP_MIGRATE, busy_page, model.pages[busy_page].map, new_frame(0), busy_second);
    drain(3000);
    what = $sformatf("the near tier holds the table write of page %0h", moving_page);
    poll_while_held(10, what, seen);

    if (!reset_during_hold) begin
      unblock_requests(0);
      tries = 0;
      while (!moving.commit_seen && tries < 1000) begin
        @(posedge mclk);
        tries++;
      end
      decided.push_back(moving_command.cookie);
      decided.push_back(written_command.cookie);
      decided.push_back(busy_second.cookie);
      tries = 0;
      while (seen.size() < decided.size() && tries < 40) begin
        register_read(REG_CPL_POP, data);
        if (data[31] === 1'b1) begin
          model.completion_popped(data[18:16], data[15:0]);
          seen.push_back(data[15:0]);
        end
        else
          wait_cycles(8);
        tries++;
      end
      if (cookie_list(seen) != cookie_list(decided))
        model.error($sformatf("completions came for cookies %s, decided in the order %s", cookie_list(seen),
                              cookie_list(decided)));
      release_line(1);
      wait_commands(5000);
    end
    else begin
      assert_mclk_reset();
      unblock_requests(0);
      release_line(1);
      #(RESET_MINIMUM_NS * 1ns);
      release_mclk_reset();
      wait_until_ready(3000);
    end
    read_page(moving_page);
    read_page(written_page);
    read_page(busy_page);
    drain(3000);
  endtask

  // A migration's copy ends while 16 completions wait unread, so its commit
  // waits. cclk_rst_n alone then empties the queue while host traffic misses
  // the cache on cold pages. The commit and every fetch must use the table
  // base that software programmed, which TABLE_BASE no longer reads.
  task automatic base_after_cclk_reset();
    logic [33:0]   moving_page = 34'h2C22_5400;
    logic [33:0]   filler_page = 34'h2C22_5408;
    logic [33:0]   cold [$];
    logic [33:0]   warm [$];
    command_record moving_command;
    command_record filler;
    migration      moving;
    logic [31:0]   data;
    int            tries;

    $display("reset_commit: cclk reset with TABLE_BASE %09h, a commit waiting and cold pages missing", model.table_base);
    model.add_page(moving_page, new_frame(0));
    model.add_page(filler_page, new_frame(0));
    for (int index = 0; index < 40; index++) begin
      model.add_page(34'h2C22_5560 + 34'(8 * index), new_frame(random.below(2)));
      cold.push_back(34'h2C22_5560 + 34'(8 * index));
    end
    add_pages(34'h2C22_4000, 16, 50, warm);
    touch_pages(warm);
    void'(send(moving_page, 0, 0));
    drain(3000);

    // Copy held until the completion queue is full
    hold_line(0, model.pages[moving_page].map, 20);
    start_migration(moving_page, 1, moving_command);
    moving = moving_command.moving;
    wait_copy_read(moving, 19, 3000);
    for (int index = 0; index < COMPLETION_DEPTH; index++)
      push_command(OP_TABLE_WRITE, filler_page, model.pages[filler_page].map, new_frame(0), filler);
    tries = 0;
    do begin
      register_read(REG_CPL_COUNT, data);
      tries++;
    end while (data[4:0] != 5'(COMPLETION_DEPTH) && tries < 100);
    if (data[4:0] != 5'(COMPLETION_DEPTH))
      model.error($sformatf("CPL_COUNT reads %0d, expected %0d", data[4:0], COMPLETION_DEPTH));
    release_line(0);
    wait_covered(moving, 64, 3000);
    wait_cycles(40);
    if (moving.commit_seen)
      model.error($sformatf("page %0h committed while the completion queue was full", moving_page));

    // Misses in flight when the reset falls and after it
    traffic_pages = warm;
    foreach (cold[index])
      traffic_pages.push_back(cold[index]);
    traffic_write_percent = 30;
    traffic_on = 1;
    wait_cycles(60);
    assert_cclk_reset();
    #(RESET_MINIMUM_NS * 1ns);
    release_cclk_reset();

    // The queue was full until the reset, so the commit is decided after the
    // loss window. TABLE_BASE reads as the register table gives for cclk_rst_n.
    moving_command.optional = 0;
    register_read(REG_TABLE_BASE_LO, data);
    register_read(REG_TABLE_BASE_HI, data);
    wait_cycles(800);
    traffic_on = 0;
    drain(5000);
    wait_commands(3000);
    if (!moving.commit_seen)
      model.error($sformatf("page %0h did not commit after the cclk reset", moving_page));
    read_page(moving_page);
    drain(3000);
  endtask

  // cclk reset, then 16 completions pushed and popped, so that both queue
  // pointers stand at 16. TABLE_BASE is written again after the reset, as
  // software does before host traffic, and the command registers once. The
  // table_writes name the page's own frame, so its mapping stays.
  task automatic cycle_completions(logic [33:0] hpn);
    command_record command;
    location_t     place = model.pages[hpn].map;
    logic [1:0]    response;
    logic [15:0]   cookie;
    int            popped = 0;
    int            count;
    int            tries = 0;

    pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
    register_write(REG_TABLE_BASE_HI, {30'b0, COMMIT_TABLE_BASE[33:32]});
    register_write(REG_TABLE_BASE_LO, COMMIT_TABLE_BASE[31:0]);
    register_write(REG_CMD_HPN_LO, hpn[31:0]);
    register_write(REG_CMD_HPN_HI, {30'b0, hpn[33:32]});
    register_write(REG_CMD_SRC, place_field(place));
    register_write(REG_CMD_DST, place_field(place));
    for (int index = 0; index < COMPLETION_DEPTH; index++) begin
      cookie = next_cookie;
      next_cookie++;
      register_write(REG_CMD_COOKIE, {16'b0, cookie});
      command = model.command_pushed(OP_TABLE_WRITE, hpn, place, place, cookie);
      u_axi.write(REG_CMD_PUSH, {30'b0, OP_TABLE_WRITE}, 4'hF, response);
      if (response !== RESP_OKAY)
        model.error($sformatf("CMD_PUSH of cookie %04h answered %0d", cookie, response));
    end
    while (popped < COMPLETION_DEPTH && tries < 100) begin
      pop_completions(count);
      popped += count;
      tries++;
      if (popped < COMPLETION_DEPTH)
        wait_cycles(8);
    end
    if (popped != COMPLETION_DEPTH)
      model.error($sformatf("%0d of %0d completions popped", popped, COMPLETION_DEPTH));
  endtask

  // After a trial's cclk reset, a completion whose table write was taken
  // after the loss window must come
  task automatic settle_trial(command_record command, longint fall_edge);
    register_write(REG_TABLE_BASE_HI, {30'b0, COMMIT_TABLE_BASE[33:32]});
    register_write(REG_TABLE_BASE_LO, COMMIT_TABLE_BASE[31:0]);
    wait_cycles(60);
    if (command != null && command.table_write_seen
        && command.table_write_cycle - fall_edge >= CPL_LOSS_EDGES + TABLE_WRITE_EDGES)
      command.optional = 0;
    wait_commands(3000);
    wait_cycles(40);
    wait_commands(100);
    if (command == null)
      $display("reset_commit: cclk_rst_n fell at mclk %0d, before the command was pushed", fall_edge);
    else
      $display("reset_commit: cclk_rst_n fell at mclk %0d, table write %0s, completion %0s", fall_edge,
               command.table_write_seen ? $sformatf("at mclk %0d", command.table_write_cycle) : "not seen",
               command.done ? "popped" : command.optional ? "lost, allowed" : "missing");
  endtask

  // A table_write pushed with the queue pointers at 16, and cclk_rst_n falling
  // offset_ps after the cclk edge that follows the push's data handshake
  task automatic cpl_reset_table_write(logic [33:0] filler_page, logic [33:0] hpn, real offset_ps);
    command_record command;
    longint        fall_edge;

    $display("reset_commit: cclk reset %.0f ps after a table_write push, queue pointers at 16", offset_ps);
    cycle_completions(filler_page);
    fork
      push_command(OP_TABLE_WRITE, hpn, model.pages[hpn].map, new_frame(0), command);
      begin
        do
          @(posedge cclk);
        while (axi_awaddr != REG_CMD_PUSH || axi_wvalid !== 1'b1 || axi_wready !== 1'b1);
        @(posedge cclk);
        #(offset_ps * 1ps);
        fall_edge = model.mclk_cycle;
        assert_cclk_reset();
        #(RESET_MINIMUM_NS * 1ns);
        release_cclk_reset();
      end
    join
    settle_trial(command, fall_edge);
  endtask

  // A migration's copy write of line 63 held at the far port with the queue
  // pointers at 16, then released, and cclk_rst_n falling offset_ps after its
  // transfer
  task automatic cpl_reset_commit(logic [33:0] filler_page, logic [33:0] hpn, real offset_ps);
    command_record command;
    migration      moving;
    longint        fall_edge;

    $display("reset_commit: cclk reset %.0f ps after the last copy write of a migration, queue pointers at 16", offset_ps);
    model.add_page(hpn, new_frame(0));
    cycle_completions(filler_page);
    block_requests(1, SOURCE_COPY, 1, 63);
    start_migration(hpn, 1, command);
    moving = command.moving;
    wait_blocked(1, line_address(moving.destination, 63), 3000, "the copy write of line 63");
    unblock_requests(1);
    wait_copy_written(moving, 63, 100);
    #(offset_ps * 1ps - 2 * DRIVE_DELAY);
    fall_edge = model.mclk_cycle;
    assert_cclk_reset();
    #(RESET_MINIMUM_NS * 1ns);
    release_cclk_reset();
    settle_trial(command, fall_edge);
  endtask

  task automatic test_reset_commit();
    logic [33:0] filler_page = 34'h3000;
    logic [33:0] targets [$];

    if (!$value$plusargs("part=%s", commit_part))
      commit_part = "";
    start_engine();
    extend_watchdog(64000);

    // Every page's table entry lies under the programmed base
    register_write(REG_TABLE_BASE_HI, {30'b0, COMMIT_TABLE_BASE[33:32]});
    register_write(REG_TABLE_BASE_LO, COMMIT_TABLE_BASE[31:0]);
    expect_register(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, {30'b0, COMMIT_TABLE_BASE[33:32]}, "TABLE_BASE_HI");
    add_pages(34'h200, 16, 50, pool);
    model.add_page(filler_page, new_frame(0));
    add_pages(34'h3100, 12, 0, targets);
    touch_pages(pool);

    if (part_selected("commit_hold")) begin
      commit_last_line(34'h1000, -1);
      commit_last_line(34'h1008, 1);
      commit_last_line(34'h1010, 3);
      commit_last_line(34'h1018, 8);
    end
    if (part_selected("done_hold")) begin
      done_hold(34'h1100, 0);
      done_hold(34'h1200, 1);
    end
    if (part_selected("table_base"))
      base_after_cclk_reset();

    // Quarter mclk steps across the completion's push, then wider ones
    if (part_selected("cpl_reset")) begin
      for (int step = 0; step < 12; step++)
        cpl_reset_table_write(filler_page, targets[step], (0.75 + 0.75 * real'(step)) * mclk_period_ps);
      for (int step = 0; step < COMMIT_RESET_STEPS; step++)
        cpl_reset_commit(filler_page, 34'h1400 + 34'(8 * step), (0.75 + 0.25 * real'(step)) * mclk_period_ps);

      // The moved pages read back after their commits
      for (int step = 0; step < COMMIT_RESET_STEPS; step++)
        for (int line = 0; line < 64; line += 21)
          void'(send(34'h1400 + 34'(8 * step), line, 0));
      drain(3000);
    end
    minimum_checks = commit_part == "" ? 500 : 50;
  endtask

  // ----------------------------------------------------------------------------
  // Run: parity
  // ----------------------------------------------------------------------------

  // Flips one bit of the descriptor word last written into the macro whose
  // instance name holds unit, at that slot's row
  task automatic corrupt_descriptor(string unit, int unsigned bit_index);
    string name = "";
    int    cycles = 0;
    foreach (descriptor_written_row[key])
      if (name_has(key, unit))
        name = key;
    if (name == "") begin
      model.error($sformatf("parity: no descriptor macro %s was written", unit));
      return;
    end
    descriptor_flip_unit = name;
    descriptor_flip_row = descriptor_written_row[name];
    descriptor_flip_bit = bit_index;
    descriptor_flip_pending = 1;
    while (descriptor_flip_pending && cycles < 4) begin
      @(posedge mclk);
      cycles++;
    end
    if (descriptor_flip_pending)
      model.error($sformatf("parity: bit %0d of %s was not flipped", bit_index, name));
    else
      $display("parity: bit %0d of row %0d flipped in %s", bit_index, descriptor_flip_row, descriptor_flipped_in);
  endtask

  task automatic wait_error_status(int limit);
    logic [31:0] data = 0;
    int          reads = 0;
    while (data[0] !== 1'b1 && reads < limit) begin
      register_read(REG_ERR_STATUS, data);
      reads++;
    end
    if (data[0] !== 1'b1)
      model.error($sformatf("ERR_STATUS.desc_parity not set after %0d reads", limit));
  endtask

  // ----------------------------------------------------------------------------
  // Run: parity, cache check bits
  // ----------------------------------------------------------------------------

  logic [31:0] cache_errors_seen = 0;

  function automatic logic [63:0] bit_mask(int first, int second = -1, int third = -1);
    logic [63:0] mask = '0;
    mask[first] = 1'b1;
    if (second >= 0)
      mask[second] = 1'b1;
    if (third >= 0)
      mask[third] = 1'b1;
    return mask;
  endfunction

  // Way macro whose word in the set of hpn holds its entry, or -1
  function automatic int cache_macro_of(logic [33:0] hpn);
    int found = -1;
    foreach (cache_macro_names[macro]) begin
      logic [63:0] word = cache_shadow[macro][hpn[7:0]];
      if (word[CACHE_VALID_BIT] === 1'b1 && word[CACHE_VALID_BIT - 1:CACHE_TAG_LOW] === hpn[33:8])
        found = macro;
    end
    return found;
  endfunction

  task automatic flip_cache_word(int macro, logic [7:0] set, logic [63:0] mask);
    int cycles = 0;
    @(negedge mclk);
    cache_flip_macro = macro;
    cache_flip_row = set;
    cache_flip_mask = mask;
    cache_flip_pending = 1;
    while (cache_flip_pending && cycles < 4) begin
      @(posedge mclk);
      cycles++;
    end
    if (cache_flip_pending) begin
      cache_flip_pending = 0;
      model.error($sformatf("parity: mask %016h was not flipped in set %02h", mask, set));
    end
    else
      $display("parity: mask %016h flipped in set %02h of %s, word syndrome %02h", mask, set,
               cache_macro_names[macro], secded_syndrome(cache_shadow[macro][set]));
  endtask

  task automatic corrupt_entry(logic [33:0] hpn, logic [63:0] mask);
    int macro = cache_macro_of(hpn);
    if (macro < 0)
      model.error($sformatf("parity: page %0h is in no way of set %02h", hpn, hpn[7:0]));
    else
      flip_cache_word(macro, hpn[7:0], mask);
  endtask

  task automatic read_once(logic [33:0] hpn, int line);
    void'(send(hpn, line, 0));
    drain(3000);
    wait_cycles(16);
  endtask

  task automatic send_reads(logic [33:0] hpn, int count);
    for (int index = 0; index < count; index++) begin
      while (model.host_queue.size() >= 4)
        @(posedge hclk);
      void'(send(hpn, index % 64, 0));
    end
    drain(30000);
    wait_cycles(16);
  endtask

  // CACHE_ERRORS against its last reading plus the events that the step gives
  task automatic expect_cache_errors(int unsigned singles, int unsigned multis, string what);
    logic [31:0] data;
    logic [31:0] expected;
    expected = {model.saturated(cache_errors_seen[31:16], multis), model.saturated(cache_errors_seen[15:0], singles)};
    register_read(REG_CACHE_ERRORS, data);
    if (data !== expected)
      model.error($sformatf("CACHE_ERRORS %s reads %08h, expected %08h (from %08h with %0d single and %0d multi)",
                            what, data, expected, cache_errors_seen, singles, multis));
    cache_errors_seen = data;
  endtask

  // A missed entry with a bad word counts at its lookup and at its fill probe,
  // and the fill writes the entry back into that way before the replay
  task automatic cache_miss_case(logic [33:0] hpn, logic [63:0] mask, bit multi, string what);
    $display("parity: %s, syndrome %02h", what, secded_syndrome(mask));
    corrupt_entry(hpn, mask);
    read_once(hpn, 9);
    expect_cache_errors(multi ? 0 : 2, multi ? 2 : 0, what);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, $sformatf("ERR_STATUS after %s", what));
    register_write(REG_ERR_STATUS, 32'h2);
    read_once(hpn, 10);
    expect_cache_errors(0, 0, $sformatf("after %s, once the fill rewrote the word", what));
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, $sformatf("ERR_STATUS after %s, cleared", what));
  endtask

  // Each trial sets cache_check, then clears it while a hit reads two bad
  // ways, with the write placed a number of cycles after the hit is sent. An
  // event at the edge of the clear, or after it, leaves the bit set. Trials
  // start at a fixed phase of the three clocks, which repeat every six mclk
  // cycles, so both simulators run the same trials.
  task automatic cache_clear_sweep(logic [33:0] hpn, output int reads);
    int          lags [8] = '{2, 6, 8, 9, 10, 11, 12, 16};
    int          trials [3] = '{0, 0, 0};
    logic [31:0] data;
    longint      start;
    longint      offset;
    reads = 0;
    for (int phase = 0; phase < 6; phase++)
      foreach (lags[index]) begin
        read_once(hpn, 11);
        while (model.mclk_cycle % 6 != 0)
          @(posedge mclk);
        wait_cycles(phase);
        start = model.mclk_cycle;
        fork
          void'(send(hpn, lags[index], 0));
          begin
            wait_cycles(lags[index]);
            register_write(REG_ERR_STATUS, 32'h2);
          end
        join
        reads += 2;
        drain(3000);
        wait_cycles(16);
        offset = model.last_check_event_edge - model.last_check_clear_edge;
        register_read(REG_ERR_STATUS, data);
        if (model.last_check_event_edge <= start || model.last_check_clear_edge <= start)
          model.error($sformatf("parity: sweep phase %0d lag %0d saw no event or no clearing write", phase, lags[index]));
        else begin
          trials[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
          if (data[1] !== (offset >= 0))
            model.error($sformatf("parity: event %0d mclk edges after the clearing write left cache_check %b",
                                  offset, data[1]));
        end
      end
    $display("parity: clearing sweep, %0d events before the clear, %0d at its edge, %0d after",
             trials[0], trials[1], trials[2]);
    if (trials[0] == 0 || trials[1] == 0 || trials[2] == 0)
      model.error("parity: the clearing sweep missed an event before, at or after the clear");
  endtask

  // Bulk reads until the field is a few events short, then one read at a time
  // to the top and one beyond it
  task automatic saturate_field(logic [33:0] hpn, bit multi, int unsigned per_read);
    int unsigned count;
    int unsigned bulk;
    string       field;
    field = multi ? "multi-bit" : "single-bit";
    expect_cache_errors(0, 0, "before saturation");
    count = multi ? cache_errors_seen[31:16] : cache_errors_seen[15:0];
    bulk = (16'hFFFF - count) / per_read;
    bulk = bulk > 0 ? bulk - 1 : 0;
    send_reads(hpn, bulk);
    expect_cache_errors(multi ? 0 : bulk * per_read, multi ? bulk * per_read : 0,
                        $sformatf("after %0d reads", bulk));
    for (int step = 0; step < 3; step++) begin
      send_reads(hpn, 1);
      expect_cache_errors(multi ? 0 : per_read, multi ? per_read : 0, $sformatf("near the top, step %0d", step));
    end
    if ((multi ? cache_errors_seen[31:16] : cache_errors_seen[15:0]) != 16'hFFFF)
      model.error($sformatf("parity: %s field did not reach 0xFFFF", field));
    $display("parity: %s field saturated, CACHE_ERRORS %08h", field, cache_errors_seen);

    // Held at the top, and the bit still set by every event
    register_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS cleared with a field saturated");
    read_once(hpn, 12);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an event with a field saturated");
    expect_cache_errors(multi ? 0 : per_read, multi ? per_read : 0, "one read beyond the top");
  endtask

  // A burst of hits to a page that shares its set with a missed page meets
  // the fill write of the missed page's entry, and the read whose L2 cycle
  // meets it does not count the replaced word
  task automatic cache_replaced_case(logic [33:0] missed, logic [33:0] neighbour);
    logic [31:0] data;
    longint      replaced_before = model.check_replaced_count;
    longint      events_before = model.check_event_count;
    corrupt_entry(missed, bit_mask(7));
    void'(send(missed, 5, 0));
    for (int index = 0; index < 40; index++)
      void'(send(neighbour, index, 0));
    drain(5000);
    wait_cycles(16);
    register_read(REG_CACHE_ERRORS, data);
    $display("parity: fill under a burst of hits, %0d events, %0d reads replaced in their L2 cycle",
             model.check_event_count - events_before, model.check_replaced_count - replaced_before);
    if (model.check_replaced_count == replaced_before)
      model.error("parity: no read of the bad word met its replacing write in the read's L2 cycle");
    cache_errors_seen = data;
    register_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after the fill under a burst of hits");
  endtask

  // ----------------------------------------------------------------------------
  // Run: parity, clearing CACHE_ERRORS
  // ----------------------------------------------------------------------------

  localparam int CLEAR_ATTEMPTS = 14;

  // A drain can end one mclk edge apart in the two simulators, because the
  // tier model takes a request's arrival at the same edge at which the bench
  // looks for it. Attempts and the traffic case therefore start at an mclk
  // edge that is a multiple of CLEAR_ALIGN, and wait out their reads. 78 mclk
  // periods are 65 hclk periods at 833.33 ps and 60 at 769.23 ps, so each
  // start has one phase of the three clocks.
  localparam int CLEAR_ALIGN = 78;

  task automatic align_start();
    do
      @(posedge mclk);
    while (model.mclk_cycle % CLEAR_ALIGN != 0);
  endtask

  // Events that one hit on the bad set gives
  int unsigned read_singles = 0;
  int unsigned read_multis = 0;

  // A bad word on the pins of a way macro, read at the coming edge
  function automatic bit bad_read_next(logic [7:0] set);
    bit found = 0;
    for (int macro = 0; macro < 4; macro++)
      if (cache_read_next[macro] && cache_read_row[macro] == set
          && secded_kind(secded_syndrome(cache_shadow[macro][set])) != CHECK_NONE)
        found = 1;
    return found;
  endfunction

  // Cycles 0 to 3 of a write taken at write_edge that hold the events of the
  // macro reads at the given edges, bit k for cycle k. Cycle k ends at
  // write_edge + k, and a read's events count CHECK_EDGES edges after it.
  function automatic bit [3:0] read_cycles(longint reads [$], longint write_edge);
    bit [3:0] cycles = '0;
    foreach (reads[index]) begin
      longint cycle = reads[index] + CHECK_EDGES - write_edge;
      if (cycle >= 0 && cycle <= 3)
        cycles[cycle] = 1'b1;
    end
    return cycles;
  endfunction

  // The same from the register unit's flags after the edge since
  function automatic bit [3:0] flag_cycles(longint write_edge, longint since);
    bit [3:0] cycles = '0;
    foreach (probe_flags[index]) begin
      longint cycle = probe_flags[index].cycle - write_edge;
      if (probe_flags[index].cycle > since && cycle >= 0 && cycle <= 3)
        cycles[cycle] = 1'b1;
    end
    return cycles;
  endfunction

  // Fields from start plus the flags of cycles first to last, each saturating
  function automatic logic [31:0] flag_sum(logic [31:0] start, longint first, longint last);
    logic [31:0] sum = start;
    foreach (probe_flags[index])
      if (probe_flags[index].cycle >= first && probe_flags[index].cycle <= last) begin
        sum[15:0] = model.saturated(sum[15:0], probe_flags[index].singles);
        sum[31:16] = model.saturated(sum[31:16], probe_flags[index].multis);
      end
    return sum;
  endfunction

  // Register accesses end just after a cclk edge, where an hclk edge may fall
  // in some runs, so a host request is sent from an mclk edge instead and its
  // hclk handshake is the same in every simulator
  task automatic read_from_edge(logic [33:0] hpn, int line);
    @(posedge mclk);
    read_once(hpn, line);
  endtask

  // The write is started at the even mclk edge at which the macro reads seen
  // so far, and the one on the way macros' pins, put their events in exactly
  // the wanted cycles (bit k for cycle k), so that it is taken at the next
  // cclk edge, or one later behind an earlier read. An attempt that misses
  // runs without a write, and the next sends its reads one mclk cycle later
  // after the same clock phase, so the attempts go through a whole period of
  // the clocks. With with_read, a read of CACHE_ERRORS is taken read_delay
  // cclk cycles after the write, or before it when negative.
  task automatic clear_case(logic [33:0] hpn, int reads, bit [3:0] wanted, logic [31:0] data, logic [3:0] strobe,
                            bit with_read, int read_delay, string what,
                            output logic [31:0] previous, output logic [31:0] result);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] expected_read;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      seen [$];
    longint      start;
    longint      write_edge;
    longint      clear_edge;
    longint      read_edge;
    int unsigned writes_before;
    int unsigned records;
    bit [3:0]    placed;
    bit          fired;
    bit          missed;
    int          attempt;

    if ($countones(wanted) != reads)
      model.error($sformatf("clear: %s: %0d reads cannot fill cycles %04b", what, reads, wanted));
    fired = 0;
    for (attempt = 0; attempt < CLEAR_ATTEMPTS && !fired; attempt++) begin
      read_from_edge(hpn, 30);
      read_once(hpn, 31);
      register_read(REG_CACHE_ERRORS, previous);
      align_start();
      repeat (attempt) @(posedge mclk);
      @(posedge hclk);
      #(DRIVE_DELAY);
      start = model.mclk_cycle;
      writes_before = probe_write_count;
      missed = 0;
      model.check_read_edges.delete();
      model.check_read_watch = 1;
      for (int index = 0; index < reads; index++)
        void'(send(hpn, 32 + index, 0));

      // The macro probes run at the edge itself, so look just after it
      for (int waited = 0; waited < 400 && !fired && !missed; waited++) begin
        @(posedge mclk);
        #(1ps);
        write_edge = model.mclk_cycle + 1 + 2 * (with_read && read_delay < 0 ? -read_delay : 0);
        seen = model.check_read_edges;
        if (bad_read_next(hpn[7:0]))
          seen.push_back(model.mclk_cycle + 1);
        if (model.mclk_cycle % 2 == 0 && seen.size() == reads && read_cycles(seen, write_edge) == wanted)
          fired = 1;
        else if (seen.size() > 0 && seen[0] + CHECK_EDGES < write_edge)
          missed = 1;
      end
      model.check_read_watch = 0;

      if (fired) begin
        if (!with_read)
          register_write(REG_CACHE_ERRORS, data, strobe);
        else begin
          u_axi.read_with_write(REG_CACHE_ERRORS, REG_CACHE_ERRORS, data, strobe, read_delay, read_data,
                                read_response, write_response);
          model.check_register_read(REG_CACHE_ERRORS, read_data, read_response);
          model.check_cache_register(REG_CACHE_ERRORS, read_data, read_sample_edge);
          if (write_response !== model.register_write(REG_CACHE_ERRORS, data, strobe))
            model.error($sformatf("clear: %s: write answered %0d", what, write_response));
          if (read_taken_edge != write_edge + 2 * read_delay)
            model.error($sformatf("clear: %s: read taken at mclk %0d, write at %0d, planned %0d cclk cycles apart",
                                  what, read_taken_edge, write_edge, read_delay));
        end
        if (write_taken_edge != write_edge)
          model.error($sformatf("clear: %s: write taken at mclk %0d, planned %0d", what, write_taken_edge, write_edge));
      end
      wait_cycles(64);
      drain(3000);
    end

    if (!fired) begin
      model.error($sformatf("clear: %s: no attempt put the events in cycles %04b", what, wanted));
      return;
    end
    if (previous == 0)
      model.error($sformatf("clear: %s: CACHE_ERRORS reads 0 before the write", what));

    // The write as the register unit took it, and the cycles of the events
    if (probe_write_count != writes_before + 1 || probe_write_edge != write_edge + 1
        || probe_write_address[11:2] != REG_CACHE_ERRORS[11:2] || probe_write_strobe !== strobe)
      model.error($sformatf("clear: %s: %0d writes seen, the last to %03h ending its first cycle at mclk %0d, planned %0d",
                            what, probe_write_count - writes_before, probe_write_address, probe_write_edge, write_edge + 1));
    records = 0;
    foreach (probe_flags[index])
      if (probe_flags[index].cycle > start) begin
        records++;
        if (probe_flags[index].singles != read_singles || probe_flags[index].multis != read_multis)
          model.error($sformatf("clear: %s: flags of %0d single and %0d multi at mclk %0d, a read gives %0d and %0d",
                                what, probe_flags[index].singles, probe_flags[index].multis, probe_flags[index].cycle,
                                read_singles, read_multis));
      end
    placed = flag_cycles(write_edge, start);
    if (records != reads || placed != wanted)
      model.error($sformatf("clear: %s: %0d flagged cycles, events in write cycles %04b, wanted %0d in %04b",
                            what, records, placed, reads, wanted));

    // Cleared at the end of cycle 2 with the events of cycles 1 and 2, or
    // left counting
    clear_edge = write_edge + 2;
    if (strobe[0])
      expected = flag_sum('0, clear_edge + 1, model.mclk_cycle);
    else
      expected = flag_sum(previous, start + 1, model.mclk_cycle);
    register_read(REG_CACHE_ERRORS, result);
    if (result !== expected)
      model.error($sformatf("clear: %s: CACHE_ERRORS reads %08h, expected %08h (from %08h)", what, result, expected, previous));

    // A read returns the value held in the mclk cycle before its rvalid edge,
    // two edges after it is taken
    if (with_read) begin
      read_edge = write_edge + 2 * read_delay;
      if (read_edge + 1 >= clear_edge)
        expected_read = flag_sum('0, clear_edge + 1, read_edge + 1);
      else
        expected_read = flag_sum(previous, start + 1, read_edge + 1);
      if (read_data !== expected_read)
        model.error($sformatf("clear: %s: read returned %08h, expected %08h", what, read_data, expected_read));
    end
    $display("clear: %s: write taken at mclk %0d after %0d attempts, events in cycles %04b, CACHE_ERRORS %08h then %08h",
             what, write_edge, attempt, placed, previous, result);
    if (with_read)
      $display("clear: %s: the read returned %08h", what, read_data);
    cache_errors_seen = result;
  endtask

  // Asserted in the first mclk cycle of the write's cclk cycle, after the
  // register unit has taken the write, so the clear acts and the response is
  // lost
  task automatic clear_with_cclk_reset(logic [33:0] hpn);
    logic [31:0] previous;
    logic [31:0] result;
    int unsigned writes_before;
    longint      asserted = -1;
    bit          responded = 0;
    bit          watching = 1;

    read_from_edge(hpn, 33);
    register_read(REG_CACHE_ERRORS, previous);
    if (previous == 0)
      model.error("clear: CACHE_ERRORS reads 0 before the write that meets a cclk reset");
    writes_before = probe_write_count;
    fork
      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
      begin
        wait (probe_write_count != writes_before);
        asserted = model.mclk_cycle;
        assert_cclk_reset();
        #(RESET_MINIMUM_NS * 1ns);
        release_cclk_reset();
        wait_cycles(16);
        watching = 0;
      end
      while (watching) begin
        @(posedge cclk);
        if (axi_bvalid === 1'b1)
          responded = 1;
      end
    join
    if (asserted + 1 != probe_write_edge)
      model.error($sformatf("clear: cclk_rst_n fell in the cycle ending at mclk %0d, the write's first ends at %0d",
                            asserted + 1, probe_write_edge));
    if (!u_axi.last_aborted || responded)
      model.error("clear: the write that met a cclk reset was answered");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset in a clearing write");
    register_read(REG_CACHE_ERRORS, result);
    if (result !== flag_sum('0, probe_write_edge + 2, model.mclk_cycle))
      model.error($sformatf("clear: CACHE_ERRORS reads %08h after a cclk reset in the clearing write, from %08h",
                            result, previous));
    cache_errors_seen = result;
    $display("clear: cclk_rst_n fell in the write's first mclk cycle, CACHE_ERRORS %08h then %08h", previous, result);
  endtask

  // The address is taken, the data is two cclk cycles behind, and the reset
  // falls between them, so the register unit never takes the write
  task automatic clear_before_cclk_reset(logic [33:0] hpn);
    logic [31:0] previous;
    int unsigned writes_before;

    read_from_edge(hpn, 34);
    register_read(REG_CACHE_ERRORS, previous);
    if (previous == 0)
      model.error("clear: CACHE_ERRORS reads 0 before the write dropped by a cclk reset");
    cache_errors_seen = previous;
    writes_before = probe_write_count;
    u_axi.data_lag = 2;
    fork
      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
      begin
        do
          @(posedge cclk);
        while (axi_awvalid !== 1'b1 || axi_awready !== 1'b1);
        @(posedge mclk);
        #(DRIVE_DELAY);
        assert_cclk_reset();
      end
    join
    u_axi.data_lag = 0;
    #(RESET_MINIMUM_NS * 1ns);
    release_cclk_reset();
    wait_cycles(16);
    if (probe_write_count != writes_before || !u_axi.last_aborted)
      model.error("clear: the write was taken although cclk_rst_n fell before its data");
    expect_cache_errors(0, 0, "after a cclk reset before the clearing write was taken");
    $display("clear: cclk_rst_n fell between the write's address and data, CACHE_ERRORS %08h kept", cache_errors_seen);
  endtask

  // Asserted in the first mclk cycle of the write, after one counted event.
  // The response still comes, since the AXI slave is on cclk.
  task automatic clear_with_mclk_reset(logic [33:0] hpn);
    int          empty [$];
    int unsigned writes_before;
    longint      asserted;
    realtime     reset_start;

    foreach (cache_macro_names[macro])
      if (cache_shadow[macro][hpn[7:0]][CACHE_VALID_BIT] === 1'b0)
        empty.push_back(macro);
    if (empty.size() != 3) begin
      model.error($sformatf("clear: set %02h holds %0d empty ways after the mclk reset, expected 3", hpn[7:0], empty.size()));
      return;
    end
    flip_cache_word(empty[0], hpn[7:0], bit_mask(3));
    read_from_edge(hpn, 40);
    expect_cache_errors(1, 0, "before an mclk reset in a clearing write");
    writes_before = probe_write_count;
    fork
      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
      begin
        wait (probe_write_count != writes_before);
        asserted = model.mclk_cycle;
        reset_start = $realtime;
        assert_mclk_reset();
      end
    join
    if (asserted + 1 != probe_write_edge)
      model.error($sformatf("clear: mclk_rst_n fell in the cycle ending at mclk %0d, the write's first ends at %0d",
                            asserted + 1, probe_write_edge));
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset in a clearing write");
    #(reset_start + RESET_MINIMUM_NS * 1ns - $realtime);
    release_mclk_reset();
    wait_until_ready(3000);
    cache_errors_seen = 0;
    expect_cache_errors(0, 0, "after an mclk reset in a clearing write");

    // The set is initialised again: fetch the entry, then one bad way
    read_from_edge(hpn, 41);
    expect_cache_errors(0, 0, "after the entry's fetch following the reset");
    empty.delete();
    foreach (cache_macro_names[macro])
      if (cache_shadow[macro][hpn[7:0]][CACHE_VALID_BIT] === 1'b0)
        empty.push_back(macro);
    if (empty.size() == 0) begin
      model.error($sformatf("clear: set %02h has no empty way after the reset", hpn[7:0]));
      return;
    end
    flip_cache_word(empty[0], hpn[7:0], bit_mask(5));
    read_from_edge(hpn, 42);
    expect_cache_errors(1, 0, "from zero after an mclk reset in a clearing write");
    register_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS cleared after the mclk reset case");
    $display("clear: mclk_rst_n fell in the write's first mclk cycle, CACHE_ERRORS 0 during the reset and %08h after one event",
             cache_errors_seen);
  endtask

  // Clearing writes while host traffic, part of it on the bad set, and
  // migrations run. Every host read, the completions and the counters are
  // then checked against the model, and an idle clear leaves the counters.
  task automatic clear_under_traffic(logic [33:0] hpn);
    command_record command;
    logic [11:0]   counters [5] = '{REG_HOST_REQS, REG_CACHE_MISSES, REG_COMMITS, REG_DROPPED_RSP, REG_ACTIVE_SLOTS};
    logic [11:0]   fields [7] = '{REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_CMD_HPN_LO, REG_CMD_HPN_HI, REG_CMD_SRC,
                                  REG_CMD_DST, REG_CMD_COOKIE};
    logic [31:0]   counts_before [5];
    logic [31:0]   counts_after [5];
    logic [31:0]   data;
    longint        events_before;
    int            busy_clears = 0;
    int            moving_clears = 0;

    events_before = model.check_event_count;
    traffic_pages = pool;
    traffic_pages.push_back(hpn);
    traffic_write_percent = 30;
    traffic_rate_percent = 60;
    align_start();
    traffic_on = 1;
    for (int step = 0; step < 4; step++) begin
      start_migration(pool[step], !model.pages[pool[step]].map.tier, command);
      wait_cycles(40 + 25 * step);
      if (model.outstanding_count() > 0 || model.host_queue.size() > 0)
        busy_clears++;
      if (model.open_migrations() > 0)
        moving_clears++;
      register_write(REG_CACHE_ERRORS, 32'h0000_0001, 4'b0001);
      wait_cycles(60);
      wait_commands(6000);
    end
    @(posedge mclk);
    traffic_on = 0;
    drain(3000);
    wait_cycles(16);
    $display("clear: %0d clears under host traffic, %0d with a migration open, %0d events, last event at mclk %0d, last clear at %0d",
             busy_clears, moving_clears, model.check_event_count - events_before, model.last_check_event_edge,
             model.last_errors_clear_edge);
    if (busy_clears != 4 || moving_clears != 4)
      model.error($sformatf("clear: only %0d of 4 clears met host traffic and %0d a migration", busy_clears, moving_clears));
    if (model.last_check_event_edge <= model.last_errors_clear_edge)
      model.error("clear: no event followed the last clear under traffic");

    // Counters, queues and status against the model
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, model.cache_errors_expected(), "CACHE_ERRORS after clears under traffic");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after clears under traffic");
    expect_register(REG_HOST_REQS, 32'hFFFF_FFFF, 32'(model.host_arrivals_since_reset), "HOST_REQS after clears under traffic");
    expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS after clears under traffic");
    expect_register(REG_DROPPED_RSP, 32'hFFFF_FFFF, 32'(model.expected_drops), "DROPPED_RSP after clears under traffic");
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, 0, "ACTIVE_SLOTS after clears under traffic");
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT after clears under traffic");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after clears under traffic");

    // An idle clear changes nothing else
    foreach (counters[index])
      register_read(counters[index], counts_before[index]);
    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
    foreach (counters[index]) begin
      register_read(counters[index], counts_after[index]);
      if (counts_after[index] !== counts_before[index])
        model.error($sformatf("clear: register %03h read %08h before an idle clear and %08h after", counters[index],
                              counts_before[index], counts_after[index]));
    end
    foreach (fields[index])
      register_read(fields[index], data);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an idle clear of CACHE_ERRORS");
    cache_errors_seen = 0;
    expect_cache_errors(0, 0, "after an idle clear");
  endtask

  // Every row of the clearing table that a hit on the bad set can place,
  // with two single-bit ways and one multi-bit way read by each hit
  task automatic clear_cases(logic [33:0] hpn, int empty [$]);
    logic [31:0] previous;
    logic [31:0] result;

    flip_cache_word(empty[2], hpn[7:0], bit_mask(6, 9));
    read_singles = 2;
    read_multis = 1;
    read_from_edge(hpn, 21);
    expect_cache_errors(2, 1, "with a multi-bit way added");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS before the clears");

    // Byte lane 0 decides, whatever the data
    clear_case(hpn, 1, 4'b0010, 32'hFFFF_FFFF, 4'b1110, 0, 0, "write without byte lane 0, event in cycle 1",
               previous, result);
    clear_case(hpn, 0, 4'b0000, 32'h0000_0000, 4'b0001, 0, 0, "clearing write of zero data, no event", previous, result);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after a clear of CACHE_ERRORS");

    // Events against the write's mclk cycles
    clear_case(hpn, 1, 4'b0001, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 0", previous, result);
    clear_case(hpn, 1, 4'b0010, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 1", previous, result);
    clear_case(hpn, 1, 4'b0100, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 2", previous, result);
    clear_case(hpn, 2, 4'b0110, 32'hFFFF_FFFF, 4'hF, 0, 0, "events in cycles 1 and 2", previous, result);
    clear_case(hpn, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 3", previous, result);

    // Reads at the write's edge, a cclk cycle ahead and a cclk cycle after
    clear_case(hpn, 1, 4'b0010, 32'h0000_0001, 4'b0001, 1, 0, "read at the write's edge, event in cycle 1",
               previous, result);
    clear_case(hpn, 0, 4'b0000, 32'h0000_0001, 4'b0001, 1, -1, "read one cclk cycle ahead, no event", previous, result);
    clear_case(hpn, 1, 4'b1000, 32'h0000_0001, 4'b0001, 1, 1, "read one cclk cycle after, event in cycle 3",
               previous, result);

    // A clear of ERR_STATUS leaves the counter
    read_from_edge(hpn, 22);
    expect_cache_errors(2, 1, "before a clear of ERR_STATUS");
    register_write(REG_ERR_STATUS, 32'h3);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after its clear");
    expect_cache_errors(0, 0, "after a clear of ERR_STATUS");

    // cclk resets inside and ahead of the write
    clear_with_cclk_reset(hpn);
    clear_before_cclk_reset(hpn);

    clear_under_traffic(hpn);

    // The multi-bit way restored, so only the single-bit field counts
    read_from_edge(hpn, 23);
    expect_cache_errors(2, 1, "before the multi-bit way is restored");
    flip_cache_word(empty[2], hpn[7:0], bit_mask(6, 9));
    read_singles = 2;
    read_multis = 0;
    clear_case(hpn, 0, 4'b0000, 32'hFFFF_FFFF, 4'hF, 0, 0, "both fields counting, no event", previous, result);
    if (previous[31:16] == 0 || previous[15:0] == 0)
      model.error($sformatf("clear: CACHE_ERRORS %08h before the two-field case, both fields must count", previous));
    clear_case(hpn, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "single-bit field alone, event in cycle 3", previous, result);
    if (previous[31:16] != 0 || previous[15:0] == 0)
      model.error($sformatf("clear: CACHE_ERRORS %08h before the one-field case, one field must count", previous));
  endtask

  // ----------------------------------------------------------------------------
  // Run: parity, check-bit sequence
  // ----------------------------------------------------------------------------

  // Pages of one table line, one page a set and each alone in its set, then
  // two pages of one set from other lines
  task automatic test_cache_checks(logic [33:0] pages [$], logic [33:0] pair [$]);
    logic [33:0] shared;
    int          empty [$];
    int          reads;
    longint      shared_before;
    logic [31:0] previous;
    logic [31:0] result;

    // Double-bit, check-bit and three-bit errors on the way holding the entry
    cache_miss_case(pages[1], bit_mask(3, 17), 1, "a double-bit error");
    cache_miss_case(pages[2], bit_mask(60), 0, "a check-bit error");
    cache_miss_case(pages[3], bit_mask(0, 4, 10), 1, "three bits of syndrome weight 5");
    cache_miss_case(pages[4], bit_mask(0, 1, 2), 0, "three bits of syndrome weight 1");
    cache_replaced_case(pair[0], pair[1]);

    // Two bad ways that hold no entry, read by one hit
    shared = pages[5];
    foreach (cache_macro_names[macro])
      if (cache_shadow[macro][shared[7:0]][CACHE_VALID_BIT] === 1'b0)
        empty.push_back(macro);
    if (empty.size() != 3 || cache_macro_of(shared) < 0) begin
      model.error($sformatf("parity: set %02h holds %0d empty ways, expected 3", shared[7:0], empty.size()));
      return;
    end
    shared_before = model.check_shared_edges;
    flip_cache_word(empty[0], shared[7:0], bit_mask(3));
    flip_cache_word(empty[1], shared[7:0], bit_mask(6, 9));
    read_once(shared, 1);
    expect_cache_errors(1, 1, "after one hit that read a single-bit and a multi-bit way");
    flip_cache_word(empty[1], shared[7:0], bit_mask(6, 9));
    flip_cache_word(empty[1], shared[7:0], bit_mask(4));
    read_once(shared, 2);
    expect_cache_errors(2, 0, "after one hit that read two single-bit ways");
    if (model.check_shared_edges - shared_before != 2)
      model.error($sformatf("parity: %0d edges with two events, expected 2", model.check_shared_edges - shared_before));
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after hits on bad ways");

    // Clearing write against events
    cache_clear_sweep(shared, reads);
    expect_cache_errors(2 * reads, 0, $sformatf("after the clearing sweep of %0d hits on two bad ways", reads));

    // Clearing writes to CACHE_ERRORS
    clear_cases(shared, empty);

    // Saturation of each field, three bad ways a read
    flip_cache_word(empty[2], shared[7:0], bit_mask(5));
    saturate_field(shared, 0, 3);
    flip_cache_word(empty[0], shared[7:0], bit_mask(12));
    flip_cache_word(empty[1], shared[7:0], bit_mask(13));
    flip_cache_word(empty[2], shared[7:0], bit_mask(14));
    saturate_field(shared, 1, 3);
    if (cache_errors_seen !== 32'hFFFF_FFFF)
      model.error($sformatf("parity: CACHE_ERRORS %08h after both fields saturated", cache_errors_seen));

    // Saturated fields clear like any value and count again after the clear
    read_singles = 0;
    read_multis = 3;
    clear_case(shared, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "both fields at 0xFFFF, multi-bit event in cycle 3",
               previous, result);
    if (previous !== 32'hFFFF_FFFF)
      model.error($sformatf("clear: CACHE_ERRORS %08h before the clear of saturated fields", previous));

    // A cclk reset clears the bit alone
    pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
    wait_cycles(16);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset");
    expect_cache_errors(0, 0, "after a cclk reset");
    read_once(shared, 13);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an event following a cclk reset");

    // An mclk reset clears both, and the cache is initialised afresh
    assert_mclk_reset();
    #(10ns);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS during an mclk reset");
    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset");
    #(10ns);
    release_mclk_reset();
    wait_until_ready(3000);
    cache_errors_seen = 0;
    expect_cache_errors(0, 0, "after an mclk reset");
    read_once(shared, 14);
    expect_cache_errors(0, 0, "after a read of the initialised set");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a read of the initialised set");

    // An mclk reset in a clearing write
    clear_with_mclk_reset(shared);
    $display("parity: %0d check-bit events seen, %0d edges with two or more, %0d reads replaced in their L2 cycle",
             model.check_event_count, model.check_shared_edges, model.check_replaced_count);
  endtask

  // Above 32 slots the descriptors of slots 32 to 63 sit in a second pair of
  // macros. The first 32 slots are taken with their copies held, the next
  // migrate takes slot 32, and a pad bit of its source word is flipped. The
  // bit routes nothing, so only the parity check sees it, at the first host
  // read of the page, and the migration completes with PARITY.
  task automatic parity_upper_bank();
    logic [33:0]   fillers [$];
    logic [33:0]   marked_page [$];
    command_record commands [$];
    command_record command;
    command_record marked;

    add_pages(34'h5C00, 32, 0, fillers);
    add_pages(34'h5C40, 1, 0, marked_page);
    tier_settings[0].hold_copy_responses = 1;
    foreach (fillers[index]) begin
      start_migration(fillers[index], 1, command);
      commands.push_back(command);
    end
    wait_slots(32, 400);
    start_migration(marked_page[0], 1, marked);
    if (marked == null || marked.moving == null) begin
      model.error("parity: the migration of slot 32 was not pushed");
      return;
    end
    wait_slots(33, 400);
    corrupt_descriptor("gen_upper_bank.u_source", 35);
    wait_cycles(20);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS before the corrupted upper word is read");
    marked.status = STATUS_PARITY;
    void'(send(marked_page[0], 5, 0));
    wait_error_status(40);

    // Every migration completes, the filled slots with DONE
    tier_settings[0].hold_copy_responses = 0;
    wait_commands(12000);
    drain(3000);
    foreach (commands[index])
      if (commands[index] == null || !commands[index].done)
        model.error($sformatf("parity: migration %0d of the filled slots did not complete", index));
    if (!marked.done)
      model.error("parity: the migration of slot 32 did not complete");
    register_write(REG_ERR_STATUS, 32'h1);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after the upper bank case");
    expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS after the upper bank case");
    read_page(marked_page[0]);
    drain(3000);
  endtask

  // A cookie bit of the destination word is flipped while the copy of its
  // page is held after line 8. The copier start has checked the word already,
  // so the host read that follows is the first to see the error. The cookie
  // of the completion comes from the copy context and routing does not use
  // the bit, so the migration otherwise completes as usual.
  task automatic test_parity();
    logic [33:0]   group [$];
    logic [31:0]   data;
    command_record marked;
    command_record clean;
    host_request   probe;
    int            cycles;
    logic [33:0]   checked [$];
    logic [33:0]   pair [$];

    add_pages(34'h200, 16, 50, pool);
    add_pages(34'h3B0, 4, 0, group);
    add_pages(34'h560, 8, 50, checked);
    add_pages(34'h570, 1, 50, pair);
    add_pages(34'h670, 1, 50, pair);
    watchdog_cycles = 160000;
    start_engine();
    if (!descriptor_probe_bound || !cache_probe_bound || !register_probe_bound) begin
      model.error("parity: the run needs the bench probes, built with BENCH_PROBES");
      stop_run();
    end
    if (cache_macro_names.size() != 4) begin
      model.error($sformatf("parity: %0d cache way macros found, expected 4", cache_macro_names.size()));
      stop_run();
    end
    touch_pages(pool);
    touch_pages(group);
    touch_pages(checked);
    touch_pages(pair);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");
    expect_cache_errors(0, 0, "after reset");

    // Corrupted while its copy is held
    tier_settings[0].hold_copy_responses = 1;
    start_migration(group[0], 1, marked);
    if (marked == null || marked.moving == null) begin
      model.error("parity: the first migration was not pushed");
      return;
    end
    wait_copy_read(marked.moving, 8, 3000);
    corrupt_descriptor("u_inflight.u_target", 35);
    wait_cycles(20);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS before the corrupted word is read");
    marked.status = STATUS_PARITY;
    probe = send(group[0], 1, 0);
    wait_error_status(40);
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT while the marked copy is held");

    // The marked migration completes with PARITY and installs its destination
    tier_settings[0].hold_copy_responses = 0;
    wait_commands(6000);
    drain(3000);
    if (!marked.done)
      model.error("parity: the corrupted migration did not complete");

    // desc_parity still set, cache_check set by a single-bit error
    corrupt_entry(checked[0], bit_mask(21));
    read_once(checked[0], 3);
    expect_cache_errors(2, 0, "after a single-bit error");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS with both errors");

    // Write 1 clears, each bit alone, with byte lane 0 only
    register_write(REG_ERR_STATUS, 32'h0);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after writing 0");
    register_write(REG_ERR_STATUS, 32'hFFFF_FFFC);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after writing 1 to bits 31:2");
    register_write(REG_ERR_STATUS, 32'h3, 4'b1110);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after a write without byte lane 0");
    register_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 1 to bit 1");
    corrupt_entry(checked[0], bit_mask(22));
    read_once(checked[0], 4);
    expect_cache_errors(2, 0, "after a second single-bit error");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS with both errors again");
    register_write(REG_ERR_STATUS, 32'h1);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after writing 1 to bit 0");
    register_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writing 1 to both bits in turn");

    // The destination of the marked migration serves reads and writes
    void'(send(group[0], 2, 0));
    void'(send(group[0], 1, 1));
    drain(3000);

    // Clean migrations, under host traffic to their pages, complete DONE
    traffic_pages = group;
    traffic_write_percent = 50;
    traffic_rate_percent = 30;
    traffic_on = 1;
    start_migration(group[1], 1, clean);
    wait_commands(6000);
    start_migration(group[0], 0, clean);
    wait_commands(6000);
    traffic_on = 0;
    drain(3000);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after clean migrations");
    expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS");
    expect_cache_errors(0, 0, "after clean migrations");

    if (migrations_capacity > 32)
      parity_upper_bank();
    test_cache_checks(checked, pair);
    minimum_checks = 100;
  endtask

  // ----------------------------------------------------------------------------
  // Run: random
  // ----------------------------------------------------------------------------

  task automatic test_random();
    logic [33:0] cold [$];
    int unsigned tier;
    logic [1:0]  source;
    add_pages(34'h200, 64, 50, pool);
    for (int index = 0; index < 32; index++) begin
      model.add_page(34'h4000 + 34'(8 * index), new_frame(random.below(2)));
      cold.push_back(34'h4000 + 34'(8 * index));
    end
    for (int tier = 0; tier < 2; tier++) begin
      tier_settings[tier].ready_percent = random.range(60, 100);
      tier_settings[tier].latency_min = random.range(1, 8);
      tier_settings[tier].latency_max = tier_settings[tier].latency_min + random.range(0, 40);
      tier_settings[tier].reorder = random.chance(50);
    end
    start_engine();
    touch_pages(pool);
    traffic_pages = pool;
    foreach (cold[index])
      traffic_pages.push_back(cold[index]);
    control_pages = pool;
    traffic_write_percent = random.range(20, 70);
    traffic_rate_percent = random.range(50, 100);
    migrations_limit = random.range(1, 4);
    table_write_percent = 10;
    busy_percent = 20;
    traffic_on = 1;
    control_on = 1;
    for (int step = 0; step < 12; step++) begin
      wait_cycles(random.range(300, 600));
      if (random.chance(50)) begin
        tier = random.below(2);
        source = random.chance(50) ? SOURCE_HOST : 2'b11;
        inject_response(tier, {source, 16'(random.next())});
      end
      if (random.chance(15)) begin
        int unsigned domain = random.below(3);
        pause_control();
        pulse_reset(domain == 0, domain == 1, domain == 2, RESET_MINIMUM_NS + real'(random.below(20)));
        wait_until_ready(3000);
        control_on = 1;
      end
      traffic_rate_percent = random.range(50, 100);
    end
    traffic_on = 0;
    drain(10000);
    model.forget_dropped();
    minimum_checks = 1000;
  endtask

  // ----------------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------------
  // TABLE_BASE over resets of the two domains, apart and overlapped
  // ----------------------------------------------------------------------------

  // TABLE_BASE returns to 0 only when mclk_rst_n and cclk_rst_n are both low
  // at one rising cclk edge. Each trial pulses the two resets for the minimum
  // length, apart or overlapped, then reads TABLE_BASE and sends host requests,
  // which all miss the cache that the mclk reset emptied, so each of them
  // fetches its table line at the base the model holds.
  localparam logic [33:0] GAP_TABLE_BASE = 34'h2_4D3A_1C40;
  int          base_kept_count;
  int          base_cleared_count;
  logic [33:0] base_pages [$];

  task automatic base_trial_end(string what, int expect_base);
    logic [31:0] data;
    wait_until_ready(2000);
    case (expect_base)
      1: begin
        expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, GAP_TABLE_BASE[31:0], {"TABLE_BASE_LO after ", what});
        expect_register(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, {30'b0, GAP_TABLE_BASE[33:32]}, {"TABLE_BASE_HI after ", what});
      end
      0: begin
        expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 32'h0, {"TABLE_BASE_LO after ", what});
        expect_register(REG_TABLE_BASE_HI, 32'hFFFF_FFFF, 32'h0, {"TABLE_BASE_HI after ", what});
      end
      default: begin
        register_read(REG_TABLE_BASE_LO, data);
        register_read(REG_TABLE_BASE_HI, data);
      end
    endcase
    if (model.table_base == GAP_TABLE_BASE) begin
      base_kept_count++;
      $display("table_base: %s, TABLE_BASE kept", what);
    end
    else begin
      base_cleared_count++;
      $display("table_base: %s, TABLE_BASE returned to 0 and is written again", what);
      register_write(REG_TABLE_BASE_HI, {30'b0, GAP_TABLE_BASE[33:32]});
      register_write(REG_TABLE_BASE_LO, GAP_TABLE_BASE[31:0]);
    end
    for (int index = 0; index < 4; index++)
      void'(send(base_pages[random.below(base_pages.size())], random.below(64), random.below(2)));
    drain(3000);
  endtask

  // One reset pulsed, and the other falling gap_ns after the first rises
  task automatic base_gap_trial(bit mclk_first, real gap_ns);
    string what = $sformatf("%s reset, then %s reset %.1f ns after its release",
                            mclk_first ? "mclk" : "cclk", mclk_first ? "cclk" : "mclk", gap_ns);
    pulse_reset(mclk_first, 0, !mclk_first, RESET_MINIMUM_NS);
    #(gap_ns * 1ns);
    pulse_reset(!mclk_first, 0, mclk_first, RESET_MINIMUM_NS);
    base_trial_end(what, 1);
  endtask

  // cclk_rst_n falls phase_ns after a cclk edge, mclk_rst_n falls 20 ns later,
  // and cclk_rst_n rises overlap_ns after that. An overlap of a cclk period
  // or more holds a rising cclk edge and must clear the base. A shorter one
  // clears it when it holds an edge, as the model decides.
  task automatic base_overlap_trial(real overlap_ns, real phase_ns);
    string what = $sformatf("resets overlapped for %.1f ns", overlap_ns);
    @(posedge cclk);
    #(phase_ns * 1ns);
    assert_cclk_reset();
    #(RESET_MINIMUM_NS * 1ns);
    assert_mclk_reset();
    #(overlap_ns * 1ns);
    release_cclk_reset();
    #(RESET_MINIMUM_NS * 1ns);
    release_mclk_reset();
    base_trial_end(what, overlap_ns * 1000.0 >= 2.0 * mclk_period_ps ? 0 : -1);
  endtask

  // Runs at the end of reset_cclk, with traffic and commands stopped. The
  // pages are added under the base that the trials keep, and only they are
  // sent.
  task automatic base_over_resets();
    pause_control();
    traffic_on = 0;
    drain(5000);
    wait_commands(8000);
    $display("table_base: resets of the two domains apart and overlapped");
    register_write(REG_TABLE_BASE_HI, {30'b0, GAP_TABLE_BASE[33:32]});
    register_write(REG_TABLE_BASE_LO, GAP_TABLE_BASE[31:0]);
    add_pages(34'h5_2000, 48, 50, base_pages);
    touch_pages(base_pages);
    base_kept_count = 0;
    base_cleared_count = 0;

    // 0 to 5 ns apart in 0.5 ns steps, in both orders
    for (int step = 0; step <= 10; step++)
      base_gap_trial(1, 0.5 * real'(step));
    for (int step = 0; step <= 10; step++)
      base_gap_trial(0, 0.5 * real'(step));

    // Overlaps shorter than a cclk period, once between two cclk edges and
    // once across one, then overlaps of one to three periods
    for (int step = 0; step < 3; step++) begin
      base_overlap_trial(0.3 + 0.5 * real'(step), 0.1);
      base_overlap_trial(0.3 + 0.5 * real'(step), 1.45);
    end
    for (int step = 3; step < 10; step++)
      base_overlap_trial(0.3 + 0.5 * real'(step), 0.1 + 0.13 * real'(step));
    $display("table_base: TABLE_BASE kept over %0d trials and returned to 0 in %0d", base_kept_count, base_cleared_count);
    if (base_kept_count < 25 || base_cleared_count < 10)
      model.error($sformatf("table_base: %0d trials kept TABLE_BASE and %0d cleared it, expected at least 25 and 10",
                            base_kept_count, base_cleared_count));
    drain(3000);
  endtask

  // ----------------------------------------------------------------------------

  // hclk phase of each run. Edges of the two clocks meet on multiples of
  // 166.67 ps at 1 GHz and of 33.33 ps at 1.25 GHz, so these phases keep
  // 16 ps from every mclk edge at both, and the runs cover five of them.
  function automatic real run_phase_ps(string name);
    case (name)
      "workload", "stale":        return 16.7;
      "capacity", "reset_mclk",
      "reset_commit", "parity":   return 50.0;
      "directed", "reset_hclk":   return 83.3;
      "queues", "reset_cclk":     return 116.7;
      "slots", "reset_all":       return 150.0;
      default:                    return 16.7 + 33.3 * real'(seed % 5);
    endcase
  endfunction

  initial begin
    real period_ns;
    real hclk_ps;
    real closest;

    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model_seed = seed;
    random = new(seed);
    mclk_period_ps = 5000.0 / 6.0;
    hclk_period_ps = 1000.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.5 && period_ns < 1.0)
      mclk_period_ps = period_ns * 1000.0;

    // 833.33 ps is taken as 5/6 ns, so that six mclk periods span five hclk periods exactly
    if (mclk_period_ps > 832.5 && mclk_period_ps < 834.2)
      mclk_period_ps = 5000.0 / 6.0;
    if (test_name == "capacity")
      hclk_period_ps = 800.0;
    if ($value$plusargs("hclk_ps=%f", hclk_ps))
      hclk_period_ps = hclk_ps;
    hclk_phase_ps = run_phase_ps(test_name);
    if ($value$plusargs("hclk_phase_ps=%f", hclk_ps))
      hclk_phase_ps = hclk_ps;
    next_frame[0] = 32'h1000;
    next_frame[1] = 32'h1000;
    next_cookie = 16'h0100;
    abort_count = 0;
    watchdog_cycles = 40000;
    minimum_checks = 200;
    counters_known = 1;
    migrations_capacity = 32;

    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mclk_rst_n = 1'b0;
    cclk_rst_n = 1'b0;
    hclk_rst_n = 1'b0;
    clocks_running = 1;
    closest = closest_edges_ps();
    $display("run %s seed %0d: mclk %.3f ps, cclk %.3f ps, hclk %.3f ps", test_name, seed,
             mclk_period_ps, 2.0 * mclk_period_ps, hclk_period_ps);
    $display("clocks: cclk rises with every second mclk rising edge, hclk rises %.1f ps after mclk, edges at least %.0f ps apart",
             hclk_phase_ps, closest);
    if (closest < EDGE_MARGIN_PS)
    begin
      model.error($sformatf("hclk phase %.1f ps brings an hclk edge within %.0f ps of an mclk edge", hclk_phase_ps, closest));
      stop_run();
    end

    case (test_name)
      "workload":     test_workload();
      "capacity":     test_capacity();
      "directed":     test_directed();
      "queues":       test_queues();
      "slots":        test_slots();
      "stale":        test_stale();
      "reset_mclk":   test_reset_mclk();
      "reset_hclk":   test_reset_hclk();
      "reset_cclk":   test_reset_cclk();
      "reset_all":    test_reset_all();
      "reset_commit": test_reset_commit();
      "random":       test_random();
      "parity":       test_parity();
      default:        model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
