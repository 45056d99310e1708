--- a/rtl/norwood_pme.sv
+++ b/rtl/norwood_pme.sv
@@ -196,6 +196,8 @@
   logic [1:0]                    count_drop;
   logic [SLOTS_WIDTH-1:0]        active_slots;
   logic                          parity_error;
+  logic [3:0]                    cache_single_error;
+  logic [3:0]                    cache_double_error;
 
   pme_regs #(.MIGRATIONS(MIGRATIONS)) u_regs (
     .mclk         (mclk_root),
@@ -236,7 +238,9 @@
     .count_commit (count_commit),
     .count_drop   (count_drop),
     .active_slots (active_slots),
-    .parity_error (parity_error)
+    .parity_error (parity_error),
+    .cache_single_error (cache_single_error),
+    .cache_double_error (cache_double_error)
   );
 
   // --------------------------------------------------------------------------
@@ -381,6 +385,8 @@
     .count_commit     (count_commit),
     .active_slots     (active_slots),
     .parity_error     (parity_error),
+    .cache_single_error (cache_single_error),
+    .cache_double_error (cache_double_error),
     .near_pipe_valid  (near_pipe_valid),
     .near_pipe_write  (near_pipe_write),
     .near_pipe_addr   (near_pipe_addr),
--- a/rtl/pme_counters.sv
+++ b/rtl/pme_counters.sv
@@ -14,15 +14,25 @@
   input  logic                   count_commit,
   input  logic [1:0]             count_drop,
   input  logic [SLOTS_WIDTH-1:0] active_slots,
+  input  logic [3:0]             single_errors,
+  input  logic [3:0]             double_errors,
 
   // Values
   output logic [31:0]            host_reqs,
   output logic [31:0]            cache_misses,
   output logic [31:0]            commits,
   output logic [31:0]            dropped_rsp,
-  output logic [SLOTS_WIDTH-1:0] slots
+  output logic [SLOTS_WIDTH-1:0] slots,
+  output logic [15:0]            single_count,
+  output logic [15:0]            double_count
 );
 
+  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [3:0] events);
+    logic [16:0] sum;
+    sum = {1'b0, count} + 17'($countones(events));
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
   always_ff @(posedge clk) begin
     if (rst) begin
       host_reqs    <= '0;
@@ -30,12 +40,16 @@
       commits      <= '0;
       dropped_rsp  <= '0;
       slots        <= '0;
+      single_count <= '0;
+      double_count <= '0;
     end else begin
       host_reqs    <= host_reqs + 32'(count_host);
       cache_misses <= cache_misses + 32'(count_miss);
       commits      <= commits + 32'(count_commit);
       dropped_rsp  <= dropped_rsp + 32'(count_drop);
       slots        <= active_slots;
+      single_count <= saturating_add(single_count, single_errors);
+      double_count <= saturating_add(double_count, double_errors);
     end
   end
 
--- a/rtl/pme_engine.sv
+++ b/rtl/pme_engine.sv
@@ -37,6 +37,8 @@
   output logic         count_commit,
   output logic [6:0]   active_slots,
   output logic         parity_error,
+  output logic [3:0]   cache_single_error,
+  output logic [3:0]   cache_double_error,
 
   // Near tier
   output logic         near_pipe_valid,
@@ -119,6 +121,8 @@
     .l3_frame    (cache_frame),
     .l3_victim   (cache_victim),
     .l3_bad      (cache_bad),
+    .l4_single_error (cache_single_error),
+    .l4_double_error (cache_double_error),
     .wr_valid    (cache_wr_valid),
     .wr_set0     (cache_wr_set[0]),
     .wr_set1     (cache_wr_set[1]),
--- a/rtl/pme_pkg.sv
+++ b/rtl/pme_pkg.sv
@@ -87,8 +87,9 @@
   localparam logic [AXI_ADDR_WIDTH-1:0] REG_COMMITS       = 12'h088;
   localparam logic [AXI_ADDR_WIDTH-1:0] REG_DROPPED_RSP   = 12'h08C;
   localparam logic [AXI_ADDR_WIDTH-1:0] REG_ACTIVE_SLOTS  = 12'h090;
+  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CACHE_ERRORS  = 12'h094;
 
-  localparam logic [AXI_DATA_WIDTH-1:0] ID_VALUE = 32'h504D_0001;
+  localparam logic [AXI_DATA_WIDTH-1:0] ID_VALUE = 32'h504D_0002;
 
   // --------------------------------------------------------------------------
   // Structs
--- a/rtl/pme_regs.sv
+++ b/rtl/pme_regs.sv
@@ -53,7 +53,9 @@
   input  logic                        count_commit,
   input  logic [1:0]                  count_drop,
   input  logic [SLOTS_WIDTH-1:0]      active_slots,
-  input  logic                        parity_error
+  input  logic                        parity_error,
+  input  logic [3:0]                  cache_single_error,
+  input  logic [3:0]                  cache_double_error
 );
 
   // --------------------------------------------------------------------------
@@ -234,7 +236,8 @@
       REG_CACHE_MISSES[11:2],
       REG_COMMITS[11:2],
       REG_DROPPED_RSP[11:2],
