diff -ru a/rtl/iommu.sv b/rtl/iommu.sv
--- a/rtl/iommu.sv	2026-12-25 15:37:32.925408440 +0000
+++ b/rtl/iommu.sv	2026-12-25 15:37:48.060384661 +0000
@@ -134,6 +134,7 @@
   logic [7:0]  command_endpoint;
   logic [43:0] command_page;
   logic        command_by_page;
+  logic        command_all;
   logic        mark_endpoint;
   logic        mark_region;
   logic        stale_busy;
@@ -151,6 +152,7 @@
   logic [127:0] table_read_data;
   logic         invalidate_valid;
   logic         invalidate_by_page;
+  logic         invalidate_all;
   logic [7:0]   invalidate_endpoint;
   logic [43:0]  invalidate_page;
   logic         invalidate_accept;
@@ -320,6 +322,7 @@
     .invalidate_endpoint    (command_endpoint),
     .invalidate_page        (command_page),
     .invalidate_by_page     (command_by_page),
+    .invalidate_all         (command_all),
     .invalidate_busy        (invalidate_busy),
     .drain_snapshot         (drain_snapshot),
     .drain_pending          (lookup_drain_pending),
@@ -514,6 +517,7 @@
     .fill_word           (fill_word),
     .fill_grant          (fill_grant),
     .invalidate_endpoint (command_endpoint),
+    .invalidate_all      (command_all),
     .mark_endpoint       (mark_endpoint),
     .mark_region         (mark_region),
     .stale_busy          (stale_busy),
@@ -586,6 +590,7 @@
     .ready                  (ready),
     .invalidate_valid       (invalidate_valid),
     .invalidate_by_page     (invalidate_by_page),
+    .invalidate_all         (invalidate_all),
     .invalidate_endpoint    (invalidate_endpoint),
     .invalidate_page        (invalidate_page),
     .invalidate_accept      (invalidate_accept),
@@ -601,6 +606,7 @@
     .endpoint               (command_endpoint),
     .page                   (command_page),
     .by_page                (command_by_page),
+    .match_all              (command_all),
     .mark_endpoint          (mark_endpoint),
     .mark_region            (mark_region),
     .stale_busy             (stale_busy),
@@ -634,6 +640,7 @@
     .done_status      (done_status),
     .block_valid      (block_valid),
     .block_endpoint   (block_endpoint),
+    .block_all        (command_all),
     .clear_valid      (clear_valid),
     .clear_all        (clear_all),
     .clear_set        (clear_set),
@@ -696,6 +703,7 @@
     .table_read_data        (table_read_data),
     .invalidate_valid       (invalidate_valid),
     .invalidate_by_page     (invalidate_by_page),
+    .invalidate_all         (invalidate_all),
     .invalidate_endpoint    (invalidate_endpoint),
     .invalidate_page        (invalidate_page),
     .invalidate_accept      (invalidate_accept),
diff -ru a/rtl/iommu_cfg.sv b/rtl/iommu_cfg.sv
--- a/rtl/iommu_cfg.sv	2026-12-25 15:37:32.925502546 +0000
+++ b/rtl/iommu_cfg.sv	2026-12-25 15:37:45.476487392 +0000
@@ -42,6 +42,7 @@
   // Invalidation commands
   output logic         invalidate_valid,
   output logic         invalidate_by_page,
+  output logic         invalidate_all,
   output logic [7:0]   invalidate_endpoint,
   output logic [43:0]  invalidate_page,
   input  logic         invalidate_accept,
@@ -55,6 +56,9 @@
   logic        request_write;
   logic [3:0]  request_index;
   logic [31:0] request_data;
+
+  // INV_CMD bit 2 of the held command word, read at the command's accept
+  assign invalidate_all = request_data[2];
   logic [3:0]  request_strobe;
   logic        acknowledge_toggle;
   logic [31:0] response_data;
diff -ru a/rtl/iommu_cfg_core.sv b/rtl/iommu_cfg_core.sv
--- a/rtl/iommu_cfg_core.sv	2026-12-25 15:37:32.925550225 +0000
+++ b/rtl/iommu_cfg_core.sv	2026-12-25 15:37:36.556828173 +0000
@@ -287,7 +287,13 @@
       one_command_at_a_time : assert (!(table_valid && invalidate_valid));
     end
     if (write_accept && request_index == INDEX_INVALIDATE_COMMAND) begin
