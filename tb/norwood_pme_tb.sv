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
    .near_rsp_ready (near_rsp_ready),
    .far_req_valid  (far_req_valid),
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
    if (model.host_queue.size() > 0 || u_host.current != null || model.outstanding_count() > 0)
      model.error($sformatf("%0d host requests still outstanding after %0d cycles",
                            model.outstanding_count() + model.host_queue.size(), limit));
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

  function automatic void send_random();
    logic [33:0] hpn;
    int          tries = 0;
    do begin
      hpn = traffic_pages[random.below(traffic_pages.size())];
      tries++;
    end while (traffic_quiet.exists(hpn) && tries < 8);
    if (!traffic_quiet.exists(hpn))
      void'(send(hpn, random.below(64), random.chance(traffic_write_percent)));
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

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (!u_axi.last_aborted)
      model.check_register_read(address, data, response);
  endtask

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
          if (random.chance(busy_percent) && page.active.lines_covered() < 16)
            push_command(random.chance(50) ? OP_MIGRATE : OP_TABLE_WRITE, hpn, page.map, new_frame(random.below(2)), command);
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

  task automatic assert_mclk_reset();
    $display("reset: mclk_rst_n falls at mclk %0d", model.mclk_cycle);
    mclk_rst_n = 1'b0;
    model.mclk_in_reset = 1;
    model.mclk_reset();
  endtask

  task automatic release_mclk_reset();
    $display("reset: mclk_rst_n rises at mclk %0d", model.mclk_cycle);
    mclk_rst_n = 1'b1;
    model.mclk_in_reset = 0;
  endtask

  task automatic assert_hclk_reset();
    $display("reset: hclk_rst_n falls at mclk %0d", model.mclk_cycle);
    hclk_rst_n = 1'b0;
    model.hclk_in_reset = 1;
    model.hclk_reset();
  endtask

  task automatic release_hclk_reset();
    $display("reset: hclk_rst_n rises at mclk %0d", model.mclk_cycle);
    hclk_rst_n = 1'b1;
    model.hclk_in_reset = 0;
  endtask

  task automatic assert_cclk_reset();
    $display("reset: cclk_rst_n falls at mclk %0d", model.mclk_cycle);
    cclk_rst_n = 1'b0;
    u_axi.abort = 1;
    abort_count++;
    model.cclk_reset();
  endtask

  task automatic release_cclk_reset();
    $display("reset: cclk_rst_n rises at mclk %0d", model.mclk_cycle);
    cclk_rst_n = 1'b1;
    u_axi.abort = 0;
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

  // Power-on reset and cache initialisation
  task automatic start_engine();
    mclk_rst_n = 1'b0;
    cclk_rst_n = 1'b0;
    hclk_rst_n = 1'b0;
    model.mclk_in_reset = 1;
    model.hclk_in_reset = 1;
    #(30ns);
    release_mclk_reset();
    #(1.3ns);
    release_cclk_reset();
    #(2.1ns);
    release_hclk_reset();
    wait_until_ready(2000);
    read_config();
  endtask

  task automatic read_config();
    logic [31:0] data;
    register_read(REG_CONFIG, data);
    migrations_capacity = 32'(data[7:0]);
    if (data[7:0] < 8'd16 || data[7:0] > 8'd32)
      model.error($sformatf("CONFIG gives %0d migrations, outside 16 to 32", data[7:0]));
    if (data[15:8] != 8'(COMMAND_DEPTH))
      model.error($sformatf("CONFIG gives a command queue of %0d", data[15:8]));
    if (data[23:16] != 8'(COMPLETION_DEPTH))
      model.error($sformatf("CONFIG gives a completion queue of %0d", data[23:16]));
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
  endtask

  task automatic print_summary();
    report_latency();
    $display("summary %s: host accepted %0d, left %0d, reads checked %0d, writes %0d, order checks %0d",
             test_name, model.host_accepted_count, model.host_arrival_count, model.checked_reads,
             model.checked_writes, model.order_checks);
    $display("summary %s: copy reads %0d, copy writes %0d, table fetches %0d, table writes %0d, mclk cycles %0d",
             test_name, model.copy_read_count, model.copy_write_count, model.table_fetch_count,
             model.table_write_count, model.mclk_cycle);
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
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h04C, 12'h094, 12'h100, 12'hFFC};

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
    touch_pages(warm);
    directed_hit_latency(warm);
    directed_fill_group();
    directed_table_base();
    directed_routing();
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
      if (index % 40 == 0)
        void'(send(busy_cold[index / 40], random.below(64), random.below(2)));
      else
        void'(send(warm[random.below(warm.size())], random.below(64), random.chance(40)));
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

  task automatic test_slots();
    logic [33:0]   warm [$];
    logic [33:0]   moving_pages [$];
    logic [33:0]   first;
    command_record commands [$];
    command_record command;
    host_request   held [$];
    location_t     source;
    location_t     destination;
    int            count;

    add_pages(34'h200, 32, 50, warm);
    model.add_page(34'h500, new_frame(0));
    moving_pages.push_back(34'h500);
    add_pages(34'h501, 39, 100, moving_pages);
    start_engine();
    touch_pages(warm);
    touch_pages(moving_pages);
    count = migrations_capacity;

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
    wait_cycles(100);
    expect_register(REG_ACTIVE_SLOTS, 32'h7F, count, "ACTIVE_SLOTS with every slot taken");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH - 1, "CMD_STATUS with a migrate waiting");

    // Host traffic to the waiting page and to warm pages
    traffic_pages = warm;
    traffic_pages.push_back(moving_pages[count]);
    traffic_write_percent = 40;
    traffic_on = 1;
    wait_covered(commands[0].moving, 63, 4000);
    wait_copy_read(commands[0].moving, 63, 4000);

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
    while (!commands[0].moving.commit_seen && model.mclk_cycle < 40000)
      @(posedge mclk);
    $display("slots: held requests on line 63 left at mclk %0d to %0d, commit seen at mclk %0d",
             held[0].arrival_cycle, held[held.size() - 1].arrival_cycle, commands[0].moving.commit_cycle);
    foreach (held[index])
      if (!held[index].arrived || held[index].arrival_cycle > commands[0].moving.commit_cycle)
        model.error($sformatf("commit of page %0h seen at mclk %0d before held request %0d left",
                              first, commands[0].moving.commit_cycle, index));

    // Release every copy while traffic runs to committing and allocating pages
    for (int index = 0; index <= count; index++)
      traffic_pages.push_back(moving_pages[index]);
    tier_settings[1].hold_copy_responses = 0;
    wait_commands(20000);
    traffic_on = 0;
    drain(5000);
    for (int index = 0; index <= count; index += 4)
      read_page(moving_pages[index]);
    drain(5000);
    slots_stopped_copies();
    minimum_checks = 1500;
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
      else
        void'(send(warm[random.below(warm.size())], random.below(64), random.chance(30)));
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
    expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 0, "TABLE_BASE_LO after a cclk reset");
    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after a cclk reset");

    // Migrations that commit after the reset post into the emptied queue
    foreach (model.commands[cookie]) begin
      command_record command = model.commands[cookie];
      if (command.optional && command.moving != null && !command.moving.commit_seen
          && command.moving.lines_covered() < 48 && command.status == STATUS_DONE && !command.status_either)
        command.optional = 0;
    end
    control_on = 1;
    wait_cycles(800);

    // TABLE_BASE returns to its reset value while only warm pages are used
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
    expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 0, "TABLE_BASE_LO after a second cclk reset");
    control_on = 1;
    wait_cycles(600);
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

  task automatic test_reset_all();
    logic [33:0] targets [$];
    add_pages(34'h200, 32, 50, pool);
    add_pages(34'hA00, 48, 50, targets);
    start_engine();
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
      wait_until_ready(3000);
    end
    traffic_on = 0;
    control_on = 0;
    drain(5000);
    wait_commands(5000);
    model.forget_dropped();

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

    add_pages(34'h200, 16, 50, pool);
    add_pages(34'h3B0, 4, 0, group);
    start_engine();
    if (!descriptor_probe_bound) begin
      model.error("parity: the run needs the bench probes, built with BENCH_PROBES");
      stop_run();
    end
    touch_pages(pool);
    touch_pages(group);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");

    // Corrupted while its copy is held
    tier_settings[0].hold_copy_responses = 1;
    start_migration(group[0], 1, marked);
    if (marked == null || marked.moving == null) begin
      model.error("parity: the first migration was not pushed");
      return;
    end
    wait_copy_read(marked.moving, 8, 3000);
    corrupt_descriptor("u_target", 35);
    wait_cycles(20);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS before the corrupted word is read");
    marked.status = STATUS_PARITY;
    probe = send(group[0], 1, 0);
    wait_error_status(40);
    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT while the marked copy is held");

    // Write 1 clears, with byte lane 0 only
    register_write(REG_ERR_STATUS, 32'h0);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 0");
    register_write(REG_ERR_STATUS, 32'hFFFF_FFFE);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 1 to bits 31:1");
    register_write(REG_ERR_STATUS, 32'h1, 4'b1110);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after a write without byte lane 0");
    register_write(REG_ERR_STATUS, 32'h1);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writing 1");

    // The marked migration completes with PARITY and installs its destination
    tier_settings[0].hold_copy_responses = 0;
    wait_commands(6000);
    drain(3000);
    if (!marked.done)
      model.error("parity: the corrupted migration did not complete");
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
    minimum_checks = 100;
  endtask

  // ----------------------------------------------------------------------------
  // Run: random
  // ----------------------------------------------------------------------------

  task automatic test_random();
    logic [33:0] cold [$];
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
      if (random.chance(50))
        inject_response(random.below(2), {random.chance(50) ? SOURCE_HOST : 2'b11, 16'(random.next())});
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

  // hclk phase of each run. Edges of the two clocks meet on multiples of
  // 166.67 ps at 1 GHz and of 33.33 ps at 1.25 GHz, so these phases keep
  // 16 ps from every mclk edge at both, and the runs cover five of them.
  function automatic real run_phase_ps(string name);
    case (name)
      "workload", "stale":        return 16.7;
      "capacity", "reset_mclk",
      "parity":                   return 50.0;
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
      "workload":   test_workload();
      "capacity":   test_capacity();
      "directed":   test_directed();
      "queues":     test_queues();
      "slots":      test_slots();
      "stale":      test_stale();
      "reset_mclk": test_reset_mclk();
      "reset_hclk": test_reset_hclk();
      "reset_cclk": test_reset_cclk();
      "reset_all":  test_reset_all();
      "random":     test_random();
      "parity":     test_parity();
      default:      model.error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