-      REG_ACTIVE_SLOTS[11:2]: write_resp = RESP_OKAY;
+      REG_ACTIVE_SLOTS[11:2],
+      REG_CACHE_ERRORS[11:2]: write_resp = RESP_OKAY;
       REG_CMD_PUSH[11:2]: begin
         write_resp = push_allowed ? RESP_OKAY : RESP_SLVERR;
         push       = write_valid & push_allowed;
@@ -310,6 +313,8 @@
   logic [31:0]            commits;
   logic [31:0]            dropped_rsp;
   logic [SLOTS_WIDTH-1:0] slots;
+  logic [15:0]            single_count;
+  logic [15:0]            double_count;
 
   pme_counters u_counters (
     .clk          (mclk),
@@ -319,11 +324,15 @@
     .count_commit (count_commit),
     .count_drop   (count_drop),
     .active_slots (active_slots),
+    .single_errors (cache_single_error),
+    .double_errors (cache_double_error),
     .host_reqs    (host_reqs),
     .cache_misses (cache_misses),
     .commits      (commits),
     .dropped_rsp  (dropped_rsp),
-    .slots        (slots)
+    .slots        (slots),
+    .single_count (single_count),
+    .double_count (double_count)
   );
 
   always_ff @(posedge mclk) begin
@@ -338,11 +347,14 @@
   logic clear_seen;
   logic error_clear;
   logic desc_parity;
+  logic check_clear;
+  logic cache_check;
 
-  // The write lasts two mclk cycles, so only its first one clears. A parity
-  // error in that cycle wins, and none is lost.
-  assign clear_request = write_valid && (write_word == REG_ERR_STATUS[11:2]) && write_strb[0] && write_data[0];
-  assign error_clear   = clear_request && !clear_seen;
+  // The write lasts two mclk cycles, so only its first one clears. An error
+  // in that cycle wins, and none is lost.
+  assign clear_request = write_valid && (write_word == REG_ERR_STATUS[11:2]) && write_strb[0];
+  assign error_clear   = clear_request && !clear_seen && write_data[0];
+  assign check_clear   = clear_request && !clear_seen && write_data[1];
 
   always_ff @(posedge mclk) begin
     clear_seen <= clear_request;
@@ -358,6 +370,16 @@
     end
   end
 
+  always_ff @(posedge mclk) begin
+    if (mclk_rst || cclk_reset_seen) begin
+      cache_check <= 1'b0;
+    end else if ((cache_single_error != 4'd0) || (cache_double_error != 4'd0)) begin
+      cache_check <= 1'b1;
+    end else if (check_clear) begin
+      cache_check <= 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Read decode
   // --------------------------------------------------------------------------
@@ -387,12 +409,13 @@
         cpl_pop   = read_valid & cpl_head_valid;
       end
       REG_CPL_COUNT[11:2]:     read_data = {27'd0, cpl_count};
-      REG_ERR_STATUS[11:2]:    read_data = {31'd0, desc_parity};
+      REG_ERR_STATUS[11:2]:    read_data = {30'd0, cache_check, desc_parity};
       REG_HOST_REQS[11:2]:     read_data = host_reqs;
       REG_CACHE_MISSES[11:2]:  read_data = cache_misses;
       REG_COMMITS[11:2]:       read_data = commits;
       REG_DROPPED_RSP[11:2]:   read_data = dropped_rsp;
       REG_ACTIVE_SLOTS[11:2]:  read_data = {25'd0, slots};
+      REG_CACHE_ERRORS[11:2]:  read_data = {double_count, single_count};
       default:                 read_resp = RESP_DECERR;
     endcase
   end
--- a/rtl/pme_remap_cache.sv
+++ b/rtl/pme_remap_cache.sv
@@ -21,6 +21,8 @@
   output logic [27:0] l3_frame,
   output logic [1:0]  l3_victim,
   output logic [3:0]  l3_bad,
+  output logic [3:0]  l4_single_error,
+  output logic [3:0]  l4_double_error,
 
   input  logic [3:0]  wr_valid,
   input  logic [7:0]  wr_set0,
@@ -342,6 +344,41 @@
   assign plru_l3    = newer_touch_q ? plru_touched(plru_older, newer_way_q) : plru_older;
 
   // ==========================================================================
+  // Check-bit events
+  // ==========================================================================
+
+  // Decoded from the L3 syndrome and registered, so the event counters add
+  // nothing to the L2 compare. A word that a write replaced in its L2 cycle
+  // has a zero syndrome and is not counted.
+  logic [3:0] single_l3;
+  logic [3:0] double_l3;
+
+  for (genvar way = 0; way < 4; way++) begin : gen_events
+    logic [3:0] weight;
+
+    always_comb begin
+      weight = 4'd0;
+      for (int bit_index = 0; bit_index < 8; bit_index++) begin
+        weight = weight + {3'd0, syndrome_q[way][bit_index]};
+      end
+    end
+
+    assign single_l3[way] = (weight == 4'd1) || (weight == 4'd3);
+    assign double_l3[way] = (weight != 4'd0) && !single_l3[way];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      l4_single_error <= 4'd0;
+      l4_double_error <= 4'd0;
+    end
+    else begin
+      l4_single_error <= single_l3;
+      l4_double_error <= double_l3;
+    end
+  end
+
+  // ==========================================================================
   // L3 bypass of this cycle's write
   // ==========================================================================
 