-      invalidate_command_checked : assert (request_strobe == 4'hf && (request_data == 32'd1 || request_data == 32'd2));
+      invalidate_command_checked : assert (request_strobe == 4'hf && (request_data == 32'd1 || request_data == 32'd2 || request_data == 32'd4));
+    end
+    // The invalidation control reads INV_CMD bit 2 from the held request
+    // word when it accepts the command, so it must accept it in the cycle
+    // after the command starts (release 1.2).
+    if (reset_n && invalidate_valid) begin
+      invalidate_accepted_at_once : assert (invalidate_accept);
     end
     if (write_accept && request_index == INDEX_TABLE_COMMAND) begin
       table_command_checked : assert (request_strobe == 4'hf);
diff -ru a/rtl/iommu_cfg_port.sv b/rtl/iommu_cfg_port.sv
--- a/rtl/iommu_cfg_port.sv	2026-12-25 15:37:32.925598496 +0000
+++ b/rtl/iommu_cfg_port.sv	2026-12-25 15:37:36.556318978 +0000
@@ -97,12 +97,13 @@
   assign select_core = access_address[13:4] == 10'h004 && access_index <= 4'd11 && access_index != 4'd2 && access_index != 4'd3;
 
   // Refuse commands that need all strobes, and INV_CMD without exactly one valid bit
+  // (bit 2, invalidate all, added in release 1.2)
   always_comb begin
     command_refused = 1'b0;
     if (access_write && (access_index == INDEX_TABLE_COMMAND || access_index == INDEX_INVALIDATE_COMMAND) && write_strobe != 4'hf) begin
       command_refused = 1'b1;
     end
-    if (access_write && access_index == INDEX_INVALIDATE_COMMAND && write_data != 32'd1 && write_data != 32'd2) begin
+    if (access_write && access_index == INDEX_INVALIDATE_COMMAND && write_data != 32'd1 && write_data != 32'd2 && write_data != 32'd4) begin
       command_refused = 1'b1;
     end
   end
@@ -114,7 +115,8 @@
       local_read_data = 32'h494f_4d55;
     end
     if (select_config) begin
-      local_read_data = {12'd0, 4'd8, 1'b0, 7'd64, 2'd0, config_miss_contexts};
+      // CONFIG[20]: invalidate all is implemented (release 1.2)
+      local_read_data = {11'd0, 1'b1, 4'd8, 1'b0, 7'd64, 2'd0, config_miss_contexts};
     end
     if (select_core_reset) begin
       local_read_data = {31'd0, !core_reset_n};
diff -ru a/rtl/iommu_inval.sv b/rtl/iommu_inval.sv
--- a/rtl/iommu_inval.sv	2026-12-25 15:37:32.925767543 +0000
+++ b/rtl/iommu_inval.sv	2026-12-25 15:37:43.468204505 +0000
@@ -14,6 +14,7 @@
   // commands
   input  logic        invalidate_valid,
   input  logic        invalidate_by_page,
+  input  logic        invalidate_all,
   input  logic [7:0]  invalidate_endpoint,
   input  logic [43:0] invalidate_page,
   output logic        invalidate_accept,
@@ -33,6 +34,7 @@
   output logic [7:0]  endpoint,
   output logic [43:0] page,
   output logic        by_page,
+  output logic        match_all,
 
   // context marking
   output logic        mark_endpoint,
@@ -95,17 +97,25 @@
 
   always_ff @(posedge clk) begin
     if (state == IDLE && descriptor_write_grant) begin
-      endpoint <= descriptor_endpoint;
-      page     <= invalidate_page;
-      by_page  <= 1'b0;
+      endpoint  <= descriptor_endpoint;
+      page      <= invalidate_page;
+      by_page   <= 1'b0;
+      match_all <= 1'b0;
     end
     else if (invalidate_accept) begin
-      endpoint <= invalidate_endpoint;
-      page     <= invalidate_page;
-      by_page  <= invalidate_by_page;
+      endpoint  <= invalidate_endpoint;
+      page      <= invalidate_page;
+      by_page   <= invalidate_by_page;
+      match_all <= invalidate_all;
     end
   end
 
+  // Invalidate all (INV_CMD bit 2, release 1.2) runs the sequence of an
+  // invalidation by endpoint with match_all set: every endpoint comparison
+  // of the context marks, the sweep's way clears and the walk-cache blocks
+  // then matches. invalidate_all is bit 2 of the command word that the port
+  // holds until the acknowledge, which comes in the accept cycle.
+
   // sequence the invalidation
   assign last_step = by_page | (step_count == 8'd255);
   assign settled   = ~step_in_flight & ~walk_clear_pending & ~stale_busy;
diff -ru a/rtl/iommu_lookup.sv b/rtl/iommu_lookup.sv
--- a/rtl/iommu_lookup.sv	2026-12-25 15:37:32.925815774 +0000
+++ b/rtl/iommu_lookup.sv	2026-12-25 15:37:43.468986232 +0000
@@ -43,6 +43,7 @@
   input  logic [7:0]               invalidate_endpoint,
   input  logic [43:0]              invalidate_page,
   input  logic                     invalidate_by_page,
+  input  logic                     invalidate_all,
   input  logic                     invalidate_busy,
   input  logic                     drain_snapshot,
   output logic                     drain_pending,
@@ -352,7 +353,7 @@
   for (genvar way = 0; way < 4; way++) begin : g_way
     assign way_page_equal[way]       = way_read_data[way][43:8] == p1_addr[55:20];
     assign way_endpoint_equal[way]   = way_read_data[way][7:0] == lookup_endpoint;
-    assign way_invalidate_equal[way] = way_read_data[way][7:0] == invalidate_endpoint;
+    assign way_invalidate_equal[way] = (way_read_data[way][7:0] == invalidate_endpoint) | invalidate_all;
   end
 
   assign set_index = p1_set;
diff -ru a/rtl/iommu_miss.sv b/rtl/iommu_miss.sv
--- a/rtl/iommu_miss.sv	2026-12-25 15:37:32.925880315 +0000
+++ b/rtl/iommu_miss.sv	2026-12-25 15:37:43.469563094 +0000
@@ -55,6 +55,7 @@
 
   // invalidation
   input  logic [7:0]                     invalidate_endpoint,
+  input  logic                           invalidate_all,
   input  logic                           mark_endpoint,
   input  logic                           mark_region,
   output logic                           stale_busy,
@@ -115,7 +116,7 @@
     assign answered = result_valid & (result_context == 5'(context_number));
     assign finished = done_valid & (done_context == 5'(context_number));
     assign filled   = fill_grant & staged_select[context_number];
-    assign marked   = (state != FREE) & (endpoint == invalidate_endpoint) & (mark_endpoint | (mark_region & page_match));
+    assign marked   = (state != FREE) & ((endpoint == invalidate_endpoint) | invalidate_all) & (mark_endpoint | (mark_region & page_match));
 
     // A request in P1 that follows the request in P2 merges into its
     // context even when P2 releases that context in the same cycle. The
diff -ru a/rtl/iommu_walk.sv b/rtl/iommu_walk.sv
--- a/rtl/iommu_walk.sv	2026-12-25 15:37:32.926322514 +0000
+++ b/rtl/iommu_walk.sv	2026-12-25 15:37:43.470681291 +0000
@@ -29,6 +29,7 @@
   // invalidation
   input  logic                           block_valid,
   input  logic [7:0]                     block_endpoint,
+  input  logic                           block_all,
   input  logic                           clear_valid,
   input  logic                           clear_all,
   input  logic [6:0]                     clear_set,
@@ -215,7 +216,7 @@
   logic access_blocked;
   logic cache_read;
 
-  assign access_blocked = block_valid && (block_endpoint == access_endpoint);
+  assign access_blocked = block_valid && ((block_endpoint == access_endpoint) || block_all);
   assign cache_read     = access_valid && (access_is_fill || ((access_level != 3'd0) && !access_blocked));
 
   always_ff @(posedge clk) begin
@@ -275,7 +276,7 @@
   logic update_blocked;
   logic fill_write;
 
-  assign update_blocked = block_valid && (block_endpoint == update_endpoint);
+  assign update_blocked = block_valid && ((block_endpoint == update_endpoint) || block_all);
   assign fill_write     = update_valid && update_is_fill && update_fits && !update_blocked;
 
   logic        cache_hit;
