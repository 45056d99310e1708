--- a/model/pme_ref_pkg.sv
+++ b/model/pme_ref_pkg.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] REG_ACTIVE_SLOTS   = 12'h090;
   localparam logic [11:0] REG_CACHE_ERRORS   = 12'h094;
 
-  localparam logic [31:0] ID_VALUE           = 32'h504D_0002;
+  localparam logic [31:0] ID_VALUE           = 32'h504D_0003;
   localparam int          COMMAND_DEPTH      = 8;
   localparam int          COMPLETION_DEPTH   = 16;
 
@@ -116,6 +116,25 @@
   int unsigned cache_flip_row;
   logic [63:0] cache_flip_mask;
 
+  // Read that each way macro takes at the next edge, from its pins
+  bit          cache_read_next [4];
+  logic [7:0]  cache_read_row [4];
+
+  // Register writes and check-bit flags seen inside the register unit, each
+  // named by the mclk edge that ends the cycle in which it was seen
+  typedef struct {
+    longint      cycle;
+    int unsigned singles;
+    int unsigned multis;
+  } flag_record_t;
+
+  bit           register_probe_bound;
+  int unsigned  probe_write_count;
+  longint       probe_write_edge;
+  logic [11:0]  probe_write_address;
+  logic [3:0]   probe_write_strobe;
+  flag_record_t probe_flags [$];
+
   function automatic bit name_has(string text, string part);
     for (int index = 0; index + part.len() <= text.len(); index++)
       if (text.substr(index, index + part.len() - 1) == part)
@@ -167,6 +186,7 @@
     bit          clear;
     bit          clear_counts;
     bit          clear_status;
