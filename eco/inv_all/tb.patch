diff -ruN a/tb/iommu_model.sv b/tb/iommu_model.sv
--- a/tb/iommu_model.sv	2026-12-25 15:44:10.654457655 +0000
+++ b/tb/iommu_model.sv	2026-12-25 15:48:49.108938941 +0000
@@ -62,6 +62,7 @@
 
   typedef struct {
     bit          by_page;
+    bit          every_endpoint;
     logic [7:0]  endpoint;
     logic [43:0] page;
     int          memory_version;
@@ -480,6 +481,7 @@
                                                input int version, input int descriptor_index);
     invalidation_t invalidation;
     invalidation.by_page          = by_page;
+    invalidation.every_endpoint   = 0;
     invalidation.endpoint         = endpoint[7:0];
     invalidation.page             = page;
     invalidation.memory_version   = version;
@@ -488,6 +490,19 @@
     invalidations_open.push_back(invalidation);
   endfunction
 
+  // Register an invalidation of every endpoint at its B response
+  function automatic void invalidation_all_started(input int version);
+    invalidation_t invalidation;
+    invalidation.by_page          = 0;
+    invalidation.every_endpoint   = 1;
+    invalidation.endpoint         = '0;
+    invalidation.page             = '0;
+    invalidation.memory_version   = version;
+    invalidation.descriptor_index = -1;
+    invalidation.registered_edge  = edge_now;
+    invalidations_open.push_back(invalidation);
+  endfunction
+
   // Apply the invalidations when INV_BUSY reads 0
   function automatic void invalidations_clean(input longint read_address_edge);
     invalidation_t   kept[$];
@@ -497,7 +512,11 @@
         kept.push_back(invalidations_open[position]);
         continue;
       end
