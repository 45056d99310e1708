diff -ruN a/rtl/pme_counters.sv b/rtl/pme_counters.sv
--- a/rtl/pme_counters.sv	2026-12-25 11:56:22.618822510 +0000
+++ b/rtl/pme_counters.sv	2026-12-25 12:16:10.377058714 +0000
@@ -16,6 +16,7 @@
   input  logic [SLOTS_WIDTH-1:0] active_slots,
   input  logic [3:0]             single_errors,
   input  logic [3:0]             double_errors,
+  input  logic                   clear_errors,
 
   // Values
   output logic [31:0]            host_reqs,
@@ -40,14 +41,20 @@
       commits      <= '0;
       dropped_rsp  <= '0;
       slots        <= '0;
-      single_count <= '0;
-      double_count <= '0;
     end else begin
       host_reqs    <= host_reqs + 32'(count_host);
       cache_misses <= cache_misses + 32'(count_miss);
       commits      <= commits + 32'(count_commit);
       dropped_rsp  <= dropped_rsp + 32'(count_drop);
       slots        <= active_slots;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || clear_errors) begin
+      single_count <= '0;
+      double_count <= '0;
+    end else begin
       single_count <= saturating_add(single_count, single_errors);
       double_count <= saturating_add(double_count, double_errors);
     end
diff -ruN a/rtl/pme_pkg.sv b/rtl/pme_pkg.sv
--- a/rtl/pme_pkg.sv	2026-12-25 11:56:22.618886860 +0000
+++ b/rtl/pme_pkg.sv	2026-12-25 12:16:10.376788038 +0000
@@ -89,7 +89,7 @@
   localparam logic [AXI_ADDR_WIDTH-1:0] REG_ACTIVE_SLOTS  = 12'h090;
   localparam logic [AXI_ADDR_WIDTH-1:0] REG_CACHE_ERRORS  = 12'h094;
 
-  localparam logic [AXI_DATA_WIDTH-1:0] ID_VALUE = 32'h504D_0002;
+  localparam logic [AXI_DATA_WIDTH-1:0] ID_VALUE = 32'h504D_0003;
 
   // --------------------------------------------------------------------------
   // Structs
diff -ruN a/rtl/pme_regs.sv b/rtl/pme_regs.sv
--- a/rtl/pme_regs.sv	2026-12-25 11:56:22.618711903 +0000
+++ b/rtl/pme_regs.sv	2026-12-25 12:16:10.377373754 +0000
@@ -315,6 +315,7 @@
   logic [SLOTS_WIDTH-1:0] slots;
   logic [15:0]            single_count;
   logic [15:0]            double_count;
+  logic                   errors_clear;
 
   pme_counters u_counters (
     .clk          (mclk),
@@ -326,6 +327,7 @@
     .active_slots (active_slots),
     .single_errors (cache_single_error),
     .double_errors (cache_double_error),
+    .clear_errors  (errors_clear),
     .host_reqs    (host_reqs),
     .cache_misses (cache_misses),
     .commits      (commits),
@@ -360,6 +362,18 @@
     clear_seen <= clear_request;
   end
 
+  // CACHE_ERRORS clears at the end of the write's second mclk cycle, from a
+  // register, because the decoded write reaches the counters too late for
+  // the first. Writes are never back to back, so the register is set in that
+  // cycle alone.
+  logic errors_request;
+
+  assign errors_request = write_valid && (write_word == REG_CACHE_ERRORS[11:2]) && write_strb[0];
+
+  always_ff @(posedge mclk) begin
+    errors_clear <= errors_request && !errors_clear;
+  end
+
   always_ff @(posedge mclk) begin
     if (mclk_rst || cclk_reset_seen) begin
       desc_parity <= 1'b0;
