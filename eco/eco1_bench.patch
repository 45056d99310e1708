--- a/tb/norwood_pme_tb.sv
+++ b/tb/norwood_pme_tb.sv
@@ -614,15 +614,22 @@
     return request;
   endfunction
 
+  // Each draw is a statement of its own, because the order in which a
+  // simulator evaluates arguments is not defined and both must draw alike
   function automatic void send_random();
     logic [33:0] hpn;
+    int          line;
+    int unsigned write;
     int          tries = 0;
     do begin
       hpn = traffic_pages[random.below(traffic_pages.size())];
       tries++;
     end while (traffic_quiet.exists(hpn) && tries < 8);
-    if (!traffic_quiet.exists(hpn))
-      void'(send(hpn, random.below(64), random.chance(traffic_write_percent)));
+    if (!traffic_quiet.exists(hpn)) begin
+      line = random.below(64);
+      write = random.chance(traffic_write_percent);
+      void'(send(hpn, line, write));
+    end
   endfunction
 
   initial begin
@@ -661,13 +668,59 @@
       model.error($sformatf("AXI write to %03h answered %0d, expected %0d", address, response, expected));
   endtask
 
+  // Edge that raised rvalid for the last read
+  longint read_sample_edge = 0;
+
   task automatic register_read(logic [11:0] address, output logic [31:0] data);
     logic [1:0] response;
     u_axi.read(address, data, response);
-    if (!u_axi.last_aborted)
+    if (!u_axi.last_aborted) begin
       model.check_register_read(address, data, response);