-      if (invalidations_open[position].by_page) begin
+      if (invalidations_open[position].every_endpoint) begin
+        if (memory_floor_global < invalidations_open[position].memory_version)
+          memory_floor_global = invalidations_open[position].memory_version;
+      end
+      else if (invalidations_open[position].by_page) begin
         key = {12'h0, invalidations_open[position].endpoint, invalidations_open[position].page};
         if (!memory_floor_page.exists(key) || memory_floor_page[key] < invalidations_open[position].memory_version)
           memory_floor_page[key] = invalidations_open[position].memory_version;
diff -ruN a/tb/iommu_tb.sv b/tb/iommu_tb.sv
--- a/tb/iommu_tb.sv	2026-12-25 15:44:10.654514432 +0000
+++ b/tb/iommu_tb.sv	2026-12-25 16:56:25.657197882 +0000
@@ -976,6 +976,26 @@
     wait_not_busy(6000);
   endtask
 
+  // Invalidate all through INV_CMD bit 2. INV_ENDPOINT is written first unless the endpoint is negative, so
+  // that a command that still compares it against the endpoints shows up.
+  task automatic invalidate_all(input int endpoint, input bit may_be_busy, output logic [1:0] response);
+    bit dropped;
+    int version;
+    if (endpoint >= 0)
+      write_register(REG_INV_ENDPOINT, 32'(endpoint));
+    version = memory_version;
+    lite_write(REG_INV_CMD, 32'h4, 4'hf, response, dropped);
+    if (dropped)
+      fail("invalidate-all write was dropped");
+    else if (response != RESP_OKAY && !(response == RESP_SLVERR && (may_be_busy || busy_possible)))
+      fail($sformatf("invalidate all (INV_ENDPOINT %s) answered %s",
+                     endpoint < 0 ? "as left" : $sformatf("%h", endpoint), response_name(response)));
+    if (!dropped && response == RESP_OKAY) begin
+      invalidation_all_started(version);
+      busy_possible = 1;
+    end
+  endtask
+
   //--------------------------------------------------------------------------
   // Environment
 
@@ -1432,7 +1452,7 @@
     check_register(REG_ID, 32'hffff_ffff, 32'h494f_4d55);
     read_register(REG_CONFIG, value);
     if (value[5:0] < 16 || value[5:0] > 32 || value[14:8] != 7'd64 || value[19:16] != 4'd8 ||
-        value[7:6] != 0 || value[15] != 0 || value[31:20] != 0)
+        value[7:6] != 0 || value[15] != 0 || value[20] != 1'b1 || value[31:21] != 0)
       fail($sformatf("CONFIG reads %h", value));
     config_miss_contexts = int'(value[5:0]);
     check_register(REG_CORE_RESET, 32'hffff_ffff, 32'h0);
@@ -2296,6 +2316,10 @@
     end
   endfunction
 
+  // INV_CMD words that must be refused, besides 0 and 3
+  logic [31:0] refused_words[$] = '{32'h5, 32'h6, 32'h7, 32'h8, 32'h14, 32'h104, 32'h8000_0004, 32'h0001_0002,
+                                    32'h0000_0081, 32'hffff_ffff};
+
   task automatic register_map_checks();
     logic [31:0] data;
     logic [1:0]  response;
@@ -2343,6 +2367,10 @@
     expect_write(REG_INV_CMD, 32'h0, 4'hf, RESP_SLVERR);
     expect_write(REG_INV_CMD, 32'h3, 4'hf, RESP_SLVERR);
     expect_write(REG_INV_CMD, 32'h1, 4'b0111, RESP_SLVERR);
+    foreach (refused_words[index])
+      expect_write(REG_INV_CMD, refused_words[index], 4'hf, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h4, 4'b0111, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h4, 4'b1110, RESP_SLVERR);
     check_status_idle();
     write_routing(8'h0b, 32'h8000_0123);
     check_register(REG_TABLE_CMD, 32'h0000_03ff, {22'h0, 1'b1, 1'b0, 8'h0b});
@@ -2352,7 +2380,7 @@
     // A read and a write at once
     fork
       write_register(REG_TABLE_DATA0 + 8, 32'h7777_8888);
-      check_register(REG_CONFIG, 32'h000f_7f3f, {12'h0, 4'd8, 1'b0, 7'd64, 2'b0, 6'(config_miss_contexts)});
+      check_register(REG_CONFIG, 32'hffff_ffff, {11'h0, 1'b1, 4'd8, 1'b0, 7'd64, 2'b0, 6'(config_miss_contexts)});
     join
     check_register(REG_TABLE_DATA0 + 8, 32'hffff_ffff, 32'h7777_8888);
   endtask
@@ -2535,6 +2563,393 @@
       end
     join
     drain(8000);
+
+    invalidate_all_cases();
+  endtask
+
+  // Invalidate all
+
+  logic [43:0] sample_pages[ENDPOINTS][$];
+
+  // Pick cached pages of every endpoint, spread over its window pages, at most two to a set
+  function automatic void sample_pages_build(input int count);
+    int          size;
+    logic [43:0] page;
+    for (int k = 0; k < ENDPOINTS; k++) begin
+      sample_pages[k].delete();
+      size = window_pages[k].size();
+      for (int index = 0; index < count && size > 0; index++) begin
+        page = window_pages[k][index * size / count];
+        if (!in_list(sample_pages[k], page))
+          sample_pages[k].push_back(page);
+      end
+    end
+  endfunction
+
+  // Send every sample page outside one endpoint and require a hit with no read
+  task automatic sample_hits(input int skipped, input string what);
+    int pages = 0;
+    memory.clear_counts();
+    for (int k = 0; k < ENDPOINTS; k++)
+      if (k != skipped)
+        foreach (sample_pages[k][position]) begin
+          paced_send(page_request(k, sample_pages[k][position], 12'h0, 12'd64, 0), 1, 3);
+          pages++;
+        end
+    drain(8000);
+    step_cycles(4);
+    if (memory.read_count != 0)
+      fail($sformatf("%s: %0d cached pages made %0d reads", what, pages, memory.read_count));
+    else
+      progress($sformatf("%s: %0d cached pages hit", what, pages));
+  endtask
+
+  task automatic sample_warm();
+    for (int k = 0; k < ENDPOINTS; k++)
+      foreach (sample_pages[k][position])
+        paced_send(page_request(k, sample_pages[k][position], 12'h0, 12'd64, 0), -1, 3);
+    drain(20000);
+    sample_hits(-1, "sample pages warmed");
+  endtask
+
+  // Send every sample page alone. Each must read its leaf TCE again, and the first page of each region must
+  // read every level, because the walk cache was cleared.
+  task automatic sample_fetched_again(input string what);
+    longint unsigned regions[$];
+    longint unsigned region;
+    longint unsigned block;
+    logic [43:0]     page;
+    int              depth;
+    int              pages = 0;
+    int              firsts = 0;
+    int              wrong = 0;
+    bit              first;
+    for (int k = 0; k < ENDPOINTS; k++) begin
+      depth = int'(setup_descriptor[k].depth);
+      foreach (sample_pages[k][position]) begin
+        page   = sample_pages[k][position];
+        region = {12'h0, 8'(k), page[43:9]};
+        first  = depth > 1;
+        foreach (regions[index])
+          if (regions[index] == region)
+            first = 0;
+        regions.push_back(region);
+        block = leaf_block(k, page);
+        memory.clear_counts();
+        send(page_request(k, page, 12'h40, 12'd64, 1));
+        drain(4000);
+        step_cycles(4);
+        pages++;
+        firsts += first;
+        if (memory.reads_of_block(block) != 1 || (first && memory.read_count != depth)) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("%s: page %h of endpoint %h made %0d reads, %0d of its leaf TCE, expected %s", what, page,
+                           endpoint_id[k], memory.read_count, memory.reads_of_block(block),
+                           first ? $sformatf("%0d as the first of its region", depth) : "one leaf read"));
+        end
+      end
+    end
+    if (wrong > 3)
+      fail($sformatf("%s: %0d more pages with wrong read counts", what, wrong - 3));
+    progress($sformatf("%s: %0d pages walked again, %0d of them from the root", what, pages, firsts));
+  endtask
+
+  // Keep INV_BUSY at 1 with hits waiting at the response port
+  task automatic hold_responses();
+    rsp_ready_percent = 0;
+    for (int index = 0; index < 4; index++)
+      send(page_request(0, sample_pages[0][index % sample_pages[0].size()], 12'(64 * index), 12'd64, 0));
+    step_cycles(20);
+  endtask
+
+  task automatic release_responses();
+    rsp_ready_percent = 100;
+    wait_not_busy(6000);
+    drain(4000);
+  endtask
+
+  // Words with bit 2 and another bit, and words without all strobes, change nothing
+  task automatic refused_words_keep_hits();
+    logic [43:0] page = sample_pages[2][0];
+    write_register(REG_INV_ENDPOINT, 32'h99);
+    write_register(REG_INV_PAGE_LO, page[31:0]);
+    write_register(REG_INV_PAGE_HI, {20'h0, page[43:32]});
+    foreach (refused_words[index])
+      expect_write(REG_INV_CMD, refused_words[index], 4'hf, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h4, 4'b0111, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h4, 4'b1011, RESP_SLVERR);
+    check_status_idle();
+    sample_hits(-1, "refused INV_CMD words");
+  endtask
+
+  // Second commands while invalidate all runs, then invalidate all while each other kind runs
+  task automatic refused_while_busy();
+    logic [1:0]  response;
+    logic [31:0] value;
+    descriptor_t changed;
+    string       kinds[3] = '{"by page", "by endpoint", "of a descriptor write"};
+
+    hold_responses();
+    invalidate_all(8'h99, 0, response);
+    expect_write(REG_INV_CMD, 32'h1, 4'hf, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h2, 4'hf, RESP_SLVERR);
+    expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
+    changed = setup_descriptor[3];
+    changed.key_mask = 16'h0;
+    write_descriptor(endpoint_id[3], encode_descriptor(changed), 1, response);
+    if (response != RESP_SLVERR)
+      fail("descriptor write during invalidate all was not refused");
+    check_table(1, endpoint_id[3]);
+    read_status(value);
+    if (!value[1])
+      fail("INV_BUSY reads 0 while hits wait behind invalidate all");
+    release_responses();
+
+    for (int kind = 0; kind < 3; kind++) begin
+      sample_warm();
+      hold_responses();
+      case (kind)
+        0: invalidate(1, endpoint_id[1], sample_pages[1][0], 0, response);
+        1: invalidate(0, endpoint_id[2], '0, 0, response);
+        2: write_descriptor(endpoint_id[3], encode_descriptor(setup_descriptor[3]), 0, response);
+      endcase
+      expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
+      read_status(value);
+      if (!value[1])
+        fail($sformatf("INV_BUSY reads 0 while hits wait behind an invalidation %s", kinds[kind]));
+      release_responses();
+      sample_hits(kind + 1, $sformatf("invalidate all refused during an invalidation %s", kinds[kind]));
+    end
+  endtask
+
+  // Block of the TCE that a walk reads at one level
+  function automatic longint unsigned level_block(input int k, input logic [43:0] page, input int level);
+    logic [39:0] table_page = setup_descriptor[k].base;
+    logic [63:0] entry;
+    for (int upper = int'(setup_descriptor[k].depth) - 1; upper > level; upper--) begin
+      entry = memory_get(tce_address(table_page, page, upper));
+      table_page = entry[51:12];
+    end
+    return longint'(tce_address(table_page, page, level) >> 5);
+  endfunction
+
+  // A region of endpoint k without tables, in one walk-cache set or in any when the set is negative
+  function automatic logic [43:0] empty_region(input int k, input int walk_set);
+    logic [43:0] region;
+    do begin
+      region = random_region_page(k);
+      if (walk_set >= 0)
+        region[15:9] = 7'(walk_set);
+    end while (leaf_table(k, region) != 0);
+    return region;
+  endfunction
+
+  // Walk a moved region across invalidate all. The three pages of a fresh region sit in cache sets below 24,
+  // which the sweep has passed when a walk ends. Variant 0 holds the leaf read of a walk that has read the old
+  // upper level until the sweep runs, and the stale context must fill nothing. Variant 1 holds the level-1 read
+  // instead, and the stale walk must not fill the walk cache. In variant 2 the walk cache holds the old leaf
+  // table, and a walk that starts right after the command must not read it.
+  task automatic walk_across_all(input int k, input int variant, input int endpoint);
+    int              depth = int'(setup_descriptor[k].depth);
+    logic [43:0]     region;
+    logic [43:0]     pages[3];
+    longint unsigned block;
+    logic [31:0]     value;
+    logic [1:0]      response;
+
+    region = empty_region(k, variant == 2 ? 127 - int'(random_below(24)) : -1);
+    for (int index = 0; index < 3; index++) begin
+      pages[index] = region | 44'(8 * index + random_below(8));
+      add_mapping(k, pages[index], 2'b11);
+    end
+
+    // Start the walk, move the region, invalidate all
+    if (variant < 2) begin
+      block = variant == 0 ? leaf_block(k, pages[0]) : level_block(k, pages[0], 1);
+      memory.hold_block(block);
+      for (int index = 0; index < 3; index++)
+        send(page_request(k, pages[0], 12'(64 * index), 12'd64, index[0]));
+      wait_address(block, 2000);
+      step_cycles(6);
+      remap_region(k, pages[0]);
+      invalidate_all(endpoint, 0, response);
+      memory.release_block(block, edge_now + 60 + random_below(120));
+      read_status(value);
+      if (!value[1])
+        fail("INV_BUSY reads 0 while a walk of a stale context is held");
+    end
+    else begin
+      walk_alone(k, pages[0], depth, "first walk of a region");
+      remap_region(k, pages[0]);
+      invalidate_all(endpoint, 0, response);
+      walk_alone(k, pages[1], depth, "walk that starts right after invalidate all");
+      read_status(value);
+      if (!value[1])
+        fail("invalidate all ended before a walk that started with it");
+    end
+    wait_not_busy(6000);
+    drain(4000);
+    memory.forget_blocks();
+
+    // The next walk of the region reads every level
+    walk_alone(k, pages[variant == 0 ? 0 : 2], depth,
+               variant == 0 ? "page of a stale walk after invalidate all" : "next walk of the region after invalidate all");
+
+    // A page walked during the command carries the new translation
+    if (variant == 2) begin
+      send(page_request(k, pages[1], 12'h100, 12'd64, 0));
+      drain(4000);
+    end
+  endtask
+
+  // Invalidate all among traffic, with misses of several endpoints open, walks in flight and tables moved
+  task automatic invalidate_all_in_traffic(input int round);
+    logic [43:0] page;
+    logic [43:0] moved[$];
+    int          moved_endpoint[$];
+    logic [1:0]  response;
+    int          k;
+    fork
+      background_traffic(500, 4);
+      begin
+        step_cycles(100 + random_below(100));
+
+        // Open misses of several endpoints
+        for (k = 1; k < ENDPOINTS - 1; k++) begin
+          page = fresh_page(k, 2'b11);
+          send(page_request(k, page, 12'h0, 12'd64, 0));
+          send(page_request(k, page, 12'h40, 12'd64, 1));
+        end
+
+        // Move cached pages and one region without invalidating them
+        for (int index = 0; index < 6; index++) begin
+          k    = random_below(ENDPOINTS - 1);
+          page = pick_page(hit_pages[k]);
+          memory_change(tce_address(leaf_table(k, page), page, 0), tce(random_real_page(), 2'b11));
+          moved.push_back(page);
+          moved_endpoint.push_back(k);
+        end
+        k    = 1 + random_below(ENDPOINTS - 2);
+        page = pick_page(hit_pages[k]);
+        remap_region(k, page);
+        moved.push_back(page);
+        moved_endpoint.push_back(k);
+
+        step_cycles(random_below(16));
+        invalidate_all(round % 2 == 0 ? 8'h99 : endpoint_id[random_below(ENDPOINTS)], 0, response);
+        foreach (moved[index])
+          send(page_request(moved_endpoint[index], moved[index], 12'h80, 12'd64, 0));
+        wait_not_busy(8000);
+        foreach (moved[index])
+          send(page_request(moved_endpoint[index], moved[index], 12'hc0, 12'd64, 1));
+      end
+    join
+    drain(8000);
+  endtask
+
+  // Invalidate-all cases of the invalidate run
+  task automatic invalidate_all_cases();
+    logic [1:0]  response;
+    logic [31:0] value;
+    int          k;
+    int          endpoint;
+    string       walk_cases[3] = '{"leaf read held across the command", "level-1 read held across the command",
+                                   "walk started with the command"};
+    memory.latency_min  = 6;
+    memory.latency_max  = 30;
+    rsp_ready_percent   = 100;
+    request_gap_percent = 0;
+    sample_pages_build(4);
+    sample_warm();
+
+    progress("invalidate all: refused INV_CMD words keep every translation");
+    refused_words_keep_hits();
+
+    progress("invalidate all: second commands and descriptor writes refused while it runs");
+    refused_while_busy();
+
+    progress("invalidate all: every earlier translation fetched again");
+    sample_warm();
+    invalidate_all(8'h99, 0, response);
+    read_status(value);
+    if (!value[1])
+      fail("INV_BUSY reads 0 right after invalidate all started");
+    wait_not_busy(6000);
+    sample_fetched_again("after invalidate all");
+
+    progress("invalidate all: walks of moved regions across the command");
+    for (int round = 0; round < 12; round++) begin
+      k        = 1 + round % 6;
+      endpoint = round % 4 == 3 ? endpoint_id[k] : 8'h99;
+      progress($sformatf("endpoint %h, %s, INV_ENDPOINT %h", endpoint_id[k], walk_cases[round % 3], endpoint));
+      walk_across_all(k, round % 3, endpoint);
+    end
+
+    progress("invalidate all: among traffic with open misses of several endpoints");
+    memory.latency_min = 20;
+    memory.latency_max = 120;
+    rsp_ready_percent  = 85;
+    for (int round = 0; round < 4; round++) begin
+      invalidate_all_in_traffic(round);
+      progress($sformatf("round %0d done, %0d responses so far", round, responses_total));
+    end
+    rsp_ready_percent  = 100;
+  endtask
+
+  // Invalidate all right after each reset and during its sweep
+  task automatic invalidate_all_resets();
+    logic [1:0]  response;
+    logic [31:0] value;
+    memory.latency_min  = 4;
+    memory.latency_max  = 16;
+    rsp_ready_percent   = 100;
+    request_gap_percent = 0;
+    sample_pages_build(4);
+
+    progress("invalidate all in the first cycle after a core reset");
+    sample_warm();
+    hold_core_reset(4);
+    expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
+    wait_ready(2000);
+    check_status_idle();
+    read_identity();
+    program_tables();
+
+    progress("invalidate all in the first cycle after a cfg reset");
+    sample_warm();
+    hold_cfg_reset(2);
+    invalidate_all(-1, 0, response);
+    wait_not_busy(6000);
+    sample_fetched_again("invalidate all right after a cfg reset");
+
+    progress("core reset during the invalidate-all sweep");
+    sample_warm();
+    invalidate_all(8'h99, 0, response);
+    read_status(value);
+    if (!value[1])
+      fail("INV_BUSY reads 0 right after invalidate all started");
+    step_cycles(random_below(150));
+    hold_core_reset(4);
+    wait_ready(2000);
+    check_status_idle();
+    read_identity();
+    program_tables();
+    sample_warm();
+    invalidate_idle(0, endpoint_id[1], '0);
+    sample_hits(1, "endpoint invalidation after a core reset during invalidate all");
+
+    progress("cfg reset during the invalidate-all sweep");
+    sample_warm();
+    invalidate_all(8'h99, 0, response);
+    read_status(value);
+    if (!value[1])
+      fail("INV_BUSY reads 0 right after invalidate all started");
+    step_cycles(random_below(150));
+    hold_cfg_reset(2);
+    read_identity();
+    wait_not_busy(6000);
+    sample_fetched_again("cfg reset during invalidate all");
   endtask
 
   // 8. Resets
@@ -2595,7 +3010,7 @@
     step_cycles(6);
     check_register(REG_CORE_RESET, 32'hffff_ffff, 32'h1);
     check_register(REG_ID, 32'hffff_ffff, 32'h494f_4d55);
-    check_register(REG_CONFIG, 32'h0000_003f, 32'(config_miss_contexts));
+    check_register(REG_CONFIG, 32'h0010_003f, 32'h0010_0000 | 32'(config_miss_contexts));
     expect_read(REG_STATUS, RESP_SLVERR, value);
     expect_read(REG_TABLE_DATA0, RESP_SLVERR, value);
     expect_write(REG_TABLE_DATA0, 32'h1, 4'hf, RESP_SLVERR);
@@ -2625,6 +3040,12 @@
     progress("reset in test mode, clocked by scan_clk alone");
     test_mode_reset();
 
+    invalidate_all_resets();
+    rsp_ready_percent   = 80;
+    request_gap_percent = 10;
+    memory.latency_min  = 6;
+    memory.latency_max  = 60;
+
     progress("traffic after the resets");
     background_traffic(600, 4);
     drain(20000);
@@ -3405,7 +3826,7 @@
       "overload":     begin max_edges = 60000; test_overload(); end
       "tables":       begin max_edges = 160000; test_tables(); end
       "answers":      begin max_edges = 30000; test_answers(); end
-      "invalidate":   begin max_edges = 60000; test_invalidate(); end
+      "invalidate":   begin max_edges = 90000; test_invalidate(); end
       "resets":       begin max_edges = 60000; test_resets(); end
       "backpressure": begin max_edges = 30000; test_backpressure(); end
       "faults":       begin max_edges = 40000; test_faults(); end
diff -ruN a/tb/iommu_tb_memory.sv b/tb/iommu_tb_memory.sv
--- a/tb/iommu_tb_memory.sv	2026-12-25 15:44:10.654602547 +0000
+++ b/tb/iommu_tb_memory.sv	2026-12-25 15:51:11.927626905 +0000
@@ -97,6 +97,10 @@
     return total;
   endfunction
 
+  function automatic int reads_of_block(input longint unsigned block);
+    return block_reads.exists(block) ? block_reads[block] : 0;
+  endfunction
+
   function automatic int ids_seen();
     int total = 0;
     for (int index = 0; index < 32; index++)