+    bit          clear_fields;
   } check_edge_t;
 
   typedef struct {
@@ -471,6 +491,11 @@
     longint        check_shared_edges;
     longint        last_check_event_edge;
     longint        last_check_clear_edge;
+    longint        last_errors_clear_edge;
+
+    // Edges of macro reads with a bad word, while the bench watches them
+    bit            check_read_watch;
+    longint        check_read_edges [$];
 
     function new();
       error_count = 0;
@@ -511,6 +536,8 @@
       check_shared_edges = 0;
       last_check_event_edge = -1;
       last_check_clear_edge = -1;
+      last_errors_clear_edge = -1;
+      check_read_watch = 0;
       secded_setup();
       reset_registers();
       for (int tier = 0; tier < 2; tier++) begin
@@ -1299,6 +1326,9 @@
       kind = secded_kind(secded_syndrome(word));
       if (kind != CHECK_NONE)
         check_reads.push_back('{mclk_cycle, macro, set, kind});
+      if (kind != CHECK_NONE && check_read_watch
+          && (check_read_edges.size() == 0 || check_read_edges[$] != mclk_cycle))
+        check_read_edges.push_back(mclk_cycle);
     endfunction
 
     // A write in the read's L2 cycle replaces the word, and the read does not count
@@ -1312,7 +1342,7 @@
     endfunction
 
     function check_edge_t check_item(longint cycle);
-      check_edge_t item = '{0, 0, 1'b0, 1'b0, 1'b0};
+      check_edge_t item = '{0, 0, 1'b0, 1'b0, 1'b0, 1'b0};
       if (check_timeline.exists(cycle))
         item = check_timeline[cycle];
       return item;
@@ -1355,6 +1385,16 @@
       last_check_clear_edge = cycle;
     endfunction
 
+    // CACHE_ERRORS write with byte lane 0, clearing at the given cycle
+    function void errors_clear(longint cycle);
+      check_edge_t item = check_item(cycle);
+      if (cycle <= check_done_edge)
+        error($sformatf("bench: CACHE_ERRORS clear at mclk %0d seen after the model passed it", cycle));
+      item.clear_fields = 1;
+      check_timeline[cycle] = item;
+      last_errors_clear_edge = cycle;
+    endfunction
+
     // Called at the assertion and the release of mclk_rst_n (counts and bit) or cclk_rst_n (bit)
     function void check_reset(bit counts);
       check_edge_t item = check_item(mclk_cycle + 1);
@@ -1383,7 +1423,9 @@
       return (32'(count) + added > 32'hFFFF) ? 16'hFFFF : 16'(32'(count) + added);
     endfunction
 
-    // An event and a clearing write at one cycle leave the bit set, a reset clears it
+    // An event and a clearing write at one cycle leave the bit set, a reset
+    // clears it. A clear of CACHE_ERRORS leaves both fields at zero, the
+    // events of its own cycle lost with the rest.
     function void check_advance(longint target);
       settle_check_reads();
       for (longint cycle = check_done_edge + 1; cycle <= target; cycle++) begin
@@ -1396,6 +1438,10 @@
           end
           check_now.singles = saturated(check_now.singles, item.singles);
           check_now.multis = saturated(check_now.multis, item.multis);
+          if (item.clear_fields) begin
+            check_now.singles = '0;
+            check_now.multis = '0;
+          end
           if (item.clear_status || item.clear_counts)
             check_now.cache_check = 0;
           else if (events > 0)
--- a/tb/norwood_pme_tb.sv
+++ b/tb/norwood_pme_tb.sv
@@ -706,24 +706,47 @@
   // Register timing seen at the ports
   // ----------------------------------------------------------------------------
 
-  // A write is performed in the cclk cycle that raises bvalid, and reaches
-  // ERR_STATUS in the first mclk cycle of that cclk cycle. A read returns the
-  // value taken at the cclk edge that raises rvalid.
+  // A write is performed in the cclk cycle that raises bvalid. It reaches
+  // ERR_STATUS in the first mclk cycle of that cclk cycle, and clears
+  // CACHE_ERRORS at the end of the second. A read returns the value taken at
+  // the cclk edge that raises rvalid.
   logic [11:0] write_address_seen;
   logic [31:0] write_data_seen;
   logic [3:0]  write_strobe_seen;
-
+  bit          write_address_taken;
+  bit          write_data_taken;
+  longint      write_taken_edge = -1;
+  longint      read_taken_edge = -1;
+
+  // The write's cclk cycle starts at the edge that takes its later channel.
+  // The master takes every response at once, so bvalid is low by then. A
+  // cclk reset drops a write whose channels are not both taken, while one
+  // asserted later in the write's cycle still lets it clear.
   always @(posedge cclk) begin
     if (cclk_rst_n !== 1'b1) begin
       write_address_seen = '0;
       write_strobe_seen = '0;
+      write_address_taken = 0;
+      write_data_taken = 0;
     end
     else begin
-      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
+      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
         write_address_seen = axi_awaddr;
+        write_address_taken = 1;
+      end
       if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
         write_data_seen = axi_wdata;
         write_strobe_seen = axi_wstrb;
+        write_data_taken = 1;
+      end
+      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && model != null)
+        read_taken_edge = model.mclk_cycle;
+      if (write_address_taken && write_data_taken && model != null) begin
+        write_address_taken = 0;
+        write_data_taken = 0;
+        write_taken_edge = model.mclk_cycle;
+        if (write_address_seen[11:2] == REG_CACHE_ERRORS[11:2] && write_strobe_seen[0] === 1'b1)
+          model.errors_clear(model.mclk_cycle + 2);
       end
     end
   end
@@ -1269,12 +1292,16 @@
     register_write(12'h03C, 32'hDEAD_BEEF);
     register_write(12'h098, 32'hDEAD_BEEF);
 
-    // Check-bit registers: reset values, a read-only counter, and write 1 to clear
+    // Check-bit registers: reset values, a counter cleared by byte lane 0, and
+    // write 1 to clear. No port can make a check-bit event, so the counter
+    // stays 0 here and the parity run checks the clear itself.
     expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after reset");
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after reset");
+    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 4'b1110);
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after a write without byte lane 0");
+    register_write(REG_CACHE_ERRORS, 32'h0000_0000, 4'b0001);
     register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
-    register_write(REG_CACHE_ERRORS, 32'h0001_0001, 4'b0101);
-    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after writes");
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS after clearing writes");
     register_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
     register_write(REG_ERR_STATUS, 32'h0000_0002, 4'b0001);
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after writes of ones");
@@ -3042,6 +3069,496 @@
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after the fill under a burst of hits");
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Run: parity, clearing CACHE_ERRORS
+  // ----------------------------------------------------------------------------
+
+  localparam int CLEAR_ATTEMPTS = 14;
+
+  // A drain can end one mclk edge apart in the two simulators, because the
+  // tier model takes a request's arrival at the same edge at which the bench
+  // looks for it. Attempts and the traffic case therefore start at an mclk
+  // edge that is a multiple of CLEAR_ALIGN, and wait out their reads. 78 mclk
+  // periods are 65 hclk periods at 833.33 ps and 60 at 769.23 ps, so each
+  // start has one phase of the three clocks.
+  localparam int CLEAR_ALIGN = 78;
+
+  task automatic align_start();
+    do
+      @(posedge mclk);
+    while (model.mclk_cycle % CLEAR_ALIGN != 0);
+  endtask
+
+  // Events that one hit on the bad set gives
+  int unsigned read_singles = 0;
+  int unsigned read_multis = 0;
+
+  // A bad word on the pins of a way macro, read at the coming edge
+  function automatic bit bad_read_next(logic [7:0] set);
+    bit found = 0;
+    for (int macro = 0; macro < 4; macro++)
+      if (cache_read_next[macro] && cache_read_row[macro] == set
+          && secded_kind(secded_syndrome(cache_shadow[macro][set])) != CHECK_NONE)
+        found = 1;
+    return found;
+  endfunction
+
+  // Cycles 0 to 3 of a write taken at write_edge that hold the events of the
+  // macro reads at the given edges, bit k for cycle k. Cycle k ends at
+  // write_edge + k, and a read's events count CHECK_EDGES edges after it.
+  function automatic bit [3:0] read_cycles(longint reads [$], longint write_edge);
+    bit [3:0] cycles = '0;
+    foreach (reads[index]) begin
+      longint cycle = reads[index] + CHECK_EDGES - write_edge;
+      if (cycle >= 0 && cycle <= 3)
+        cycles[cycle] = 1'b1;
+    end
+    return cycles;
+  endfunction
+
+  // The same from the register unit's flags after the edge since
+  function automatic bit [3:0] flag_cycles(longint write_edge, longint since);
+    bit [3:0] cycles = '0;
+    foreach (probe_flags[index]) begin
+      longint cycle = probe_flags[index].cycle - write_edge;
+      if (probe_flags[index].cycle > since && cycle >= 0 && cycle <= 3)
+        cycles[cycle] = 1'b1;
+    end
+    return cycles;
+  endfunction
+
+  // Fields from start plus the flags of cycles first to last, each saturating
+  function automatic logic [31:0] flag_sum(logic [31:0] start, longint first, longint last);
+    logic [31:0] sum = start;
+    foreach (probe_flags[index])
+      if (probe_flags[index].cycle >= first && probe_flags[index].cycle <= last) begin
+        sum[15:0] = model.saturated(sum[15:0], probe_flags[index].singles);
+        sum[31:16] = model.saturated(sum[31:16], probe_flags[index].multis);
+      end
+    return sum;
+  endfunction
+
+  // Register accesses end just after a cclk edge, where an hclk edge may fall
+  // in some runs, so a host request is sent from an mclk edge instead and its
+  // hclk handshake is the same in every simulator
+  task automatic read_from_edge(logic [33:0] hpn, int line);
+    @(posedge mclk);
+    read_once(hpn, line);
+  endtask
+
+  // The write is started at the even mclk edge at which the macro reads seen
+  // so far, and the one on the way macros' pins, put their events in exactly
+  // the wanted cycles (bit k for cycle k), so that it is taken at the next
+  // cclk edge, or one later behind an earlier read. An attempt that misses
+  // runs without a write, and the next sends its reads one mclk cycle later
+  // after the same clock phase, so the attempts go through a whole period of
+  // the clocks. With with_read, a read of CACHE_ERRORS is taken read_delay
+  // cclk cycles after the write, or before it when negative.
+  task automatic clear_case(logic [33:0] hpn, int reads, bit [3:0] wanted, logic [31:0] data, logic [3:0] strobe,
+                            bit with_read, int read_delay, string what,
+                            output logic [31:0] previous, output logic [31:0] result);
+    logic [31:0] read_data;
+    logic [31:0] expected;
+    logic [31:0] expected_read;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    longint      seen [$];
+    longint      start;
+    longint      write_edge;
+    longint      clear_edge;
+    longint      read_edge;
+    int unsigned writes_before;
+    int unsigned records;
+    bit [3:0]    placed;
+    bit          fired;
+    bit          missed;
+    int          attempt;
+
+    if ($countones(wanted) != reads)
+      model.error($sformatf("clear: %s: %0d reads cannot fill cycles %04b", what, reads, wanted));
+    fired = 0;
+    for (attempt = 0; attempt < CLEAR_ATTEMPTS && !fired; attempt++) begin
+      read_from_edge(hpn, 30);
+      read_once(hpn, 31);
+      register_read(REG_CACHE_ERRORS, previous);
+      align_start();
+      repeat (attempt) @(posedge mclk);
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      start = model.mclk_cycle;
+      writes_before = probe_write_count;
+      missed = 0;
+      model.check_read_edges.delete();
+      model.check_read_watch = 1;
+      for (int index = 0; index < reads; index++)
+        void'(send(hpn, 32 + index, 0));
+
+      // The macro probes run at the edge itself, so look just after it
+      for (int waited = 0; waited < 400 && !fired && !missed; waited++) begin
+        @(posedge mclk);
+        #(1ps);
+        write_edge = model.mclk_cycle + 1 + 2 * (with_read && read_delay < 0 ? -read_delay : 0);
+        seen = model.check_read_edges;
+        if (bad_read_next(hpn[7:0]))
+          seen.push_back(model.mclk_cycle + 1);
+        if (model.mclk_cycle % 2 == 0 && seen.size() == reads && read_cycles(seen, write_edge) == wanted)
+          fired = 1;
+        else if (seen.size() > 0 && seen[0] + CHECK_EDGES < write_edge)
+          missed = 1;
+      end
+      model.check_read_watch = 0;
+
+      if (fired) begin
+        if (!with_read)
+          register_write(REG_CACHE_ERRORS, data, strobe);
+        else begin
+          u_axi.read_with_write(REG_CACHE_ERRORS, REG_CACHE_ERRORS, data, strobe, read_delay, read_data,
+                                read_response, write_response);
+          model.check_register_read(REG_CACHE_ERRORS, read_data, read_response);
+          model.check_cache_register(REG_CACHE_ERRORS, read_data, read_sample_edge);
+          if (write_response !== model.register_write(REG_CACHE_ERRORS, data, strobe))
+            model.error($sformatf("clear: %s: write answered %0d", what, write_response));
+          if (read_taken_edge != write_edge + 2 * read_delay)
+            model.error($sformatf("clear: %s: read taken at mclk %0d, write at %0d, planned %0d cclk cycles apart",
+                                  what, read_taken_edge, write_edge, read_delay));
+        end
+        if (write_taken_edge != write_edge)
+          model.error($sformatf("clear: %s: write taken at mclk %0d, planned %0d", what, write_taken_edge, write_edge));
+      end
+      wait_cycles(64);
+      drain(3000);
+    end
+
+    if (!fired) begin
+      model.error($sformatf("clear: %s: no attempt put the events in cycles %04b", what, wanted));
+      return;
+    end
+    if (previous == 0)
+      model.error($sformatf("clear: %s: CACHE_ERRORS reads 0 before the write", what));
+
+    // The write as the register unit took it, and the cycles of the events
+    if (probe_write_count != writes_before + 1 || probe_write_edge != write_edge + 1
+        || probe_write_address[11:2] != REG_CACHE_ERRORS[11:2] || probe_write_strobe !== strobe)
+      model.error($sformatf("clear: %s: %0d writes seen, the last to %03h ending its first cycle at mclk %0d, planned %0d",
+                            what, probe_write_count - writes_before, probe_write_address, probe_write_edge, write_edge + 1));
+    records = 0;
+    foreach (probe_flags[index])
+      if (probe_flags[index].cycle > start) begin
+        records++;
+        if (probe_flags[index].singles != read_singles || probe_flags[index].multis != read_multis)
+          model.error($sformatf("clear: %s: flags of %0d single and %0d multi at mclk %0d, a read gives %0d and %0d",
+                                what, probe_flags[index].singles, probe_flags[index].multis, probe_flags[index].cycle,
+                                read_singles, read_multis));
+      end
+    placed = flag_cycles(write_edge, start);
+    if (records != reads || placed != wanted)
+      model.error($sformatf("clear: %s: %0d flagged cycles, events in write cycles %04b, wanted %0d in %04b",
+                            what, records, placed, reads, wanted));
+
+    // Cleared at the end of cycle 2 with the events of cycles 1 and 2, or
+    // left counting
+    clear_edge = write_edge + 2;
+    if (strobe[0])
+      expected = flag_sum('0, clear_edge + 1, model.mclk_cycle);
+    else
+      expected = flag_sum(previous, start + 1, model.mclk_cycle);
+    register_read(REG_CACHE_ERRORS, result);
+    if (result !== expected)
+      model.error($sformatf("clear: %s: CACHE_ERRORS reads %08h, expected %08h (from %08h)", what, result, expected, previous));
+
+    // A read returns the value held in the mclk cycle before its rvalid edge,
+    // two edges after it is taken
+    if (with_read) begin
+      read_edge = write_edge + 2 * read_delay;
+      if (read_edge + 1 >= clear_edge)
+        expected_read = flag_sum('0, clear_edge + 1, read_edge + 1);
+      else
+        expected_read = flag_sum(previous, start + 1, read_edge + 1);
+      if (read_data !== expected_read)
+        model.error($sformatf("clear: %s: read returned %08h, expected %08h", what, read_data, expected_read));
+    end
+    $display("clear: %s: write taken at mclk %0d after %0d attempts, events in cycles %04b, CACHE_ERRORS %08h then %08h",
+             what, write_edge, attempt, placed, previous, result);
+    if (with_read)
+      $display("clear: %s: the read returned %08h", what, read_data);
+    cache_errors_seen = result;
+  endtask
+
+  // Asserted in the first mclk cycle of the write's cclk cycle, after the
+  // register unit has taken the write, so the clear acts and the response is
+  // lost
+  task automatic clear_with_cclk_reset(logic [33:0] hpn);
+    logic [31:0] previous;
+    logic [31:0] result;
+    int unsigned writes_before;
+    longint      asserted = -1;
+    bit          responded = 0;
+    bit          watching = 1;
+
+    read_from_edge(hpn, 33);
+    register_read(REG_CACHE_ERRORS, previous);
+    if (previous == 0)
+      model.error("clear: CACHE_ERRORS reads 0 before the write that meets a cclk reset");
+    writes_before = probe_write_count;
+    fork
+      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
+      begin
+        wait (probe_write_count != writes_before);
+        asserted = model.mclk_cycle;
+        assert_cclk_reset();
+        #(RESET_MINIMUM_NS * 1ns);
+        release_cclk_reset();
+        wait_cycles(16);
+        watching = 0;
+      end
+      while (watching) begin
+        @(posedge cclk);
+        if (axi_bvalid === 1'b1)
+          responded = 1;
+      end
+    join
+    if (asserted + 1 != probe_write_edge)
+      model.error($sformatf("clear: cclk_rst_n fell in the cycle ending at mclk %0d, the write's first ends at %0d",
+                            asserted + 1, probe_write_edge));
+    if (!u_axi.last_aborted || responded)
+      model.error("clear: the write that met a cclk reset was answered");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a cclk reset in a clearing write");
+    register_read(REG_CACHE_ERRORS, result);
+    if (result !== flag_sum('0, probe_write_edge + 2, model.mclk_cycle))
+      model.error($sformatf("clear: CACHE_ERRORS reads %08h after a cclk reset in the clearing write, from %08h",
+                            result, previous));
+    cache_errors_seen = result;
+    $display("clear: cclk_rst_n fell in the write's first mclk cycle, CACHE_ERRORS %08h then %08h", previous, result);
+  endtask
+
+  // The address is taken, the data is two cclk cycles behind, and the reset
+  // falls between them, so the register unit never takes the write
+  task automatic clear_before_cclk_reset(logic [33:0] hpn);
+    logic [31:0] previous;
+    int unsigned writes_before;
+
+    read_from_edge(hpn, 34);
+    register_read(REG_CACHE_ERRORS, previous);
+    if (previous == 0)
+      model.error("clear: CACHE_ERRORS reads 0 before the write dropped by a cclk reset");
+    cache_errors_seen = previous;
+    writes_before = probe_write_count;
+    u_axi.data_lag = 2;
+    fork
+      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
+      begin
+        do
+          @(posedge cclk);
+        while (axi_awvalid !== 1'b1 || axi_awready !== 1'b1);
+        @(posedge mclk);
+        #(DRIVE_DELAY);
+        assert_cclk_reset();
+      end
+    join
+    u_axi.data_lag = 0;
+    #(RESET_MINIMUM_NS * 1ns);
+    release_cclk_reset();
+    wait_cycles(16);
+    if (probe_write_count != writes_before || !u_axi.last_aborted)
+      model.error("clear: the write was taken although cclk_rst_n fell before its data");
+    expect_cache_errors(0, 0, "after a cclk reset before the clearing write was taken");
+    $display("clear: cclk_rst_n fell between the write's address and data, CACHE_ERRORS %08h kept", cache_errors_seen);
+  endtask
+
+  // Asserted in the first mclk cycle of the write, after one counted event.
+  // The response still comes, since the AXI slave is on cclk.
+  task automatic clear_with_mclk_reset(logic [33:0] hpn);
+    int          empty [$];
+    int unsigned writes_before;
+    longint      asserted;
+    realtime     reset_start;
+
+    foreach (cache_macro_names[macro])
+      if (cache_shadow[macro][hpn[7:0]][CACHE_VALID_BIT] === 1'b0)
+        empty.push_back(macro);
+    if (empty.size() != 3) begin
+      model.error($sformatf("clear: set %02h holds %0d empty ways after the mclk reset, expected 3", hpn[7:0], empty.size()));
+      return;
+    end
+    flip_cache_word(empty[0], hpn[7:0], bit_mask(3));
+    read_from_edge(hpn, 40);
+    expect_cache_errors(1, 0, "before an mclk reset in a clearing write");
+    writes_before = probe_write_count;
+    fork
+      register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
+      begin
+        wait (probe_write_count != writes_before);
+        asserted = model.mclk_cycle;
+        reset_start = $realtime;
+        assert_mclk_reset();
+      end
+    join
+    if (asserted + 1 != probe_write_edge)
+      model.error($sformatf("clear: mclk_rst_n fell in the cycle ending at mclk %0d, the write's first ends at %0d",
+                            asserted + 1, probe_write_edge));
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, 0, "CACHE_ERRORS during an mclk reset in a clearing write");
+    #(reset_start + RESET_MINIMUM_NS * 1ns - $realtime);
+    release_mclk_reset();
+    wait_until_ready(3000);
+    cache_errors_seen = 0;
+    expect_cache_errors(0, 0, "after an mclk reset in a clearing write");
+
+    // The set is initialised again: fetch the entry, then one bad way
+    read_from_edge(hpn, 41);
+    expect_cache_errors(0, 0, "after the entry's fetch following the reset");
+    empty.delete();
+    foreach (cache_macro_names[macro])
+      if (cache_shadow[macro][hpn[7:0]][CACHE_VALID_BIT] === 1'b0)
+        empty.push_back(macro);
+    if (empty.size() == 0) begin
+      model.error($sformatf("clear: set %02h has no empty way after the reset", hpn[7:0]));
+      return;
+    end
+    flip_cache_word(empty[0], hpn[7:0], bit_mask(5));
+    read_from_edge(hpn, 42);
+    expect_cache_errors(1, 0, "from zero after an mclk reset in a clearing write");
+    register_write(REG_ERR_STATUS, 32'h2);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS cleared after the mclk reset case");
+    $display("clear: mclk_rst_n fell in the write's first mclk cycle, CACHE_ERRORS 0 during the reset and %08h after one event",
+             cache_errors_seen);
+  endtask
+
+  // Clearing writes while host traffic, part of it on the bad set, and
+  // migrations run. Every host read, the completions and the counters are
+  // then checked against the model, and an idle clear leaves the counters.
+  task automatic clear_under_traffic(logic [33:0] hpn);
+    command_record command;
+    logic [11:0]   counters [5] = '{REG_HOST_REQS, REG_CACHE_MISSES, REG_COMMITS, REG_DROPPED_RSP, REG_ACTIVE_SLOTS};
+    logic [11:0]   fields [7] = '{REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_CMD_HPN_LO, REG_CMD_HPN_HI, REG_CMD_SRC,
+                                  REG_CMD_DST, REG_CMD_COOKIE};
+    logic [31:0]   counts_before [5];
+    logic [31:0]   counts_after [5];
+    logic [31:0]   data;
+    longint        events_before;
+    int            busy_clears = 0;
+    int            moving_clears = 0;
+
+    events_before = model.check_event_count;
+    traffic_pages = pool;
+    traffic_pages.push_back(hpn);
+    traffic_write_percent = 30;
+    traffic_rate_percent = 60;
+    align_start();
+    traffic_on = 1;
+    for (int step = 0; step < 4; step++) begin
+      start_migration(pool[step], !model.pages[pool[step]].map.tier, command);
+      wait_cycles(40 + 25 * step);
+      if (model.outstanding_count() > 0 || model.host_queue.size() > 0)
+        busy_clears++;
+      if (model.open_migrations() > 0)
+        moving_clears++;
+      register_write(REG_CACHE_ERRORS, 32'h0000_0001, 4'b0001);
+      wait_cycles(60);
+      wait_commands(6000);
+    end
+    @(posedge mclk);
+    traffic_on = 0;
+    drain(3000);
+    wait_cycles(16);
+    $display("clear: %0d clears under host traffic, %0d with a migration open, %0d events, last event at mclk %0d, last clear at %0d",
+             busy_clears, moving_clears, model.check_event_count - events_before, model.last_check_event_edge,
+             model.last_errors_clear_edge);
+    if (busy_clears != 4 || moving_clears != 4)
+      model.error($sformatf("clear: only %0d of 4 clears met host traffic and %0d a migration", busy_clears, moving_clears));
+    if (model.last_check_event_edge <= model.last_errors_clear_edge)
+      model.error("clear: no event followed the last clear under traffic");
+
+    // Counters, queues and status against the model
+    expect_register(REG_CACHE_ERRORS, 32'hFFFF_FFFF, model.cache_errors_expected(), "CACHE_ERRORS after clears under traffic");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after clears under traffic");
+    expect_register(REG_HOST_REQS, 32'hFFFF_FFFF, 32'(model.host_arrivals_since_reset), "HOST_REQS after clears under traffic");
+    expect_register(REG_COMMITS, 32'hFFFF_FFFF, 32'(model.commits_since_reset), "COMMITS after clears under traffic");
+    expect_register(REG_DROPPED_RSP, 32'hFFFF_FFFF, 32'(model.expected_drops), "DROPPED_RSP after clears under traffic");
+    expect_register(REG_ACTIVE_SLOTS, 32'h7F, 0, "ACTIVE_SLOTS after clears under traffic");
+    expect_register(REG_CPL_COUNT, 32'h1F, 0, "CPL_COUNT after clears under traffic");
+    expect_register(REG_CMD_STATUS, 32'hF, COMMAND_DEPTH, "CMD_STATUS after clears under traffic");
+
+    // An idle clear changes nothing else
+    foreach (counters[index])
+      register_read(counters[index], counts_before[index]);
+    register_write(REG_CACHE_ERRORS, 32'hFFFF_FFFF);
+    foreach (counters[index]) begin
+      register_read(counters[index], counts_after[index]);
+      if (counts_after[index] !== counts_before[index])
+        model.error($sformatf("clear: register %03h read %08h before an idle clear and %08h after", counters[index],
+                              counts_before[index], counts_after[index]));
+    end
+    foreach (fields[index])
+      register_read(fields[index], data);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after an idle clear of CACHE_ERRORS");
+    cache_errors_seen = 0;
+    expect_cache_errors(0, 0, "after an idle clear");
+  endtask
+
+  // Every row of the clearing table that a hit on the bad set can place,
+  // with two single-bit ways and one multi-bit way read by each hit
+  task automatic clear_cases(logic [33:0] hpn, int empty [$]);
+    logic [31:0] previous;
+    logic [31:0] result;
+
+    flip_cache_word(empty[2], hpn[7:0], bit_mask(6, 9));
+    read_singles = 2;
+    read_multis = 1;
+    read_from_edge(hpn, 21);
+    expect_cache_errors(2, 1, "with a multi-bit way added");
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS before the clears");
+
+    // Byte lane 0 decides, whatever the data
+    clear_case(hpn, 1, 4'b0010, 32'hFFFF_FFFF, 4'b1110, 0, 0, "write without byte lane 0, event in cycle 1",
+               previous, result);
+    clear_case(hpn, 0, 4'b0000, 32'h0000_0000, 4'b0001, 0, 0, "clearing write of zero data, no event", previous, result);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 2, "ERR_STATUS after a clear of CACHE_ERRORS");
+
+    // Events against the write's mclk cycles
+    clear_case(hpn, 1, 4'b0001, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 0", previous, result);
+    clear_case(hpn, 1, 4'b0010, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 1", previous, result);
+    clear_case(hpn, 1, 4'b0100, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 2", previous, result);
+    clear_case(hpn, 2, 4'b0110, 32'hFFFF_FFFF, 4'hF, 0, 0, "events in cycles 1 and 2", previous, result);
+    clear_case(hpn, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "event in cycle 3", previous, result);
+
+    // Reads at the write's edge, a cclk cycle ahead and a cclk cycle after
+    clear_case(hpn, 1, 4'b0010, 32'h0000_0001, 4'b0001, 1, 0, "read at the write's edge, event in cycle 1",
+               previous, result);
+    clear_case(hpn, 0, 4'b0000, 32'h0000_0001, 4'b0001, 1, -1, "read one cclk cycle ahead, no event", previous, result);
+    clear_case(hpn, 1, 4'b1000, 32'h0000_0001, 4'b0001, 1, 1, "read one cclk cycle after, event in cycle 3",
+               previous, result);
+
+    // A clear of ERR_STATUS leaves the counter
+    read_from_edge(hpn, 22);
+    expect_cache_errors(2, 1, "before a clear of ERR_STATUS");
+    register_write(REG_ERR_STATUS, 32'h3);
+    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after its clear");
+    expect_cache_errors(0, 0, "after a clear of ERR_STATUS");
+
+    // cclk resets inside and ahead of the write
+    clear_with_cclk_reset(hpn);
+    clear_before_cclk_reset(hpn);
+
+    clear_under_traffic(hpn);
+
+    // The multi-bit way restored, so only the single-bit field counts
+    read_from_edge(hpn, 23);
+    expect_cache_errors(2, 1, "before the multi-bit way is restored");
+    flip_cache_word(empty[2], hpn[7:0], bit_mask(6, 9));
+    read_singles = 2;
+    read_multis = 0;
+    clear_case(hpn, 0, 4'b0000, 32'hFFFF_FFFF, 4'hF, 0, 0, "both fields counting, no event", previous, result);
+    if (previous[31:16] == 0 || previous[15:0] == 0)
+      model.error($sformatf("clear: CACHE_ERRORS %08h before the two-field case, both fields must count", previous));
+    clear_case(hpn, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "single-bit field alone, event in cycle 3", previous, result);
+    if (previous[31:16] != 0 || previous[15:0] == 0)
+      model.error($sformatf("clear: CACHE_ERRORS %08h before the one-field case, one field must count", previous));
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Run: parity, check-bit sequence
+  // ----------------------------------------------------------------------------
+
   // Pages of one table line, one page a set and each alone in its set, then
   // two pages of one set from other lines
   task automatic test_cache_checks(logic [33:0] pages [$], logic [33:0] pair [$]);
@@ -3049,6 +3566,8 @@
     int          empty [$];
     int          reads;
     longint      shared_before;
+    logic [31:0] previous;
+    logic [31:0] result;
 
     // Double-bit, check-bit and three-bit errors on the way holding the entry
     cache_miss_case(pages[1], bit_mask(3, 17), 1, "a double-bit error");
@@ -3083,6 +3602,9 @@
     cache_clear_sweep(shared, reads);
     expect_cache_errors(2 * reads, 0, $sformatf("after the clearing sweep of %0d hits on two bad ways", reads));
 
+    // Clearing writes to CACHE_ERRORS
+    clear_cases(shared, empty);
+
     // Saturation of each field, three bad ways a read
     flip_cache_word(empty[2], shared[7:0], bit_mask(5));
     saturate_field(shared, 0, 3);
@@ -3093,6 +3615,14 @@
     if (cache_errors_seen !== 32'hFFFF_FFFF)
       model.error($sformatf("parity: CACHE_ERRORS %08h after both fields saturated", cache_errors_seen));
 
+    // Saturated fields clear like any value and count again after the clear
+    read_singles = 0;
+    read_multis = 3;
+    clear_case(shared, 1, 4'b1000, 32'hFFFF_FFFF, 4'hF, 0, 0, "both fields at 0xFFFF, multi-bit event in cycle 3",
+               previous, result);
+    if (previous !== 32'hFFFF_FFFF)
+      model.error($sformatf("clear: CACHE_ERRORS %08h before the clear of saturated fields", previous));
+
     // A cclk reset clears the bit alone
     pulse_reset(0, 0, 1, RESET_MINIMUM_NS);
     wait_cycles(16);
@@ -3114,6 +3644,9 @@
     read_once(shared, 14);
     expect_cache_errors(0, 0, "after a read of the initialised set");
     expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 0, "ERR_STATUS after a read of the initialised set");
+
+    // An mclk reset in a clearing write
+    clear_with_mclk_reset(shared);
     $display("parity: %0d check-bit events seen, %0d edges with two or more, %0d reads replaced in their L2 cycle",
              model.check_event_count, model.check_shared_edges, model.check_replaced_count);
   endtask
@@ -3189,7 +3722,7 @@
     add_pages(34'h670, 1, 50, pair);
     watchdog_cycles = 160000;
     start_engine();
-    if (!descriptor_probe_bound || !cache_probe_bound) begin
+    if (!descriptor_probe_bound || !cache_probe_bound || !register_probe_bound) begin
       model.error("parity: the run needs the bench probes, built with BENCH_PROBES");
       stop_run();
     end
--- a/tb/pme_axi_master.sv
+++ b/tb/pme_axi_master.sv
@@ -199,4 +199,124 @@
     busy = 0;
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Read and write in one access, whole cycles apart
+  // ----------------------------------------------------------------------------
+
+  // A negative read_delay puts the read ahead of the write
+  task automatic read_with_write(input logic [11:0] read_address, input logic [11:0] write_address,
+                                 input logic [31:0] data, input logic [3:0] strobe, input int read_delay,
+                                 output logic [31:0] read_data, output logic [1:0] read_response,
+                                 output logic [1:0] write_response);
+    bit          address_done;
+    bit          write_address_done;
+    bit          write_data_done;
+    bit          read_done;
+    bit          read_started;
+    bit          write_started;
+    bit          response_done;
+    bit          read_taken;
+    bit          write_address_taken;
+    bit          write_data_taken;
+    bit          response_taken;
+    bit          data_taken;
+    logic [31:0] data_value;
+    logic [1:0]  read_value;
+    logic [1:0]  write_value;
+    int          cycles;
+
+    claim();
+    address_done = 0;
+    write_address_done = 0;
+    write_data_done = 0;
+    read_done = 0;
+    read_started = read_delay <= 0;
+    write_started = read_delay >= 0;
+    response_done = 0;
+    cycles = 0;
+    read_data = 'x;
+    read_response = 2'bxx;
+    write_response = 2'bxx;
+    #(DRIVE_DELAY);
+    axi_arvalid = read_started;
+    axi_araddr = read_address;
+    axi_arprot = 3'(transactions);
+    axi_rready = 1'b1;
+    axi_awvalid = write_started;
+    axi_awaddr = write_address;
+    axi_awprot = 3'(transactions);
+    axi_wvalid = write_started;
+    axi_wdata = data;
+    axi_wstrb = strobe;
+    axi_bready = 1'b1;
+    while (!read_done || !response_done) begin
+      @(posedge cclk);
+      cycles++;
+      read_taken = axi_arvalid && axi_arready === 1'b1;
+      write_address_taken = axi_awvalid && axi_awready === 1'b1;
+      write_data_taken = axi_wvalid && axi_wready === 1'b1;
+      data_taken = axi_rready && axi_rvalid === 1'b1;
+      response_taken = axi_bready && axi_bvalid === 1'b1;
+      data_value = axi_rdata;
+      read_value = axi_rresp;
+      write_value = axi_bresp;
+      #(DRIVE_DELAY);
+      if (read_taken) begin
+        address_done = 1;
+        axi_arvalid = 1'b0;
+      end
+      if (write_address_taken) begin
+        write_address_done = 1;
+        axi_awvalid = 1'b0;
+      end
+      if (write_data_taken) begin
+        write_data_done = 1;
+        axi_wvalid = 1'b0;
+      end
+      if (!read_started && cycles >= read_delay) begin
+        read_started = 1;
+        axi_arvalid = 1'b1;
+      end
+      if (!write_started && cycles >= -read_delay) begin
+        write_started = 1;
+        axi_awvalid = 1'b1;
+        axi_wvalid = 1'b1;
+      end
+      if (data_taken && !read_done) begin
+        if (!address_done)
+          model.error($sformatf("AXI read data at %03h before the address was taken", read_address));
+        read_data = data_value;
+        read_response = read_value;
+        read_done = 1;
+        axi_rready = 1'b0;
+      end
+      if (response_taken && !response_done) begin
+        if (!write_address_done || !write_data_done)
+          model.error($sformatf("AXI write response at %03h before address and data were taken", write_address));
+        write_response = write_value;
+        response_done = 1;
+        axi_bready = 1'b0;
+      end
+      if (abort && (!read_done || !response_done)) begin
+        read_done = 1;
+        response_done = 1;
+        last_aborted = 1;
+      end
+      else if (cycles > TIMEOUT_CYCLES) begin
+        model.error($sformatf("AXI read of %03h with a write to %03h timed out", read_address, write_address));
+        read_done = 1;
+        response_done = 1;
+      end
+      if (read_done && response_done) begin
+        axi_arvalid = 1'b0;
+        axi_rready = 1'b0;
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+        axi_bready = 1'b0;
+      end
+    end
+    transactions++;
+    busy = 0;
+  endtask
+
 endmodule
--- a/tb/pme_probes.svh
+++ b/tb/pme_probes.svh
@@ -1,10 +1,10 @@
 // ==============================================================================
-// pme_probes.svh : probes bound into the FIFO and memory macros
+// pme_probes.svh : probes bound into the FIFO, registers and memory macros
 // ==============================================================================
 
-// The probes bind by module name, so a netlist without the FIFO module has no
-// FIFO probe, while the descriptor and cache probes find the macro models in
-// every form of the design.
+// The probes bind by module name, so a netlist without the FIFO or register
+// module has no probe there, while the descriptor and cache probes find the
+// macro models in every form of the design.
 
 // ------------------------------------------------------------------------------
 // Request FIFO read side
@@ -111,6 +111,13 @@
       $error("cache probe: more than four 256x64 macros");
   end
 
+  // The read on the pins, taken at the coming edge
+  always @(ce_in or we_in or addr_in)
+    if (index < 4) begin
+      cache_read_next[index] = ce_in === 1'b1 && we_in === 1'b0;
+      cache_read_row[index] = addr_in;
+    end
+
   // Reads and writes at the macro's own edge, as the macro takes them
   always @(posedge clk)
     if (model != null && ce_in === 1'b1 && index < 4) begin
@@ -134,6 +141,52 @@
 
 endmodule
 
+// ------------------------------------------------------------------------------
+// Register writes and check-bit flags
+// ------------------------------------------------------------------------------
+
+module pme_register_probe (
+  input logic        mclk,
+  input logic        write_valid,
+  input logic [11:0] write_addr,
+  input logic [3:0]  write_strb,
+  input logic [3:0]  single_errors,
+  input logic [3:0]  double_errors
+);
+
+  import pme_ref_pkg::*;
+
+  localparam int FLAG_HISTORY = 256;
+
+  bit writing;
+
+  initial begin
+    register_probe_bound = 1;
+    probe_write_count = 0;
+    probe_write_edge = -1;
+    writing = 0;
+  end
+
+  // Sampled at the falling edge, away from every register update, and named
+  // by the rising edge that ends the cycle
+  always @(negedge mclk)
+    if (model != null) begin
+      if (write_valid === 1'b1 && !writing) begin
+        probe_write_count++;
+        probe_write_edge = model.mclk_cycle + 1;
+        probe_write_address = write_addr;
+        probe_write_strobe = write_strb;
+      end
+      writing = write_valid === 1'b1;
+      if (!$isunknown({single_errors, double_errors}) && (single_errors != 4'd0 || double_errors != 4'd0)) begin
+        probe_flags.push_back('{model.mclk_cycle + 1, $countones(single_errors), $countones(double_errors)});
+        if (probe_flags.size() > FLAG_HISTORY)
+          void'(probe_flags.pop_front());
+      end
+    end
+
+endmodule
+
 bind pme_req_fifo pme_fifo_probe u_head_probe (
   .mclk       (mclk),
   .mclk_rst   (mclk_rst),
@@ -156,3 +209,12 @@
   .addr_in (addr_in),
   .wd_in   (wd_in)
 );
+
+bind pme_regs pme_register_probe u_clear_probe (
+  .mclk          (mclk),
+  .write_valid   (write_valid),
+  .write_addr    (write_addr),
+  .write_strb    (write_strb),
+  .single_errors (cache_single_error),
+  .double_errors (cache_double_error)
+);