+      if (address == REG_CACHE_ERRORS || address == REG_ERR_STATUS)
+        model.check_cache_register(address, data, read_sample_edge);
+    end
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Register timing seen at the ports
+  // ----------------------------------------------------------------------------
+
+  // A write is performed in the cclk cycle that raises bvalid, and reaches
+  // ERR_STATUS in the first mclk cycle of that cclk cycle. A read returns the
+  // value taken at the cclk edge that raises rvalid.
+  logic [11:0] write_address_seen;
+  logic [31:0] write_data_seen;
+  logic [3:0]  write_strobe_seen;
+
+  always @(posedge cclk) begin
+    if (cclk_rst_n !== 1'b1) begin
+      write_address_seen = '0;
+      write_strobe_seen = '0;
+    end
+    else begin
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
+        write_address_seen = axi_awaddr;
+      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+        write_data_seen = axi_wdata;
+        write_strobe_seen = axi_wstrb;
+      end
+    end
+  end
+
+  always @(axi_bvalid)
+    if (axi_bvalid === 1'b1 && model != null && write_address_seen[11:2] == REG_ERR_STATUS[11:2]
+        && write_strobe_seen[0] === 1'b1 && write_data_seen[1] === 1'b1)
+      model.check_clear(model.mclk_cycle - 1);
+
+  always @(axi_rvalid)
+    if (axi_rvalid === 1'b1 && model != null)
+      read_sample_edge = model.mclk_cycle;
+
+  // Check-bit events reach the model's registers once their L2 cycle has passed
+  always @(posedge mclk)
+    if (clocks_running && model != null)
+      model.check_advance(model.mclk_cycle - 2);
+
   function automatic logic [31:0] place_field(location_t place);
     return {3'b000, place.tier, place.frame};
   endfunction
@@ -777,6 +830,7 @@
     command_record command;
     logic [33:0]   hpn;
     page_record    page;
+    logic [1:0]    op;
     control_on = 0;
     migrations_limit = 2;
     table_write_percent = 0;
@@ -797,8 +851,10 @@
         hpn = control_pages[random.below(control_pages.size())];
         page = model.pages[hpn];
         if (page.active != null) begin
-          if (random.chance(busy_percent) && page.active.lines_covered() < 16)
-            push_command(random.chance(50) ? OP_MIGRATE : OP_TABLE_WRITE, hpn, page.map, new_frame(random.below(2)), command);
+          if (random.chance(busy_percent) && page.active.lines_covered() < 16) begin
+            op = random.chance(50) ? OP_MIGRATE : OP_TABLE_WRITE;
+            push_command(op, hpn, page.map, new_frame(random.below(2)), command);
+          end
         end
         else if (model.mclk_cycle - page.last_commit_cycle > 200) begin
           if (random.chance(table_write_percent)) begin
@@ -828,6 +884,7 @@
     $display("reset: mclk_rst_n rises at mclk %0d", model.mclk_cycle);
     mclk_rst_n = 1'b1;
     model.mclk_in_reset = 0;
+    model.check_reset_released(1);
   endtask
 
   task automatic assert_hclk_reset();
@@ -855,6 +912,7 @@
     $display("reset: cclk_rst_n rises at mclk %0d", model.mclk_cycle);
     cclk_rst_n = 1'b1;
     u_axi.abort = 0;
+    model.check_reset_released(0);
   endtask
 
   task automatic pulse_reset(bit mclk_side, bit hclk_side, bit cclk_side, real length_ns);
@@ -927,6 +985,7 @@
     expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT");
     expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS");
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS");
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, model.cache_errors_expected(), "CACHE_ERRORS");
   endtask
 
   task automatic print_summary();
@@ -1139,7 +1198,7 @@
   task automatic directed_registers();
     logic [31:0] data;
     logic [1:0]  response;
-    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h04C, 12'h094, 12'h100, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h018, 12'h03C, 12'h04C, 12'h098, 12'h100, 12'hFFC};
 
     // Identity
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -1152,6 +1211,17 @@
       register_read(unmapped[index], data);
     register_write(12'h100, 32'hDEAD_BEEF);
     register_write(12'h03C, 32'hDEAD_BEEF);
+    register_write(12'h098, 32'hDEAD_BEEF);
+
+    // Check-bit registers: reset values, a read-only counter, and write 1 to clear
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after reset");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");
+    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
+    register_write(REG_CACHE_ERRORS, 32'h0001_0001, 4'b0101);
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after writes");
+    register_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
+    register_write(REG_ERR_STATUS, 32'h0000_0002, 4'b0001);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writes of ones");
 
     // Fields and byte lanes
     register_write(REG_CMD_HPN_LO, 32'hFFFF_FFFF);
@@ -1646,6 +1716,9 @@
     logic [33:0]   busy_cold [$];
     logic [33:0]   group [$];
     logic [33:0]   hpn;
+    logic [33:0]   drawn;
+    int            line;
+    int unsigned   write;
     host_request   held [$];
     command_record command;
     migration      moving;
@@ -1686,10 +1759,17 @@
 
     // Misses under full host load
     for (int index = 0; index < 1600; index++) begin
-      if (index % 40 == 0)
-        void'(send(busy_cold[index / 40], random.below(64), random.below(2)));
-      else
-        void'(send(warm[random.below(warm.size())], random.below(64), random.chance(40)));
+      if (index % 40 == 0) begin
+        line = random.below(64);
+        write = random.below(2);
+        void'(send(busy_cold[index / 40], line, write));
+      end
+      else begin
+        drawn = warm[random.below(warm.size())];
+        line = random.below(64);
+        write = random.chance(40);
+        void'(send(drawn, line, write));
+      end
     end
     drain(20000);
 
@@ -1997,6 +2077,9 @@
     logic [33:0]   group [$];
     logic [33:0]   cold [$];
     logic [33:0]   hpn;
+    logic [33:0]   drawn;
+    int            line;
+    int unsigned   write;
     command_record command;
     migration      moving;
     location_t     source;
@@ -2071,8 +2154,12 @@
     for (int index = 0; index < 800; index++) begin
       if (index % 32 == 0)
         void'(send(cold[(index / 32) % cold.size()], index % 64, 0));
-      else
-        void'(send(warm[random.below(warm.size())], random.below(64), random.chance(30)));
+      else begin
+        drawn = warm[random.below(warm.size())];
+        line = random.below(64);
+        write = random.chance(30);
+        void'(send(drawn, line, write));
+      end
     end
     drain(20000);
     wait_commands(10000);
@@ -2263,6 +2350,7 @@
     #(6ns);
     expect_register(REG_CMD_STATUS, 32'hFFFF_FFFF, 0, "CMD_STATUS during an mclk reset");
     expect_register(REG_CPL_COUNT, 32'hFFFF_FFFF, 0, "CPL_COUNT during an mclk reset");
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset");
     u_axi.write(REG_CMD_PUSH, {30'b0, OP_TABLE_WRITE}, 4'hF, response);
     if (response !== RESP_SLVERR)
       model.error($sformatf("CMD_PUSH during an mclk reset answered %0d, not SLVERR", response));
@@ -2333,6 +2421,8 @@
     release_cclk_reset();
     expect_register(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, 0, "TABLE_BASE_LO after a cclk reset");
     expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after a cclk reset");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset");
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after a cclk reset");
 
     // Migrations that commit after the reset post into the emptied queue
     foreach (model.commands[cookie]) begin
@@ -2514,6 +2604,278 @@
       model.error($sformatf("ERR_STATUS.desc_parity not set after %0d reads", limit));
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Run: parity, cache check bits
+  // ----------------------------------------------------------------------------
+
+  logic [31:0] cache_errors_seen = 0;
+
+  function automatic logic [63:0] bit_mask(int first, int second = -1, int third = -1);
+    logic [63:0] mask = '0;
+    mask[first] = 1'b1;
+    if (second >= 0)
+      mask[second] = 1'b1;
+    if (third >= 0)
+      mask[third] = 1'b1;
+    return mask;
+  endfunction
+
+  // Way macro whose word in the set of hpn holds its entry, or -1
+  function automatic int cache_macro_of(logic [33:0] hpn);
+    int found = -1;
+    foreach (cache_macro_names[macro]) begin
+      logic [63:0] word = cache_shadow[macro][hpn[7:0]];
+      if (word[CACHE_VALID_BIT] === 1'b1 && word[CACHE_VALID_BIT - 1:CACHE_TAG_LOW] === hpn[33:8])
+        found = macro;
+    end
+    return found;
+  endfunction
+
+  task automatic flip_cache_word(int macro, logic [7:0] set, logic [63:0] mask);
+    int cycles = 0;
+    @(negedge mclk);
+    cache_flip_macro = macro;
+    cache_flip_row = set;
+    cache_flip_mask = mask;
+    cache_flip_pending = 1;
+    while (cache_flip_pending && cycles < 4) begin
+      @(posedge mclk);
+      cycles++;
+    end
+    if (cache_flip_pending) begin
+      cache_flip_pending = 0;
+      model.error($sformatf("parity: mask %016h was not flipped in set %02h", mask, set));
+    end
+    else
+      $display("parity: mask %016h flipped in set %02h of %s, word syndrome %02h", mask, set,
+               cache_macro_names[macro], secded_syndrome(cache_shadow[macro][set]));
+  endtask
+
+  task automatic corrupt_entry(logic [33:0] hpn, logic [63:0] mask);
+    int macro = cache_macro_of(hpn);
+    if (macro < 0)
+      model.error($sformatf("parity: page %0h is in no way of set %02h", hpn, hpn[7:0]));
+    else
+      flip_cache_word(macro, hpn[7:0], mask);
+  endtask
+
+  task automatic read_once(logic [33:0] hpn, int line);
+    void'(send(hpn, line, 0));
+    drain(3000);
+    wait_cycles(16);
+  endtask
+
+  task automatic send_reads(logic [33:0] hpn, int count);
+    for (int index = 0; index < count; index++) begin
+      while (model.host_queue.size() >= 4)
+        @(posedge hclk);
+      void'(send(hpn, index % 64, 0));
+    end
+    drain(30000);
+    wait_cycles(16);
+  endtask
+
+  // CACHE_ERRORS against its last reading plus the events that the step gives
+  task automatic expect_cache_errors(int unsigned singles, int unsigned multis, string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = {model.saturated(cache_errors_seen[31:16], multis), model.saturated(cache_errors_seen[15:0], singles)};
+    register_read(REG_CACHE_ERRORS, data);
+    if (data !== expected)
+      model.error($sformatf("CACHE_ERRORS %s reads %08h, expected %08h (from %08h with %0d single and %0d multi)",
+                            what, data, expected, cache_errors_seen, singles, multis));
+    cache_errors_seen = data;
+  endtask
+
+  // A missed entry with a bad word counts at its lookup and at its fill probe,
+  // and the fill writes the entry back into that way before the replay
+  task automatic cache_miss_case(logic [33:0] hpn, logic [63:0] mask, bit multi, string what);
+    $display("parity: %s, syndrome %02h", what, secded_syndrome(mask));
+    corrupt_entry(hpn, mask);
+    read_once(hpn, 9);
+    expect_cache_errors(multi ? 0 : 2, multi ? 2 : 0, what);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, $sformatf("ERR_STATUS after %s", what));
+    register_write(REG_ERR_STATUS, 32'h2);
+    read_once(hpn, 10);
+    expect_cache_errors(0, 0, $sformatf("after %s, once the fill rewrote the word", what));
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, $sformatf("ERR_STATUS after %s, cleared", what));
+  endtask
+
+  // Each trial sets cache_check, then clears it while a hit reads two bad
+  // ways, with the write placed a number of cycles after the hit is sent. An
+  // event at the edge of the clear, or after it, leaves the bit set. Trials
+  // start at a fixed phase of the three clocks, which repeat every six mclk
+  // cycles, so both simulators run the same trials.
+  task automatic cache_clear_sweep(logic [33:0] hpn, output int reads);
+    int          lags [8] = '{2, 6, 8, 9, 10, 11, 12, 16};
+    int          trials [3] = '{0, 0, 0};
+    logic [31:0] data;
+    longint      start;
+    longint      offset;
+    reads = 0;
+    for (int phase = 0; phase < 6; phase++)
+      foreach (lags[index]) begin
+        read_once(hpn, 11);
+        while (model.mclk_cycle % 6 != 0)
+          @(posedge mclk);
+        wait_cycles(phase);
+        start = model.mclk_cycle;
+        fork
+          void'(send(hpn, lags[index], 0));
+          begin
+            wait_cycles(lags[index]);
+            register_write(REG_ERR_STATUS, 32'h2);
+          end
+        join
+        reads += 2;
+        drain(3000);
+        wait_cycles(16);
+        offset = model.last_check_event_edge - model.last_check_clear_edge;
+        register_read(REG_ERR_STATUS, data);
+        if (model.last_check_event_edge <= start || model.last_check_clear_edge <= start)
+          model.error($sformatf("parity: sweep phase %0d lag %0d saw no event or no clearing write", phase, lags[index]));
+        else begin
+          trials[offset < 0 ? 0 : offset == 0 ? 1 : 2]++;
+          if (data[1] !== (offset >= 0))
+            model.error($sformatf("parity: event %0d mclk edges after the clearing write left cache_check %b",
+                                  offset, data[1]));
+        end
+      end
+    $display("parity: clearing sweep, %0d events before the clear, %0d at its edge, %0d after",
+             trials[0], trials[1], trials[2]);
+    if (trials[0] == 0 || trials[1] == 0 || trials[2] == 0)
+      model.error("parity: the clearing sweep missed an event before, at or after the clear");
+  endtask
+
+  // Bulk reads until the field is a few events short, then one read at a time
+  // to the top and one beyond it
+  task automatic saturate_field(logic [33:0] hpn, bit multi, int unsigned per_read);
+    int unsigned count;
+    int unsigned bulk;
+    string       field;
+    field = multi ? "multi-bit" : "single-bit";
+    expect_cache_errors(0, 0, "before saturation");
+    count = multi ? cache_errors_seen[31:16] : cache_errors_seen[15:0];
+    bulk = (16'hFFFF - count) / per_read;
+    bulk = bulk > 0 ? bulk - 1 : 0;
+    send_reads(hpn, bulk);
+    expect_cache_errors(multi ? 0 : bulk * per_read, multi ? bulk * per_read : 0,
+                        $sformatf("after %0d reads", bulk));
+    for (int step = 0; step < 3; step++) begin
+      send_reads(hpn, 1);
+      expect_cache_errors(multi ? 0 : per_read, multi ? per_read : 0, $sformatf("near the top, step %0d", step));
+    end
+    if ((multi ? cache_errors_seen[31:16] : cache_errors_seen[15:0]) != 16'hFFFF)
+      model.error($sformatf("parity: %s field did not reach 0xFFFF", field));
+    $display("parity: %s field saturated, CACHE_ERRORS %08h", field, cache_errors_seen);
+
+    // Held at the top, and the bit still set by every event
+    register_write(REG_ERR_STATUS, 32'h2);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS cleared with a field saturated");
+    read_once(hpn, 12);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an event with a field saturated");
+    expect_cache_errors(multi ? 0 : per_read, multi ? per_read : 0, "one read beyond the top");
+  endtask
+
+  // A burst of hits to a page that shares its set with a missed page meets
+  // the fill write of the missed page's entry, and the read whose L2 cycle
+  // meets it does not count the replaced word
+  task automatic cache_replaced_case(logic [33:0] missed, logic [33:0] neighbour);
+    logic [31:0] data;
+    longint      replaced_before = model.check_replaced_count;
+    longint      events_before = model.check_event_count;
+    corrupt_entry(missed, bit_mask(7));
+    void'(send(missed, 5, 0));
+    for (int index = 0; index < 40; index++)
+      void'(send(neighbour, index, 0));
+    drain(5000);
+    wait_cycles(16);
+    register_read(REG_CACHE_ERRORS, data);
+    $display("parity: fill under a burst of hits, %0d events, %0d reads replaced in their L2 cycle",
+             model.check_event_count - events_before, model.check_replaced_count - replaced_before);
+    if (model.check_replaced_count == replaced_before)
+      model.error("parity: no read of the bad word met its replacing write in the read's L2 cycle");
+    cache_errors_seen = data;
+    register_write(REG_ERR_STATUS, 32'h2);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after the fill under a burst of hits");
+  endtask
+
+  // Pages of one table line, one page a set and each alone in its set, then
+  // two pages of one set from other lines
+  task automatic test_cache_checks(logic [33:0] pages [$], logic [33:0] pair [$]);
+    logic [33:0] shared;
+    int          empty [$];
+    int          reads;
+    longint      shared_before;
+
+    // Double-bit, check-bit and three-bit errors on the way holding the entry
+    cache_miss_case(pages[1], bit_mask(3, 17), 1, "a double-bit error");
+    cache_miss_case(pages[2], bit_mask(60), 0, "a check-bit error");
+    cache_miss_case(pages[3], bit_mask(0, 4, 10), 1, "three bits of syndrome weight 5");
+    cache_miss_case(pages[4], bit_mask(0, 1, 2), 0, "three bits of syndrome weight 1");
+    cache_replaced_case(pair[0], pair[1]);
+
+    // Two bad ways that hold no entry, read by one hit
+    shared = pages[5];
+    foreach (cache_macro_names[macro])
+      if (cache_shadow[macro][shared[7:0]][CACHE_VALID_BIT] === 1'b0)
+        empty.push_back(macro);
+    if (empty.size() != 3 || cache_macro_of(shared) < 0) begin
+      model.error($sformatf("parity: set %02h holds %0d empty ways, expected 3", shared[7:0], empty.size()));
+      return;
+    end
+    shared_before = model.check_shared_edges;
+    flip_cache_word(empty[0], shared[7:0], bit_mask(3));
+    flip_cache_word(empty[1], shared[7:0], bit_mask(6, 9));
+    read_once(shared, 1);
+    expect_cache_errors(1, 1, "after one hit that read a single-bit and a multi-bit way");
+    flip_cache_word(empty[1], shared[7:0], bit_mask(6, 9));
+    flip_cache_word(empty[1], shared[7:0], bit_mask(4));
+    read_once(shared, 2);
+    expect_cache_errors(2, 0, "after one hit that read two single-bit ways");
+    if (model.check_shared_edges - shared_before != 2)
+      model.error($sformatf("parity: %0d edges with two events, expected 2", model.check_shared_edges - shared_before));
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after hits on bad ways");
+
+    // Clearing write against events
+    cache_clear_sweep(shared, reads);
+    expect_cache_errors(2 * reads, 0, $sformatf("after the clearing sweep of %0d hits on two bad ways", reads));
+
+    // Saturation of each field, three bad ways a read
+    flip_cache_word(empty[2], shared[7:0], bit_mask(5));
+    saturate_field(shared, 0, 3);
+    flip_cache_word(empty[0], shared[7:0], bit_mask(12));
+    flip_cache_word(empty[1], shared[7:0], bit_mask(13));
+    flip_cache_word(empty[2], shared[7:0], bit_mask(14));
+    saturate_field(shared, 1, 3);
+    if (cache_errors_seen !== 32'hFFFF_FFFF)
+      model.error($sformatf("parity: CACHE_ERRORS %08h after both fields saturated", cache_errors_seen));
+
+    // A cclk reset clears the bit alone
+    pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
+    wait_cycles(16);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset");
+    expect_cache_errors(0, 0, "after a cclk reset");
+    read_once(shared, 13);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an event following a cclk reset");
+
+    // An mclk reset clears both, and the cache is initialised afresh
+    assert_mclk_reset();
+    #(10ns);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS during an mclk reset");
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset");
+    #(10ns);
+    release_mclk_reset();
+    wait_until_ready(3000);
+    cache_errors_seen = 0;
+    expect_cache_errors(0, 0, "after an mclk reset");
+    read_once(shared, 14);
+    expect_cache_errors(0, 0, "after a read of the initialised set");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a read of the initialised set");
+    $display("parity: %0d check-bit events seen, %0d edges with two or more, %0d reads replaced in their L2 cycle",
+             model.check_event_count, model.check_shared_edges, model.check_replaced_count);
+  endtask
+
   // A cookie bit of the destination word is flipped while the copy of its
   // page is held after line 8. The copier start has checked the word already,
   // so the host read that follows is the first to see the error. The cookie
@@ -2526,17 +2888,30 @@
     command_record clean;
     host_request   probe;
     int            cycles;
+    logic [33:0]   checked [$];
+    logic [33:0]   pair [$];
 
     add_pages(34'h200, 16, 50, pool);
     add_pages(34'h3B0, 4, 0, group);
+    add_pages(34'h560, 8, 50, checked);
+    add_pages(34'h570, 1, 50, pair);
+    add_pages(34'h670, 1, 50, pair);
+    watchdog_cycles = 160000;
     start_engine();
-    if (!descriptor_probe_bound) begin
+    if (!descriptor_probe_bound || !cache_probe_bound) begin
       model.error("parity: the run needs the bench probes, built with BENCH_PROBES");
       stop_run();
     end
+    if (cache_macro_names.size() != 4) begin
+      model.error($sformatf("parity: %0d cache way macros found, expected 4", cache_macro_names.size()));
+      stop_run();
+    end
     touch_pages(pool);
     touch_pages(group);
+    touch_pages(checked);
+    touch_pages(pair);
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");
+    expect_cache_errors(0, 0, "after reset");
 
     // Corrupted while its copy is held
     tier_settings[0].hold_copy_responses = 1;
@@ -2554,22 +2929,38 @@
     wait_error_status(40);
     expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT while the marked copy is held");
 
-    // Write 1 clears, with byte lane 0 only
-    register_write(REG_ERR_STATUS, 32'h0);
-    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 0");
-    register_write(REG_ERR_STATUS, 32'hFFFF_FFFE);
-    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 1 to bits 31:1");
-    register_write(REG_ERR_STATUS, 32'h1, 4'b1110);
-    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after a write without byte lane 0");
-    register_write(REG_ERR_STATUS, 32'h1);
-    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writing 1");
-
     // The marked migration completes with PARITY and installs its destination
     tier_settings[0].hold_copy_responses = 0;
     wait_commands(6000);
     drain(3000);
     if (!marked.done)
       model.error("parity: the corrupted migration did not complete");
+
+    // desc_parity still set, cache_check set by a single-bit error
+    corrupt_entry(checked[0], bit_mask(21));
+    read_once(checked[0], 3);
+    expect_cache_errors(2, 0, "after a single-bit error");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS with both errors");
+
+    // Write 1 clears, each bit alone, with byte lane 0 only
+    register_write(REG_ERR_STATUS, 32'h0);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after writing 0");
+    register_write(REG_ERR_STATUS, 32'hFFFF_FFFC);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after writing 1 to bits 31:2");
+    register_write(REG_ERR_STATUS, 32'h3, 4'b1110);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS after a write without byte lane 0");
+    register_write(REG_ERR_STATUS, 32'h2);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 1, "ERR_STATUS after writing 1 to bit 1");
+    corrupt_entry(checked[0], bit_mask(22));
+    read_once(checked[0], 4);
+    expect_cache_errors(2, 0, "after a second single-bit error");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 3, "ERR_STATUS with both errors again");
+    register_write(REG_ERR_STATUS, 32'h1);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after writing 1 to bit 0");
+    register_write(REG_ERR_STATUS, 32'h2);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writing 1 to both bits in turn");
+
+    // The destination of the marked migration serves reads and writes
     void'(send(group[0], 2, 0));
     void'(send(group[0], 1, 1));
     drain(3000);
@@ -2587,6 +2978,9 @@
     drain(3000);
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after clean migrations");
     expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS");
+    expect_cache_errors(0, 0, "after clean migrations");
+
+    test_cache_checks(checked, pair);
     minimum_checks = 100;
   endtask
 
@@ -2596,6 +2990,8 @@
 
   task automatic test_random();
     logic [33:0] cold [$];
+    int unsigned tier;
+    logic [1:0]  source;
     add_pages(34'h200, 64, 50, pool);
     for (int index = 0; index < 32; index++) begin
       model.add_page(34'h4000 + 34'(8 * index), new_frame(random.below(2)));
@@ -2622,8 +3018,11 @@
     control_on = 1;
     for (int step = 0; step < 12; step++) begin
       wait_cycles(random.range(300, 600));
-      if (random.chance(50))
-        inject_response(random.below(2), {random.chance(50) ? SOURCE_HOST : 2'b11, 16'(random.next())});
+      if (random.chance(50)) begin
+        tier = random.below(2);
+        source = random.chance(50) ? SOURCE_HOST : 2'b11;
+        inject_response(tier, {source, 16'(random.next())});
+      end
       if (random.chance(15)) begin
         int unsigned domain = random.below(3);
         pause_control();
--- a/tb/pme_probes.svh
+++ b/tb/pme_probes.svh
@@ -1,10 +1,10 @@
 // ==============================================================================
-// pme_probes.svh : probes bound into the FIFO and descriptor macros
+// pme_probes.svh : probes bound into the FIFO and memory macros
 // ==============================================================================
 
 // The probes bind by module name, so a netlist without the FIFO module has no
-// FIFO probe, while the descriptor probe finds the macro models in every form
-// of the design.
+// FIFO probe, while the descriptor and cache probes find the macro models in
+// every form of the design.
 
 // ------------------------------------------------------------------------------
 // Request FIFO read side
@@ -81,6 +81,55 @@
 
 endmodule
 
+// ------------------------------------------------------------------------------
+// Remap cache way macros
+// ------------------------------------------------------------------------------
+
+module pme_cache_probe (
+  input wire        clk,
+  input wire        ce_in,
+  input wire        we_in,
+  input wire [7:0]  addr_in,
+  input wire [63:0] wd_in
+);
+
+  import pme_ref_pkg::*;
+
+  string       name;
+  int unsigned index;
+
+  initial begin
+    cache_probe_bound = 1;
+    name = $sformatf("%m");
+    index = cache_macro_names.size();
+    cache_macro_names.push_back(name);
+    if (index >= 4)
+      $error("cache probe: more than four 256x64 macros");
+  end
+
+  // Reads and writes at the macro's own edge, as the macro takes them
+  always @(posedge clk)
+    if (model != null && ce_in === 1'b1 && index < 4) begin
+      if (we_in === 1'b1) begin
+        cache_shadow[index][addr_in] = wd_in;
+        model.cache_word_written(index, addr_in);
+      end
+      else if (we_in === 1'b0)
+        model.cache_word_read(index, addr_in, fakeram_256x64.memory[addr_in], name);
+    end
+
+  // The macro clock is gated, so the flip waits on the request rather than
+  // on an edge. The bench requests it at a falling mclk edge, away from every
+  // macro edge.
+  always begin
+    wait (cache_flip_pending && cache_flip_macro == index);
+    fakeram_256x64.memory[cache_flip_row] = fakeram_256x64.memory[cache_flip_row] ^ cache_flip_mask;
+    cache_shadow[index][cache_flip_row] = fakeram_256x64.memory[cache_flip_row];
+    cache_flip_pending = 0;
+  end
+
+endmodule
+
 bind pme_req_fifo pme_fifo_probe u_head_probe (
   .mclk       (mclk),
   .mclk_rst   (mclk_rst),
@@ -95,3 +144,11 @@
   .we_in   (we_in),
   .addr_in (addr_in)
 );
+
+bind fakeram_256x64 pme_cache_probe u_check_probe (
+  .clk     (clk),
+  .ce_in   (ce_in),
+  .we_in   (we_in),
+  .addr_in (addr_in),
+  .wd_in   (wd_in)
+);
--- a/model/pme_ref_pkg.sv
+++ b/model/pme_ref_pkg.sv
@@ -31,8 +31,9 @@
   localparam logic [11:0] REG_COMMITS        = 12'h088;
   localparam logic [11:0] REG_DROPPED_RSP    = 12'h08C;
   localparam logic [11:0] REG_ACTIVE_SLOTS   = 12'h090;
+  localparam logic [11:0] REG_CACHE_ERRORS   = 12'h094;
 
-  localparam logic [31:0] ID_VALUE           = 32'h504D_0001;
+  localparam logic [31:0] ID_VALUE           = 32'h504D_0002;
   localparam int          COMMAND_DEPTH      = 8;
   localparam int          COMPLETION_DEPTH   = 16;
 
@@ -106,6 +107,14 @@
   int unsigned descriptor_flip_bit;
   string       descriptor_flipped_in;
 
+  bit          cache_probe_bound;
+  string       cache_macro_names [$];
+  logic [63:0] cache_shadow [4][256];
+  bit          cache_flip_pending;
+  int unsigned cache_flip_macro;
+  int unsigned cache_flip_row;
+  logic [63:0] cache_flip_mask;
+
   function automatic bit name_has(string text, string part);
     for (int index = 0; index + part.len() <= text.len(); index++)
       if (text.substr(index, index + part.len() - 1) == part)
@@ -114,6 +123,81 @@
   endfunction
 
   // ----------------------------------------------------------------------------
+  // Cache entries and their SEC-DED code
+  // ----------------------------------------------------------------------------
+
+  localparam int CACHE_VALID_BIT   = 55;
+  localparam int CACHE_TAG_LOW     = 29;
+  localparam int CACHE_DATA_BITS   = 56;
+
+  // Edges from the L1 macro read to the counters and ERR_STATUS: L2, L3, the
+  // registered way flags, then the count
+  localparam int CHECK_EDGES       = 3;
+
+  // Edges before a register's read response in which its value may be taken
+  localparam int CHECK_READ_WINDOW = 4;
+
+  // Edges on either side of a reset in which an event is not predicted
+  localparam int CHECK_RESET_GUARD = 8;
+
+  typedef enum int unsigned {CHECK_NONE, CHECK_SINGLE, CHECK_MULTI} check_kind_t;
+
+  // A macro read whose word has a nonzero syndrome, until its L2 cycle has passed
+  typedef struct {
+    longint      cycle;
+    int unsigned macro;
+    logic [7:0]  set;
+    check_kind_t kind;
+  } check_read_t;
+
+  // What reaches the registers at one mclk edge
+  typedef struct {
+    int unsigned singles;
+    int unsigned multis;
+    bit          clear;
+    bit          clear_counts;
+    bit          clear_status;
+  } check_edge_t;
+
+  typedef struct {
+    logic [15:0] singles;
+    logic [15:0] multis;
+    bit          cache_check;
+  } check_state_t;
+
+  // Hsiao (64,56): data column j is the j-th byte of weight three in
+  // ascending order, and check bit k is column k of the identity
+  logic [7:0] secded_columns [CACHE_DATA_BITS];
+
+  function automatic void secded_setup();
+    int unsigned found = 0;
+    for (int value = 0; value < 256; value++)
+      if ($countones(8'(value)) == 3 && found < CACHE_DATA_BITS) begin
+        secded_columns[found] = 8'(value);
+        found++;
+      end
+  endfunction
+
+  function automatic logic [7:0] secded_syndrome(logic [63:0] word);
+    logic [7:0] syndrome;
+    syndrome = word[63:56];
+    for (int column = 0; column < CACHE_DATA_BITS; column++)
+      if (word[column])
+        syndrome = syndrome ^ secded_columns[column];
+    return syndrome;
+  endfunction
+
+  // Weight one or three names one column, every other nonzero weight is uncorrectable
+  function automatic check_kind_t secded_kind(logic [7:0] syndrome);
+    int weight = $countones(syndrome);
+    if (weight == 0)
+      return CHECK_NONE;
+    if (weight == 1 || weight == 3)
+      return CHECK_SINGLE;
+    return CHECK_MULTI;
+  endfunction
+
+  // ----------------------------------------------------------------------------
   // Random numbers
   // ----------------------------------------------------------------------------
 
@@ -364,6 +448,20 @@
     logic [31:0]   register_value [logic [11:0]];
     bit            register_known [logic [11:0]];
 
+    // Check-bit events of the remap cache
+    check_read_t   check_reads [$];
+    check_edge_t   check_timeline [longint];
+    check_state_t  check_history [longint];
+    check_state_t  check_now;
+    longint        check_done_edge;
+    longint        check_guard_from [$];
+    longint        check_guard_until [$];
+    longint        check_event_count;
+    longint        check_replaced_count;
+    longint        check_shared_edges;
+    longint        last_check_event_edge;
+    longint        last_check_clear_edge;
+
     function new();
       error_count = 0;
       error_limit = 40;
@@ -396,6 +494,14 @@
       latency_worst = 0;
       latency_total = 0;
       last_activity_cycle = 0;
+      check_now = '{16'h0, 16'h0, 1'b0};
+      check_done_edge = 0;
+      check_event_count = 0;
+      check_replaced_count = 0;
+      check_shared_edges = 0;
+      last_check_event_edge = -1;
+      last_check_clear_edge = -1;
+      secded_setup();
       reset_registers();
       for (int tier = 0; tier < 2; tier++) begin
         tier_settings[tier].ready_percent = 100;
@@ -1033,6 +1139,7 @@
       commits_since_reset = 0;
       drops_since_reset = 0;
       expected_drops = 0;
+      check_reset(1);
     endfunction
 
     // Headers in the FIFO are dropped, those already in the engine go on
@@ -1055,6 +1162,7 @@
           commands[cookie].optional = 1;
       reset_registers();
       table_base = '0;
+      check_reset(0);
     endfunction
 
     // Requests maybe dropped by an hclk reset are forgotten once the engine is idle
@@ -1107,7 +1215,7 @@
         REG_ID, REG_CONFIG, REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_CMD_HPN_LO, REG_CMD_HPN_HI,
         REG_CMD_SRC, REG_CMD_DST, REG_CMD_COOKIE, REG_CMD_PUSH, REG_CMD_STATUS, REG_CPL_POP,
         REG_CPL_COUNT, REG_ERR_STATUS, REG_HOST_REQS, REG_CACHE_MISSES, REG_COMMITS, REG_DROPPED_RSP,
-        REG_ACTIVE_SLOTS:
+        REG_ACTIVE_SLOTS, REG_CACHE_ERRORS:
           return 1;
         default:
           return 0;
@@ -1158,7 +1266,7 @@
       if (address == REG_CMD_STATUS && data[31:4] != 0)
         error($sformatf("CMD_STATUS reads %08h with bits outside its field", data));
       if ((address == REG_CPL_COUNT && data[31:5] != 0) || (address == REG_ACTIVE_SLOTS && data[31:7] != 0)
-          || (address == REG_ERR_STATUS && data[31:1] != 0))
+          || (address == REG_ERR_STATUS && data[31:2] != 0))
         error($sformatf("register %03h reads %08h with bits outside its field", address, data));
       if (address == REG_CPL_POP && data[31] == 1'b0 && data != 0)
         error($sformatf("empty CPL_POP reads %08h", data));
@@ -1166,6 +1274,176 @@
         error($sformatf("CPL_POP reads %08h with bits outside its fields", data));
     endfunction
 
+    // --------------------------------------------------------------------------
+    // Check-bit events, CACHE_ERRORS and ERR_STATUS.cache_check
+    // --------------------------------------------------------------------------
+
+    // Every read of a way macro belongs to an operation that counts
+    function void cache_word_read(int unsigned macro, logic [7:0] set, logic [63:0] word, string name);
+      check_kind_t kind;
+      if ($isunknown(word)) begin
+        if (!mclk_in_reset)
+          error($sformatf("cache word %0d of %s read with unknown bits (%016h)", set, name, word));
+        return;
+      end
+      kind = secded_kind(secded_syndrome(word));
+      if (kind != CHECK_NONE)
+        check_reads.push_back('{mclk_cycle, macro, set, kind});
+    endfunction
+
+    // A write in the read's L2 cycle replaces the word, and the read does not count
+    function void cache_word_written(int unsigned macro, logic [7:0] set);
+      for (int index = check_reads.size() - 1; index >= 0; index--)
+        if (check_reads[index].cycle == mclk_cycle - 1 && check_reads[index].macro == macro
+            && check_reads[index].set == set) begin
+          check_reads.delete(index);
+          check_replaced_count++;
+        end
+    endfunction
+
+    function check_edge_t check_item(longint cycle);
+      check_edge_t item = '{0, 0, 1'b0, 1'b0, 1'b0};
+      if (check_timeline.exists(cycle))
+        item = check_timeline[cycle];
+      return item;
+    endfunction
+
+    function bit check_near_reset(longint cycle);
+      foreach (check_guard_from[index])
+        if (cycle >= check_guard_from[index] - CHECK_RESET_GUARD
+            && (check_guard_until[index] < 0 || cycle <= check_guard_until[index] + CHECK_RESET_GUARD))
+          return 1;
+      return 0;
+    endfunction
+
+    // Reads whose L2 cycle has passed go to the cycle at which they count
+    function void settle_check_reads();
+      while (check_reads.size() > 0 && check_reads[0].cycle < mclk_cycle - 1) begin
+        check_read_t taken = check_reads.pop_front();
+        longint      cycle = taken.cycle + CHECK_EDGES;
+        check_edge_t item = check_item(cycle);
+        if (check_near_reset(cycle))
+          error($sformatf("bench: check-bit event at mclk %0d lies within %0d edges of a reset, outcome not predicted",
+                          cycle, CHECK_RESET_GUARD));
+        if (taken.kind == CHECK_SINGLE)
+          item.singles++;
+        else
+          item.multis++;
+        check_timeline[cycle] = item;
+        check_event_count++;
+        last_check_event_edge = cycle;
+      end
+    endfunction
+
+    // ERR_STATUS write with byte lane 0 and bit 1, acting at the given cycle
+    function void check_clear(longint cycle);
+      check_edge_t item = check_item(cycle);
+      if (cycle <= check_done_edge)
+        error($sformatf("bench: clearing write at mclk %0d seen after the model passed it", cycle));
+      item.clear = 1;
+      check_timeline[cycle] = item;
+      last_check_clear_edge = cycle;
+    endfunction
+
+    // Called at the assertion and the release of mclk_rst_n (counts and bit) or cclk_rst_n (bit)
+    function void check_reset(bit counts);
+      check_edge_t item = check_item(mclk_cycle + 1);
+      item.clear_status = 1;
+      if (counts) begin
+        item.clear_counts = 1;
+        check_reads.delete();
+      end
+      check_timeline[mclk_cycle + 1] = item;
+      check_guard_from.push_back(mclk_cycle);
+      check_guard_until.push_back(-1);
+    endfunction
+
+    function void check_reset_released(bit counts);
+      check_edge_t item = check_item(mclk_cycle + 1);
+      item.clear_status = 1;
+      if (counts)
+        item.clear_counts = 1;
+      check_timeline[mclk_cycle + 1] = item;
+      foreach (check_guard_until[index])
+        if (check_guard_until[index] < 0)
+          check_guard_until[index] = mclk_cycle;
+    endfunction
+
+    function logic [15:0] saturated(logic [15:0] count, int unsigned added);
+      return (32'(count) + added > 32'hFFFF) ? 16'hFFFF : 16'(32'(count) + added);
+    endfunction
+
+    // An event and a clearing write at one cycle leave the bit set, a reset clears it
+    function void check_advance(longint target);
+      settle_check_reads();
+      for (longint cycle = check_done_edge + 1; cycle <= target; cycle++) begin
+        if (check_timeline.exists(cycle)) begin
+          check_edge_t item = check_timeline[cycle];
+          int unsigned events = item.singles + item.multis;
+          if (item.clear_counts) begin
+            check_now.singles = '0;
+            check_now.multis = '0;
+          end
+          check_now.singles = saturated(check_now.singles, item.singles);
+          check_now.multis = saturated(check_now.multis, item.multis);
+          if (item.clear_status || item.clear_counts)
+            check_now.cache_check = 0;
+          else if (events > 0)
+            check_now.cache_check = 1;
+          else if (item.clear)
+            check_now.cache_check = 0;
+          if (events > 1)
+            check_shared_edges++;
+          check_timeline.delete(cycle);
+        end
+        check_history[cycle] = check_now;
+        if (check_history.exists(cycle - 64))
+          check_history.delete(cycle - 64);
+      end
+      if (target > check_done_edge)
+        check_done_edge = target;
+    endfunction
+
+    function logic [31:0] cache_errors_expected();
+      check_advance(mclk_cycle - 2);
+      return {check_now.multis, check_now.singles};
+    endfunction
+
+    function bit cache_check_expected();
+      check_advance(mclk_cycle - 2);
+      return check_now.cache_check;
+    endfunction
+
+    // The value read must be the one held after one of the edges before the
+    // cclk cycle that raised rvalid
+    function void check_cache_register(logic [11:0] address, logic [31:0] data, longint sample_edge);
+      bit    matched = 0;
+      string held = "";
+      string name = "ERR_STATUS.cache_check";
+      if (address == REG_CACHE_ERRORS)
+        name = "CACHE_ERRORS";
+      check_advance(mclk_cycle - 2);
+      if (sample_edge - 1 > check_done_edge) begin
+        error($sformatf("bench: read sampled at mclk %0d, model settled only to %0d", sample_edge, check_done_edge));
+        return;
+      end
+      for (longint cycle = sample_edge - CHECK_READ_WINDOW; cycle < sample_edge; cycle++) begin
+        check_state_t state = '{16'h0, 16'h0, 1'b0};
+        if (check_history.exists(cycle))
+          state = check_history[cycle];
+        if (address == REG_CACHE_ERRORS) begin
+          matched = matched || data === {state.multis, state.singles};
+          held = {held, $sformatf(" %04h_%04h", state.multis, state.singles)};
+        end
+        else begin
+          matched = matched || data[1] === state.cache_check;
+          held = {held, $sformatf(" %0d", state.cache_check)};
+        end
+      end
+      if (!matched)
+        error($sformatf("%s reads %08h, model holds%s in the edges before mclk %0d", name, data, held, sample_edge));
+    endfunction
+
   endclass
 
   // The one model of a run, shared by the bench's modules
