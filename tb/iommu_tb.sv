// Autunite-IOMMU testbench

`timescale 1ns/1ps

module iommu_tb;
  import iommu_model::*;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h000;
  localparam logic [15:0] REG_CONFIG       = 16'h004;
  localparam logic [15:0] REG_CORE_RESET   = 16'h008;
  localparam logic [15:0] REG_STATUS       = 16'h100;
  localparam logic [15:0] REG_TABLE_CMD    = 16'h104;
  localparam logic [15:0] REG_TABLE_DATA0  = 16'h110;
  localparam logic [15:0] REG_INV_PAGE_LO  = 16'h120;
  localparam logic [15:0] REG_INV_PAGE_HI  = 16'h124;
  localparam logic [15:0] REG_INV_ENDPOINT = 16'h128;
  localparam logic [15:0] REG_INV_CMD      = 16'h12c;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int ENDPOINTS = 8;

  // Ports of the design
  logic         core_clk;
  logic         cfg_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_addr;
  logic [15:0]  req_rid;
  logic [7:0]   req_tag;
  logic [11:0]  req_len;
  logic         req_write;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [51:0]  rsp_addr;
  logic [7:0]   rsp_tag;
  logic [2:0]   rsp_status;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [4:0]   m_axi_arid;
  logic [51:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic [3:0]   m_axi_arregion;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [4:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  iommu dut (.*);

  iommu_tb_memory memory (
    .clk      (core_clk),
    .reset_n  (core_rst_n),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arlock   (m_axi_arlock),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arqos    (m_axi_arqos),
    .arregion (m_axi_arregion),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast)
  );

  //--------------------------------------------------------------------------
  // Random numbers

  logic [63:0] random_state = 64'h1234_5678_9abc_def1;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    logic [63:0] value = random64();
    return limit == 0 ? 0 : int'(value % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard state

  typedef struct {
    request_t request;
    bit       auto_tag;
    bit       in_window;
    int       expect_hit;
  } stimulus_t;

  typedef struct {
    request_t request;
    longint   request_edge;
    longint   ready_mark;
    bit       in_window;
    int       expect_hit;
  } outstanding_t;

  stimulus_t    send_queue[$];
  stimulus_t    current;
  bit           current_valid = 0;
  bit           request_fired = 0;
  bit           driver_flush = 0;
  bit           present_in_reset = 0;
  int           request_gap_percent = 0;
  int           rsp_ready_percent = 100;
  int           tag_users[256];
  int           next_tag = 0;

  outstanding_t outstanding[longint];
  longint       tag_serials[256][$];
  longint       next_serial = 0;
  longint       ready_cycles = 0;
  int           response_limit = 3000;

  // Last handshakes of each tag, for the directed cases
  longint       tag_request_edge[256];
  longint       tag_response_edge[256];
  int           tag_response_count[256];
  logic [2:0]   tag_response_status[256];
  logic [51:0]  tag_response_addr[256];

  // Counts
  longint       requests_total = 0;
  longint       responses_total = 0;
  longint       status_counts[8];
  longint       dropped_total = 0;
  longint       intake_full_cycles = 0;
  int           latency_max_seen = 0;

  // Answer-bound step, bound 0 when not timed
  int           answer_bound = 0;
  int           answer_longest = 0;
  longint       answer_longest_request = -1;
  int           answers_late = 0;
  longint       answer_late_first = -1;
  longint       answer_late_last = -1;
  longint       answer_first_serial = 0;

  // Hit window figures
  longint       window_count = 0;
  longint       window_first_edge = -1;
  longint       window_last_edge = -1;
  longint       window_last_serial = -1;
  int           window_latency = 0;

  // Reset tracking of the core ports
  bit           core_reset_seen = 0;
  bit           core_reset_previous = 0;
  bit           sweep_pending = 0;
  longint       release_edge = -1;
  longint       ready_rise_cycles = -1;
  bit           held_response = 0;
  logic [51:0]  held_addr;
  logic [7:0]   held_tag;
  logic [2:0]   held_status;
  longint       core_reset_count = 0;

  //--------------------------------------------------------------------------
  // AXI4-Lite manager state

  bit           lite_write_active = 0;
  bit           lite_write_finished = 0;
  bit           lite_write_dropped = 0;
  bit           lite_write_presented = 0;
  bit           lite_aw_done = 0;
  bit           lite_w_done = 0;
  int           lite_w_delay = 0;
  logic [15:0]  lite_awaddr;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic [1:0]   lite_bresp;
  longint       lite_aw_edge = -1;
  longint       lite_w_edge = -1;
  longint       lite_b_edge = -1;
  int           lite_w_delay_max = 2;

  bit           lite_read_active = 0;
  bit           lite_read_finished = 0;
  bit           lite_read_dropped = 0;
  bit           lite_read_presented = 0;
  bit           lite_ar_done = 0;
  logic [15:0]  lite_araddr;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  longint       lite_ar_edge = -1;

  int           lite_bready_percent = 100;
  int           lite_rready_percent = 100;
  int           lite_timeout = 4000;

  bit           cfg_reset_seen = 0;
  bit           cfg_reset_previous = 0;
  bit           held_b = 0;
  logic [1:0]   held_bresp;
  bit           held_r = 0;
  logic [31:0]  held_rdata;
  logic [1:0]   held_rresp;

  // Register values the bench knows
  logic [9:0]   table_cmd_value;
  bit           table_cmd_known = 0;
  bit           busy_possible = 0;

  //--------------------------------------------------------------------------
  // Environment

  descriptor_t  setup_descriptor[ENDPOINTS];
  int           endpoint_id[ENDPOINTS];
  logic [39:0]  next_table_page[ENDPOINTS];
  logic [43:0]  mapped_pages[ENDPOINTS][$];
  logic [43:0]  hit_pages[ENDPOINTS][$];
  logic [43:0]  unmapped_pages[ENDPOINTS][$];
  logic [43:0]  window_pages[ENDPOINTS][$];
  int           endpoint_buses[ENDPOINTS][$];
  logic [31:0]  setup_routing[256];
  bit           routing_used[256];

  string        test_name;
  longint       seed_value;
  longint       max_edges = 200000;

  //--------------------------------------------------------------------------
  // Clocks

  localparam real SCAN_PERIOD_NS = 10.0;

  bit functional_clocks_held = 0;
  bit functional_clocks_stopped = 0;

  // Stop both functional clocks low, so that test_mode can switch the multiplexers without an edge. The stop
  // waits for a core edge at which cfg_clk would rise, which leaves cfg_clk low as well.
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    clock_period_ns = period;
    core_clk = 0;
    cfg_clk  = 0;
    scan_clk = 0;
    forever begin
      #(clock_period_ns / 2.0);
      if (functional_clocks_held && !cfg_clk)
        functional_clocks_stopped = 1;
      else begin
        functional_clocks_stopped = 0;
        core_clk = 1;
        cfg_clk  = !cfg_clk;
      end
      #(clock_period_ns / 2.0);
      core_clk = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Core ports, judged before each edge

  function automatic void handle_request(input longint edge_index);
    outstanding_t entry;
    entry.request.addr  = req_addr;
    entry.request.rid   = req_rid;
    entry.request.tag   = req_tag;
    entry.request.len   = req_len;
    entry.request.write = req_write;
    entry.request_edge  = edge_index;
    entry.ready_mark    = ready_cycles;
    entry.in_window     = current_valid && current.in_window;
    entry.expect_hit    = current_valid ? current.expect_hit : -1;
    if (!current_valid || req_addr != current.request.addr || req_tag != current.request.tag)
      fail("request handshake that the driver did not present");
    outstanding[next_serial] = entry;
    tag_serials[req_tag].push_back(next_serial);
    tag_request_edge[req_tag] = edge_index;
    next_serial++;
    requests_total++;
  endfunction

  function automatic void handle_response(input longint edge_index);
    string        expected;
    string        first_expected;
    int           matched = -1;
    longint       serial;
    outstanding_t entry;
    int           latency;

    tag_response_count[rsp_tag]++;
    tag_response_edge[rsp_tag]   = edge_index;
    tag_response_status[rsp_tag] = rsp_status;
    tag_response_addr[rsp_tag]   = rsp_addr;
    if (tag_serials[rsp_tag].size() == 0) begin
      fail($sformatf("response with tag %0d (status %s, addr %h) that no request waits for",
                     rsp_tag, status_name(rsp_status), rsp_addr));
      return;
    end
    foreach (tag_serials[rsp_tag][position]) begin
      serial = tag_serials[rsp_tag][position];
      if (response_allowed(outstanding[serial].request, outstanding[serial].request_edge, edge_index,
                           rsp_addr, rsp_status, expected)) begin
        matched = position;
        break;
      end
      if (position == 0)
        first_expected = expected;
    end
    if (matched < 0) begin
      serial = tag_serials[rsp_tag][0];
      entry  = outstanding[serial];
      fail($sformatf("tag %0d addr %h rid %h len %0d %s (sent at edge %0d): got %s/%h, allowed%s",
                     rsp_tag, entry.request.addr, entry.request.rid, entry.request.len,
                     entry.request.write ? "write" : "read", entry.request_edge,
                     status_name(rsp_status), rsp_addr, first_expected));
      matched = 0;
    end

    serial = tag_serials[rsp_tag][matched];
    entry  = outstanding[serial];
    tag_serials[rsp_tag].delete(matched);
    outstanding.delete(serial);
    tag_users[rsp_tag]--;
    responses_total++;
    status_counts[rsp_status]++;
    latency = int'(edge_index - entry.request_edge);
    if (latency > latency_max_seen)
      latency_max_seen = latency;

    // Hit or miss as the replacement model predicts
    if (entry.expect_hit == 1 && latency > 24)
      fail($sformatf("tag %0d addr %h should hit the translation cache but took %0d cycles", rsp_tag,
                     entry.request.addr, latency));
    if (entry.expect_hit == 0 && latency < 28)
      fail($sformatf("tag %0d addr %h should miss the translation cache but took %0d cycles", rsp_tag,
                     entry.request.addr, latency));

    // Answer bound
    if (answer_bound > 0) begin
      longint position = serial - answer_first_serial;
      if (latency > answer_longest) begin
        answer_longest         = latency;
        answer_longest_request = position;
      end
      if (latency > answer_bound) begin
        if (answers_late == 0)
          fail($sformatf("request %0d of the stream (tag %0d addr %h, sent at edge %0d) answered after %0d cycles, bound %0d",
                         position, rsp_tag, entry.request.addr, entry.request_edge, latency, answer_bound));
        if (answer_late_first < 0 || position < answer_late_first)
          answer_late_first = position;
        if (position > answer_late_last)
          answer_late_last = position;
        answers_late++;
      end
    end

    // Check the hit window
    if (entry.in_window) begin
      if (window_first_edge < 0)
        window_first_edge = edge_index;
      window_last_edge = edge_index;
      window_count++;
      if (latency > window_latency)
        window_latency = latency;
      if (serial < window_last_serial)
        fail($sformatf("hit tag %0d left before an earlier hit", rsp_tag));
      window_last_serial = serial;
    end
  endfunction

  function automatic void drop_outstanding();
    dropped_total += outstanding.num();
    outstanding.delete();
    for (int tag = 0; tag < 256; tag++) begin
      tag_serials[tag].delete();
      tag_users[tag] = 0;
    end
    driver_flush = 1;
  endfunction

  function automatic void sample_core(input longint edge_index);
    bit     reset_low = (core_rst_n == 1'b0);
    longint serial;

    if (core_reset_seen) begin
      // Outputs idle after a reset edge
      if (core_reset_previous) begin
        if (req_ready)
          fail("req_ready is 1 in the cycle after a core reset edge");
        if (rsp_valid)
          fail("rsp_valid is 1 in the cycle after a core reset edge");
      end
      else if (held_response && !(rsp_valid && rsp_addr == held_addr && rsp_tag == held_tag && rsp_status == held_status))
        fail($sformatf("response tag %0d %s/%h changed or fell before rsp_ready (now valid %0d tag %0d %s/%h)",
                       held_tag, status_name(held_status), held_addr, rsp_valid, rsp_tag,
                       status_name(rsp_status), rsp_addr));

      // Sweep length after the reset
      if (sweep_pending && !core_reset_previous && release_edge >= 0) begin
        if (req_ready) begin
          ready_rise_cycles = edge_index - release_edge;
          if (ready_rise_cycles < 256 || ready_rise_cycles > 260)
            fail($sformatf("req_ready rose %0d cycles after core_rst_n, not 256 to 260", ready_rise_cycles));
          else
            $display("[%0d] req_ready rose %0d cycles after core_rst_n", edge_index, ready_rise_cycles);
          sweep_pending = 0;
        end
        else if (edge_index - release_edge > 260) begin
          fail("req_ready did not rise within 260 cycles of core_rst_n");
          sweep_pending = 0;
        end
      end

      if (!sweep_pending && !reset_low && req_valid && !req_ready)
        intake_full_cycles++;
    end

    // Handshakes
    request_fired = 0;
    if (core_reset_seen && !core_reset_previous) begin
      if (rsp_valid && rsp_ready)
        handle_response(edge_index);
      if (req_valid && req_ready) begin
        handle_request(edge_index);
        request_fired = 1;
      end
    end
    if (rsp_ready)
      ready_cycles++;

    // Answer watchdog
    if (outstanding.first(serial) && ready_cycles - outstanding[serial].ready_mark > response_limit) begin
      fail($sformatf("tag %0d addr %h rid %h sent at edge %0d has no response after %0d cycles of rsp_ready",
                     outstanding[serial].request.tag, outstanding[serial].request.addr,
                     outstanding[serial].request.rid, outstanding[serial].request_edge, response_limit));
      tag_serials[outstanding[serial].request.tag].delete(0);
      outstanding.delete(serial);
    end

    // Drop every request and clear the tables at a reset edge
    if (reset_low) begin
      if (!core_reset_previous || !core_reset_seen) begin
        drop_outstanding();
        model_core_reset(edge_index);
        core_reset_count++;
        table_cmd_known = 0;
        busy_possible = 0;
      end
      core_reset_seen = 1;
      sweep_pending   = 1;
      release_edge    = -1;
    end
    else if (core_reset_previous)
      release_edge = edge_index;

    held_response       = core_reset_seen && rsp_valid && !rsp_ready && !reset_low;
    held_addr           = rsp_addr;
    held_tag            = rsp_tag;
    held_status         = rsp_status;
    core_reset_previous = reset_low;
  endfunction

  //--------------------------------------------------------------------------
  // Core ports, driven after each edge

  function automatic bit load_request();
    int tag;
    if (send_queue.size() == 0)
      return 0;
    if (send_queue[0].auto_tag) begin
      tag = -1;
      for (int step_count = 0; step_count < 256; step_count++)
        if (tag_users[(next_tag + step_count) % 256] == 0) begin
          tag = (next_tag + step_count) % 256;
          break;
        end
      if (tag < 0)
        return 0;
      next_tag = (tag + 1) % 256;
      send_queue[0].request.tag = 8'(tag);
    end
    current = send_queue.pop_front();
    tag_users[current.request.tag]++;
    current_valid = 1;
    return 1;
  endfunction

  function automatic void drive_core();
    logic [63:0] noise = random64();
    if (request_fired) begin
      current_valid = 0;
      request_fired = 0;
    end
    if (driver_flush) begin
      current_valid = 0;
      send_queue.delete();
      driver_flush = 0;
    end
    if (!core_rst_n && !present_in_reset)
      current_valid = 0;
    if (!current_valid && (core_rst_n || present_in_reset) && !chance(request_gap_percent))
      void'(load_request());
    req_valid = current_valid;
    if (current_valid) begin
      req_addr  = current.request.addr;
      req_rid   = current.request.rid;
      req_tag   = current.request.tag;
      req_len   = current.request.len;
      req_write = current.request.write;
    end
    else begin
      req_addr  = noise;
      req_rid   = noise[15:0];
      req_tag   = noise[23:16];
      req_len   = noise[35:24];
      req_write = noise[36];
    end
    rsp_ready = chance(rsp_ready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite port

  function automatic void lite_read_finish();
    lite_rdata         = s_axil_rdata;
    lite_rresp         = s_axil_rresp;
    lite_read_finished = 1;
    if (lite_araddr[15:2] == REG_STATUS[15:2] && s_axil_rresp == RESP_OKAY) begin
      if (!s_axil_rdata[1]) begin
        invalidations_clean(lite_ar_edge);
        busy_possible = 0;
      end
    end
  endfunction

  function automatic void sample_cfg(input longint edge_index);
    bit reset_low = (cfg_rst_n == 1'b0);

    if (cfg_reset_seen) begin
      if (cfg_reset_previous) begin
        if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
          fail($sformatf("AXI4-Lite ready or valid is 1 in the cycle after a cfg reset edge (aw %0d w %0d b %0d ar %0d r %0d)",
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
      else begin
        if (held_b && !(s_axil_bvalid && s_axil_bresp == held_bresp))
          fail("s_axil_bvalid or bresp changed before bready");
        if (held_r && !(s_axil_rvalid && s_axil_rdata == held_rdata && s_axil_rresp == held_rresp))
          fail("s_axil_rvalid, rdata or rresp changed before rready");
        if (s_axil_bvalid && !(lite_write_active && !lite_write_finished && lite_aw_done && lite_w_done))
          fail("s_axil_bvalid with no write waiting for it");
        if (s_axil_rvalid && !(lite_read_active && !lite_read_finished && lite_ar_done))
          fail("s_axil_rvalid with no read waiting for it");
      end
    end

    // Handshakes
    if (cfg_reset_seen && !cfg_reset_previous) begin
      if (lite_write_active && !lite_write_finished) begin
        if (s_axil_bvalid && s_axil_bready && lite_aw_done && lite_w_done) begin
          lite_bresp          = s_axil_bresp;
          lite_b_edge         = edge_index;
          lite_write_finished = 1;
        end
        if (s_axil_awvalid && s_axil_awready && !lite_aw_done) begin
          lite_aw_done = 1;
          lite_aw_edge = edge_index;
        end
        if (s_axil_wvalid && s_axil_wready && !lite_w_done) begin
          lite_w_done = 1;
          lite_w_edge = edge_index;
        end
      end
      if (lite_read_active && !lite_read_finished) begin
        if (s_axil_rvalid && s_axil_rready && lite_ar_done)
          lite_read_finish();
        if (s_axil_arvalid && s_axil_arready && !lite_ar_done) begin
          lite_ar_done = 1;
          lite_ar_edge = edge_index;
        end
      end
    end

    // Drop the access in progress. One not yet presented waits for the end of the reset.
    if (reset_low) begin
      if (lite_write_active && !lite_write_finished && lite_write_presented) begin
        lite_write_dropped  = 1;
        lite_write_finished = 1;
      end
      if (lite_read_active && !lite_read_finished && lite_read_presented) begin
        lite_read_dropped  = 1;
        lite_read_finished = 1;
      end
      cfg_reset_seen = 1;
    end

    held_b             = cfg_reset_seen && s_axil_bvalid && !s_axil_bready && !reset_low;
    held_bresp         = s_axil_bresp;
    held_r             = cfg_reset_seen && s_axil_rvalid && !s_axil_rready && !reset_low;
    held_rdata         = s_axil_rdata;
    held_rresp         = s_axil_rresp;
    cfg_reset_previous = reset_low;
  endfunction

  function automatic void drive_cfg();
    logic [63:0] noise = random64();
    s_axil_awprot = noise[2:0];
    s_axil_arprot = noise[5:3];
    if (!cfg_rst_n) begin
      s_axil_awvalid = 0;
      s_axil_wvalid  = 0;
      s_axil_bready  = 0;
      s_axil_arvalid = 0;
      s_axil_rready  = 0;
      return;
    end
    if (lite_write_active && !lite_write_finished) begin
      if (lite_w_delay > 0)
        lite_w_delay--;
      s_axil_awvalid = !lite_aw_done;
      s_axil_awaddr  = lite_awaddr;
      s_axil_wvalid  = !lite_w_done && lite_w_delay == 0;
      s_axil_wdata   = lite_wdata;
      s_axil_wstrb   = lite_wstrb;
      lite_write_presented = 1;
    end
    else begin
      s_axil_awvalid = 0;
      s_axil_wvalid  = 0;
      s_axil_awaddr  = noise[21:6];
      s_axil_wdata   = noise[63:32];
      s_axil_wstrb   = noise[25:22];
    end
    s_axil_bready = chance(lite_bready_percent);
    if (lite_read_active && !lite_read_finished) begin
      s_axil_arvalid = !lite_ar_done;
      s_axil_araddr  = lite_araddr;
      lite_read_presented = 1;
    end
    else begin
      s_axil_arvalid = 0;
      s_axil_araddr  = noise[47:32];
    end
    s_axil_rready = chance(lite_rready_percent);
  endfunction

  //--------------------------------------------------------------------------
  // Main loop

  initial begin
    edge_now       = 0;
    core_rst_n     = 0;
    cfg_rst_n      = 0;
    test_mode      = 0;
    scan_en        = 0;
    scan_in        = '0;
    req_valid      = 0;
    req_addr       = '0;
    req_rid        = '0;
    req_tag        = '0;
    req_len        = '0;
    req_write      = 0;
    rsp_ready      = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr  = '0;
    s_axil_awprot  = '0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_araddr  = '0;
    s_axil_arprot  = '0;
    s_axil_rready  = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_users[tag]          = 0;
      tag_request_edge[tag]   = -1;
      tag_response_edge[tag]  = -1;
      tag_response_count[tag] = 0;
    end
    for (int code = 0; code < 8; code++)
      status_counts[code] = 0;
    forever begin
      @(negedge core_clk);
      sample_core(edge_now + 1);
      if (!cfg_clk)
        sample_cfg(edge_now + 1);
      @(posedge core_clk);
      edge_now++;
      #(clock_period_ns / 4.0);
      drive_core();
      if (cfg_clk)
        drive_cfg();
      if (edge_now > max_edges) begin
        fail($sformatf("run did not end within %0d cycles", max_edges));
        finish_run();
      end
      if (error_count > 40) begin
        $display("too many failures, run stopped");
        finish_run();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Test steps

  task automatic step();
    @(posedge core_clk);
    #(clock_period_ns / 8.0);
  endtask

  task automatic step_cycles(input int cycles);
    repeat (cycles) step();
  endtask

  function automatic void progress(input string text);
    $display("[%0d] %s: %s", edge_now, test_name, text);
  endfunction

  // Register accesses
  task automatic lite_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit dropped);
    longint started = edge_now;
    lite_awaddr         = address;
    lite_wdata          = data;
    lite_wstrb          = strobe;
    lite_w_delay        = random_below(lite_w_delay_max + 1);
    lite_aw_done        = 0;
    lite_w_done         = 0;
    lite_write_dropped  = 0;
    lite_write_presented = 0;
    lite_write_finished = 0;
    lite_write_active   = 1;
    while (!lite_write_finished) begin
      step();
      if (edge_now - started > lite_timeout) begin
        fail($sformatf("AXI4-Lite write to %h has no response after %0d cycles", address, lite_timeout));
        lite_write_dropped  = 1;
        lite_write_finished = 1;
      end
    end
    response          = lite_bresp;
    dropped           = lite_write_dropped;
    lite_write_active = 0;
  endtask

  task automatic lite_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit dropped);
    longint started = edge_now;
    lite_araddr        = address;
    lite_ar_done       = 0;
    lite_read_dropped  = 0;
    lite_read_presented = 0;
    lite_read_finished = 0;
    lite_read_active   = 1;
    while (!lite_read_finished) begin
      step();
      if (edge_now - started > lite_timeout) begin
        fail($sformatf("AXI4-Lite read of %h has no response after %0d cycles", address, lite_timeout));
        lite_read_dropped  = 1;
        lite_read_finished = 1;
      end
    end
    data             = lite_rdata;
    response         = lite_rresp;
    dropped          = lite_read_dropped;
    lite_read_active = 0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RESP_OKAY:   return "OKAY";
      2'b01:       return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return "DECERR";
    endcase
  endfunction

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit         dropped;
    lite_write(address, data, strobe, response, dropped);
    if (dropped)
      fail($sformatf("write to %h was dropped", address));
    else if (response != expected)
      fail($sformatf("write to %h answered %s, not %s", address, response_name(response), response_name(expected)));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    expect_write(address, data, 4'hf, RESP_OKAY);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    bit         dropped;
    lite_read(address, data, response, dropped);
    if (dropped)
      fail($sformatf("read of %h was dropped", address));
    else if (response != expected)
      fail($sformatf("read of %h answered %s, not %s", address, response_name(response), response_name(expected)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    expect_read(address, RESP_OKAY, data);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(REG_STATUS, value);
    if (value[31:2] != 0)
      fail($sformatf("STATUS reads %h, unused bits set", value));
  endtask

  // Poll until the post-reset sweep has ended
  task automatic wait_ready(input int limit);
    logic [31:0] value;
    longint      started = edge_now;
    value = '0;
    while (!value[0]) begin
      read_status(value);
      if (edge_now - started > limit) begin
        fail("STATUS.READY did not rise after reset");
        return;
      end
      if (!value[0])
        step_cycles(16);
    end
  endtask

  // Poll until INV_BUSY reads 0
  task automatic wait_not_busy(input int limit);
    logic [31:0] value;
    longint      started = edge_now;
    value = 32'h2;
    while (value[1]) begin
      read_status(value);
      if (edge_now - started > limit) begin
        fail($sformatf("STATUS.INV_BUSY still 1 after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Routing entry write
  task automatic write_routing(input int bus, input logic [31:0] value);
    logic [1:0] response;
    bit         dropped;
    write_register(REG_TABLE_DATA0, value);
    table_write_begin(0, bus, {96'h0, value}, edge_now);
    lite_write(REG_TABLE_CMD, {22'h0, 1'b1, 1'b0, 8'(bus)}, 4'hf, response, dropped);
    if (dropped || response != RESP_OKAY)
      fail($sformatf("routing write of bus %h answered %s", bus, dropped ? "nothing" : response_name(response)));
    table_write_end(0, bus, !dropped && response == RESP_OKAY, lite_b_edge);
    if (!dropped && response == RESP_OKAY) begin
      table_cmd_value = {1'b1, 1'b0, 8'(bus)};
      table_cmd_known = 1;
    end
  endtask

  // Descriptor write, which is also an invalidation by endpoint
  task automatic write_descriptor(input int endpoint, input logic [127:0] value, input bit may_be_busy,
                                  output logic [1:0] response);
    stage_descriptor(value);
    descriptor_command(endpoint, value, may_be_busy, response);
  endtask

  task automatic stage_descriptor(input logic [127:0] value);
    for (int word = 0; word < 4; word++)
      write_register(REG_TABLE_DATA0 + 16'(4 * word), value[32 * word +: 32]);
  endtask

  // TABLE_CMD write of a staged descriptor
  task automatic descriptor_command(input int endpoint, input logic [127:0] value, input bit may_be_busy,
                                    output logic [1:0] response);
    bit dropped;
    int version;
    version = memory_version;
    table_write_begin(1, endpoint, value, edge_now);
    lite_write(REG_TABLE_CMD, {22'h0, 1'b1, 1'b1, 8'(endpoint)}, 4'hf, response, dropped);
    if (dropped)
      fail($sformatf("descriptor write of endpoint %h was dropped", endpoint));
    else if (response != RESP_OKAY && !(response == RESP_SLVERR && (may_be_busy || busy_possible)))
      fail($sformatf("descriptor write of endpoint %h answered %s", endpoint, response_name(response)));
    table_write_end(1, endpoint, !dropped && response == RESP_OKAY, lite_b_edge);
    if (!dropped && response == RESP_OKAY) begin
      invalidation_started(0, endpoint, '0, version, descriptor_last_index(endpoint));
      busy_possible   = 1;
      table_cmd_value = {1'b1, 1'b1, 8'(endpoint)};
      table_cmd_known = 1;
    end
  endtask

  task automatic write_descriptor_idle(input int endpoint, input logic [127:0] value);
    logic [1:0] response;
    write_descriptor(endpoint, value, 0, response);
    wait_not_busy(6000);
  endtask

  // Table read through the staging registers
  task automatic read_table(input bit descriptor_table, input int index, output logic [127:0] value);
    logic [31:0] data;
    expect_write(REG_TABLE_CMD, {22'h0, 1'b0, descriptor_table, 8'(index)}, 4'hf, RESP_OKAY);
    table_cmd_value = {1'b0, descriptor_table, 8'(index)};
    table_cmd_known = 1;
    value = '0;
    for (int word = 0; word < (descriptor_table ? 4 : 1); word++) begin
      read_register(REG_TABLE_DATA0 + 16'(4 * word), data);
      value[32 * word +: 32] = data;
    end
  endtask

  task automatic check_table(input bit descriptor_table, input int index);
    logic [127:0] value;
    logic [127:0] expected;
    read_table(descriptor_table, index, value);
    expected = table_current(descriptor_table, index);
    if (!descriptor_table)
      expected[127:32] = '0;
    if (table_settled(descriptor_table, index) && value != expected)
      fail($sformatf("%s entry %h reads %h, expected %h", descriptor_table ? "descriptor" : "routing",
                     index, value, expected));
  endtask

  // Invalidation through INV_CMD
  task automatic invalidate(input bit by_page, input int endpoint, input logic [43:0] page,
                            input bit may_be_busy, output logic [1:0] response);
    bit dropped;
    int version;
    write_register(REG_INV_ENDPOINT, 32'(endpoint));
    if (by_page) begin
      write_register(REG_INV_PAGE_LO, page[31:0]);
      write_register(REG_INV_PAGE_HI, {20'h0, page[43:32]});
    end
    version = memory_version;
    lite_write(REG_INV_CMD, by_page ? 32'h2 : 32'h1, 4'hf, response, dropped);
    if (dropped)
      fail("invalidation write was dropped");
    else if (response != RESP_OKAY && !(response == RESP_SLVERR && (may_be_busy || busy_possible)))
      fail($sformatf("invalidation of endpoint %h answered %s", endpoint, response_name(response)));
    if (!dropped && response == RESP_OKAY) begin
      invalidation_started(by_page, endpoint, page, version, -1);
      busy_possible = 1;
    end
  endtask

  task automatic invalidate_idle(input bit by_page, input int endpoint, input logic [43:0] page);
    logic [1:0] response;
    invalidate(by_page, endpoint, page, 0, response);
    wait_not_busy(6000);
  endtask

  // Invalidate all through INV_CMD bit 2. INV_ENDPOINT is written first unless the endpoint is negative, so
  // that a command that still compares it against the endpoints shows up.
  task automatic invalidate_all(input int endpoint, input bit may_be_busy, output logic [1:0] response);
    bit dropped;
    int version;
    if (endpoint >= 0)
      write_register(REG_INV_ENDPOINT, 32'(endpoint));
    version = memory_version;
    lite_write(REG_INV_CMD, 32'h4, 4'hf, response, dropped);
    if (dropped)
      fail("invalidate-all write was dropped");
    else if (response != RESP_OKAY && !(response == RESP_SLVERR && (may_be_busy || busy_possible)))
      fail($sformatf("invalidate all (INV_ENDPOINT %s) answered %s",
                     endpoint < 0 ? "as left" : $sformatf("%h", endpoint), response_name(response)));
    if (!dropped && response == RESP_OKAY) begin
      invalidation_all_started(version);
      busy_possible = 1;
    end
  endtask

  //--------------------------------------------------------------------------
  // Environment

  function automatic logic [63:0] tce(input logic [39:0] real_page, input logic [1:0] permissions);
    logic [63:0] noise = random64();
    return {noise[63:52], real_page, noise[11:2], permissions};
  endfunction

  function automatic logic [1:0] upper_permissions();
    int pick = random_below(10);
    return pick < 6 ? 2'b11 : (pick < 8 ? 2'b01 : 2'b10);
  endfunction

  function automatic logic [1:0] leaf_permissions();
    int pick = random_below(100);
    return pick < 80 ? 2'b11 : (pick < 89 ? 2'b01 : (pick < 97 ? 2'b10 : 2'b00));
  endfunction

  function automatic logic [51:0] tce_address(input logic [39:0] table_page, input logic [43:0] page, input int level);
    return {table_page, 12'h0} + 52'(8 * ((page >> (9 * level)) & 44'h1ff));
  endfunction

  // Find the leaf table of a page, or 0
  function automatic logic [39:0] leaf_table(input int k, input logic [43:0] page);
    logic [39:0] table_page = setup_descriptor[k].base;
    logic [63:0] entry;
    for (int level = int'(setup_descriptor[k].depth) - 1; level > 0; level--) begin
      entry = memory_get(tce_address(table_page, page, level));
      if (entry[1:0] == 2'b00)
        return '0;
      table_page = entry[51:12];
    end
    return table_page;
  endfunction

  // Map one page, making the tables above it as needed
  function automatic void map_page(input int k, input logic [43:0] page, input logic [1:0] permissions,
                                   input logic [39:0] real_page);
    logic [39:0] table_page = setup_descriptor[k].base;
    logic [51:0] address;
    logic [63:0] entry;
    for (int level = int'(setup_descriptor[k].depth) - 1; level > 0; level--) begin
      address = tce_address(table_page, page, level);
      entry   = memory_get(address);
      if (entry[1:0] == 2'b00) begin
        entry = tce(next_table_page[k], upper_permissions());
        next_table_page[k]++;
        memory_set(address, entry);
      end
      table_page = entry[51:12];
    end
    memory_set(tce_address(table_page, page, 0), tce(real_page, permissions));
  endfunction

  function automatic logic [39:0] random_real_page();
    logic [63:0] value = random64();
    return {4'h0, value[35:0]};
  endfunction

  function automatic logic [43:0] random_region_page(input int k);
    int depth = int'(setup_descriptor[k].depth);
    logic [63:0] value = random64();
    if (depth == 1)
      return '0;
    return 44'((value[43:0] >> 9) & ((44'h1 << (9 * (depth - 1))) - 1)) << 9;
  endfunction

  function automatic bit table_listed(input logic [39:0] list[$], input logic [39:0] table_page);
    foreach (list[position])
      if (list[position] == table_page)
        return 1;
    return 0;
  endfunction

  function automatic bit in_list(input logic [43:0] list[$], input logic [43:0] page);
    foreach (list[position])
      if (list[position] == page)
        return 1;
    return 0;
  endfunction

  function automatic void add_mapping(input int k, input logic [43:0] page, input logic [1:0] permissions);
    if (in_list(mapped_pages[k], page))
      return;
    map_page(k, page, permissions, random_real_page());
    mapped_pages[k].push_back(page);
    if (permissions == 2'b11)
      hit_pages[k].push_back(page);
  endfunction

  // Build the endpoints, routes and tables
  function automatic void build_environment();
    int          ids[ENDPOINTS] = '{8'h00, 8'h11, 8'h2a, 8'h47, 8'h5c, 8'h80, 8'hb3, 8'hfe};
    int          depths[ENDPOINTS] = '{1, 2, 3, 4, 5, 3, 2, 2};
    logic [43:0] region;
    logic [43:0] page;
    for (int k = 0; k < ENDPOINTS; k++) begin
      endpoint_id[k]                      = ids[k];
      setup_descriptor[k].valid           = 1;
      setup_descriptor[k].depth           = 3'(depths[k]);
      setup_descriptor[k].base            = 40'h00_0400_0000 + 40'(k) * 40'h00_0100_0000 + 40'(random_below(4096));
      setup_descriptor[k].key_rid         = '0;
      setup_descriptor[k].key_mask        = 16'hffff;
      setup_descriptor[k].bypass_enable   = 0;
      setup_descriptor[k].bypass_base     = 24'(random_below(1 << 24));
      setup_descriptor[k].bypass_size     = 12'(random_below(16));
      setup_descriptor[k].spare           = 15'(random_below(1 << 15));
      next_table_page[k]                  = setup_descriptor[k].base + 1;
      mapped_pages[k].delete();
      hit_pages[k].delete();
      unmapped_pages[k].delete();
      endpoint_buses[k].delete();
    end

    // Keys
    setup_descriptor[1].key_rid  = 16'h0200;
    setup_descriptor[1].key_mask = 16'h00f7;
    setup_descriptor[2].key_rid  = 16'h1000;
    setup_descriptor[2].key_mask = 16'h01ff;
    setup_descriptor[6].key_rid  = 16'h5528;
    setup_descriptor[6].key_mask = 16'h0001;

    // Bypass windows above the translated space and inside the depth-5 page space
    setup_descriptor[5].bypass_enable = 1;
    setup_descriptor[5].bypass_base   = 24'h81_0020;
    setup_descriptor[5].bypass_size   = 12'd3;
    setup_descriptor[4].bypass_enable = 1;
    setup_descriptor[4].bypass_base   = 24'h90_0a5c;
    setup_descriptor[4].bypass_size   = 12'd2;

    // Routes
    for (int bus = 0; bus < 256; bus++) begin
      setup_routing[bus] = '0;
      routing_used[bus]  = 0;
    end
    route_bus(8'h01, 0);
    route_bus(8'h02, 1);
    route_bus(8'h10, 2);
    route_bus(8'h11, 2);
    route_bus(8'h20, 3);
    route_bus(8'h31, 4);
    route_bus(8'h40, 5);
    route_bus(8'h55, 6);
    route_bus(8'h66, 7);
    setup_routing[8'h77] = {23'(random_below(1 << 23)), 8'h2a, 1'b0};
    routing_used[8'h77]  = 1;
    setup_routing[8'h80] = {23'(random_below(1 << 23)), 8'h99, 1'b1};
    routing_used[8'h80]  = 1;

    // Map a few regions of several pages, leaving some pages unmapped
    for (int k = 0; k < ENDPOINTS; k++) begin
      for (int region_count = 0; region_count < (setup_descriptor[k].depth == 1 ? 1 : 5); region_count++) begin
        region = random_region_page(k);
        if (k == 4 && region_count == 0)
          region = {16'h0a5c, 19'(random_below(1 << 19)), 9'h0};
        for (int page_count = 0; page_count < 14; page_count++) begin
          page = region | 44'(random_below(512));
          if (page_count < 12)
            add_mapping(k, page, leaf_permissions());
          else if (!in_list(mapped_pages[k], page))
            unmapped_pages[k].push_back(page);
        end
      end

      // Map every set of endpoint 0
      if (k == 0)
        for (int set = 0; set < 256; set++)
          add_mapping(k, 44'(set), 2'b11);

      // Last page of the range, and a region with no table
      if (setup_descriptor[k].depth < 5)
        add_mapping(k, (44'h1 << (9 * setup_descriptor[k].depth)) - 1, 2'b11);
      if (setup_descriptor[k].depth > 1) begin
        page = random_region_page(k) | 44'(random_below(512));
        if (leaf_table(k, page) == 0)
          unmapped_pages[k].push_back(page);
      end
    end

    // Endpoint 0xfe has a depth that makes it invalid
    setup_descriptor[7].depth = 3'd0;

    // Keep at most two window pages in a set, so that the window never misses
    window_pages_build();
  endfunction

  function automatic void window_pages_build();
    int set_load[256];
    for (int set = 0; set < 256; set++)
      set_load[set] = 0;
    for (int k = 0; k < ENDPOINTS - 1; k++) begin
      window_pages[k].delete();
      foreach (hit_pages[k][position])
        if (set_load[hit_pages[k][position][7:0]] < 2) begin
          set_load[hit_pages[k][position][7:0]]++;
          window_pages[k].push_back(hit_pages[k][position]);
        end
    end
  endfunction

  function automatic void route_bus(input logic [7:0] bus, input int k);
    setup_routing[bus] = {23'(random_below(1 << 23)), 8'(endpoint_id[k]), 1'b1};
    routing_used[bus]  = 1;
    endpoint_buses[k].push_back(int'(bus));
  endfunction

  // Write the routes and descriptors
  task automatic program_tables();
    for (int bus = 0; bus < 256; bus++)
      if (routing_used[bus])
        write_routing(bus, setup_routing[bus]);
    for (int k = 0; k < ENDPOINTS; k++)
      write_descriptor_idle(endpoint_id[k], encode_descriptor(setup_descriptor[k]));
  endtask

  //--------------------------------------------------------------------------
  // Request making

  typedef enum int {
    KIND_HIT,
    KIND_MAPPED,
    KIND_UNMAPPED,
    KIND_BYPASS,
    KIND_HIGH,
    KIND_RANGE,
    KIND_CROSSING,
    KIND_REFUSED,
    KIND_UNROUTED,
    KIND_INVALID
  } kind_t;

  function automatic logic [15:0] allowed_rid(input int k);
    int          bus  = endpoint_buses[k][random_below(endpoint_buses[k].size())];
    logic [15:0] rid  = {8'(bus), 8'(random_below(256))};
    descriptor_t descriptor = setup_descriptor[k];
    rid = (rid & descriptor.key_mask) | (descriptor.key_rid & ~descriptor.key_mask);
    rid[15:8] = 8'(bus);
    return rid;
  endfunction

  function automatic logic [15:0] refused_rid(input int k);
    logic [15:0] rid = allowed_rid(k);
    logic [7:0]  compared = ~setup_descriptor[k].key_mask[7:0];
    int          bit_index;
    if (compared == 0)
      return rid;
    do
      bit_index = random_below(8);
    while (!compared[bit_index]);
    rid[bit_index] = !rid[bit_index];
    return rid;
  endfunction

  // Offset and length inside one page
  function automatic void fit_length(output logic [11:0] offset, output logic [11:0] len);
    int pick = random_below(10);
    int bytes;
    case (pick)
      0, 1, 2, 3: bytes = 128;
      4:          bytes = 64;
      5:          bytes = 4;
      6:          bytes = 4096;
      7:          bytes = 256;
      default:    bytes = 1 + random_below(4096);
    endcase
    offset = 12'(random_below(4096 - bytes + 1));
    if (bytes == 128 || bytes == 64 || bytes == 256)
      offset = offset & ~12'(bytes - 1);
    len = 12'(bytes);
  endfunction

  function automatic logic [43:0] pick_page(input logic [43:0] list[$]);
    return list[random_below(list.size())];
  endfunction

  function automatic request_t make_request(input int k, input kind_t kind);
    request_t    request;
    logic [11:0] offset;
    logic [11:0] len;
    logic [43:0] page;
    logic [63:0] noise = random64();
    descriptor_t descriptor = setup_descriptor[k];
    fit_length(offset, len);
    request.rid   = allowed_rid(k);
    request.write = noise[0];
    request.tag   = '0;
    request.len   = len;
    page = hit_pages[k].size() > 0 ? pick_page(hit_pages[k]) : pick_page(mapped_pages[k]);
    case (kind)
      KIND_MAPPED:   page = pick_page(mapped_pages[k]);
      KIND_UNMAPPED: page = unmapped_pages[k].size() > 0 ? pick_page(unmapped_pages[k]) : page;
      KIND_RANGE:    if (descriptor.depth < 5)
                       page = page | (44'h1 << (9 * descriptor.depth + random_below(44 - 9 * descriptor.depth)));
      default:       ;
    endcase
    request.addr = {8'h00, page, offset};
    case (kind)
      KIND_BYPASS:   if (descriptor.bypass_enable)
                       request.addr[63:40] = descriptor.bypass_base + 24'(random_below(descriptor.bypass_size));
      KIND_HIGH:     request.addr[63:56] = 8'h40 | 8'(random_below(32));
      KIND_CROSSING: begin
                       request.len = 12'(2 + random_below(4000));
                       request.addr[11:0] = 12'(4097 - int'(request.len) + random_below(int'(request.len) - 1));
                     end
      KIND_REFUSED:  request.rid = refused_rid(k);
      KIND_UNROUTED: request.rid[15:8] = noise[8] ? 8'h77 : (noise[9] ? 8'h80 : 8'hc3);
      KIND_INVALID:  request.rid[15:8] = 8'h66;
      default:       ;
    endcase
    return request;
  endfunction

  function automatic kind_t random_kind();
    int pick = random_below(100);
    if (pick < 62) return KIND_HIT;
    if (pick < 72) return KIND_MAPPED;
    if (pick < 77) return KIND_UNMAPPED;
    if (pick < 81) return KIND_BYPASS;
    if (pick < 84) return KIND_HIGH;
    if (pick < 87) return KIND_RANGE;
    if (pick < 90) return KIND_CROSSING;
    if (pick < 95) return KIND_REFUSED;
    if (pick < 98) return KIND_UNROUTED;
    return KIND_INVALID;
  endfunction

  // Queue one request
  task automatic send(input request_t request, input bit in_window = 0, input int tag = -1, input int expect_hit = -1);
    stimulus_t stimulus;
    stimulus.request    = request;
    stimulus.auto_tag   = tag < 0;
    stimulus.in_window  = in_window;
    stimulus.expect_hit = expect_hit;
    if (tag >= 0)
      stimulus.request.tag = 8'(tag);
    send_queue.push_back(stimulus);
  endtask

  // Queue one request behind a short queue
  task automatic send_paced(input request_t request, input int depth = 2, input bit in_window = 0);
    while (send_queue.size() >= depth)
      step();
    send(request, in_window);
  endtask

  task automatic drain(input int limit);
    longint started = edge_now;
    while (send_queue.size() > 0 || current_valid || outstanding.num() > 0) begin
      step();
      if (edge_now - started > limit) begin
        fail($sformatf("%0d requests still open after %0d cycles", outstanding.num() + send_queue.size(), limit));
        return;
      end
    end
  endtask

  function automatic request_t page_request(input int k, input logic [43:0] page, input logic [11:0] offset,
                                            input logic [11:0] len, input bit write);
    request_t request;
    request.addr  = {8'h00, page, offset};
    request.rid   = allowed_rid(k);
    request.tag   = '0;
    request.len   = len;
    request.write = write;
    return request;
  endfunction

  // A page of a fresh region, mapped now and never used before
  function automatic logic [43:0] fresh_page(input int k, input logic [1:0] permissions);
    logic [43:0] page;
    do
      page = random_region_page(k) | 44'(random_below(512));
    while (in_list(mapped_pages[k], page) || in_list(unmapped_pages[k], page));
    add_mapping(k, page, permissions);
    return page;
  endfunction

  // A page in a region that has no leaf table yet, so that its walk misses the walk cache
  function automatic logic [43:0] new_region_page(input int k);
    logic [43:0] page;
    do
      page = random_region_page(k) | 44'(random_below(512));
    while (leaf_table(k, page) != 0);
    add_mapping(k, page, 2'b11);
    return page;
  endfunction

  //--------------------------------------------------------------------------
  // Directed timing cases

  localparam logic [7:0] TAG_FIRST  = 8'hf0;
  localparam logic [7:0] TAG_SECOND = 8'hf1;

  function automatic void forget_tag(input logic [7:0] tag);
    tag_request_edge[tag]   = -1;
    tag_response_edge[tag]  = -1;
    tag_response_count[tag] = 0;
  endfunction

  function automatic void expect_one_response(input logic [7:0] tag, input string what);
    if (tag_response_count[tag] != 1)
      fail($sformatf("%s (tag %0d) was answered %0d times", what, tag, tag_response_count[tag]));
  endfunction

  function automatic longint unsigned leaf_block(input int k, input logic [43:0] page);
    return longint'(tce_address(leaf_table(k, page), page, 0) >> 5);
  endfunction

  // Wait until the read of a held block has been taken
  task automatic wait_address(input longint unsigned block, input int limit);
    longint started = edge_now;
    while (!memory.address_edge.exists(block)) begin
      step();
      if (edge_now - started > limit) begin
        fail($sformatf("no read of block %h within %0d cycles", block << 5, limit));
        return;
      end
    end
  endtask

  // Return just after a cfg_clk rising edge, so that a register access starts at a known phase
  task automatic align_cfg();
    do
      step();
    while (!cfg_clk);
  endtask

  function automatic longint write_handshake_edge();
    return lite_aw_edge > lite_w_edge ? lite_aw_edge : lite_w_edge;
  endfunction

  //--------------------------------------------------------------------------
  // Resets

  task automatic hold_core_reset(input int cycles);
    core_rst_n = 0;
    step_cycles(cycles);
    core_rst_n = 1;
  endtask

  task automatic hold_cfg_reset(input int cycles);
    int edges = 0;
    cfg_rst_n = 0;
    while (edges < cycles) begin
      step();
      if (cfg_clk)
        edges++;
    end
    cfg_rst_n = 1;
  endtask

  task automatic read_identity();
    logic [31:0] value;
    check_register(REG_ID, 32'hffff_ffff, 32'h494f_4d55);
    read_register(REG_CONFIG, value);
    if (value[5:0] < 16 || value[5:0] > 32 || value[14:8] != 7'd64 || value[19:16] != 4'd8 ||
        value[7:6] != 0 || value[15] != 0 || value[20] != 1'b1 || value[31:21] != 0)
      fail($sformatf("CONFIG reads %h", value));
    config_miss_contexts = int'(value[5:0]);
    check_register(REG_CORE_RESET, 32'hffff_ffff, 32'h0);
  endtask

  // Both resets from the start of the run, then the tables
  task automatic bring_up(input int core_cycles, input int cfg_cycles);
    fork
      hold_core_reset(core_cycles);
      hold_cfg_reset(cfg_cycles);
    join
    progress("resets released");
    wait_ready(2000);
    read_identity();
    program_tables();
    progress($sformatf("tables written, MISS_CONTEXTS %0d", config_miss_contexts));
  endtask

  //--------------------------------------------------------------------------
  // Background traffic and register activity

  task automatic background_traffic(input int count, input int queue_depth);
    int k;
    for (int index = 0; index < count; index++) begin
      k = random_below(ENDPOINTS);
      send_paced(make_request(k, random_kind()), queue_depth);
    end
  endtask

  // Hits on pages already in the translation cache
  task automatic hit_traffic(input int count, input int k_first, input int k_last, input bit in_window);
    int k;
    for (int index = 0; index < count; index++) begin
      k = k_first + random_below(k_last - k_first + 1);
      while (send_queue.size() >= 3)
        step();
      send(make_request(k, KIND_HIT), in_window);
    end
  endtask

  task automatic warm_hit_pages(input int k_first, input int k_last);
    for (int k = k_first; k <= k_last; k++)
      foreach (hit_pages[k][position])
        send(page_request(k, hit_pages[k][position], 12'h0, 12'd8, 0));
    drain(20000);
  endtask

  // Move one page to a new real page and invalidate it
  task automatic remap_page(input int k, input logic [43:0] page, input bit by_endpoint);
    logic [39:0] table_page = leaf_table(k, page);
    logic [1:0]  response;
    if (table_page == 0)
      return;
    memory_change(tce_address(table_page, page, 0), tce(random_real_page(), 2'b11));
    invalidate(!by_endpoint, endpoint_id[k], page, 0, response);
  endtask

  // Move a region to a new leaf table
  task automatic remap_region(input int k, input logic [43:0] page);
    logic [39:0] old_table = leaf_table(k, page);
    logic [39:0] new_table;
    logic [39:0] upper_table = setup_descriptor[k].base;
    logic [63:0] entry;
    logic [63:0] old_entry;
    if (setup_descriptor[k].depth < 2 || old_table == 0)
      return;
    new_table = next_table_page[k];
    next_table_page[k]++;
    for (int index = 0; index < 512; index++) begin
      old_entry = memory_get({old_table, 12'h0} + 52'(8 * index));
      if (old_entry[1:0] != 0)
        memory_set({new_table, 12'h0} + 52'(8 * index), tce(random_real_page(), old_entry[1:0]));
    end
    for (int level = int'(setup_descriptor[k].depth) - 1; level > 1; level--) begin
      entry = memory_get(tce_address(upper_table, page, level));
      upper_table = entry[51:12];
    end
    entry = memory_get(tce_address(upper_table, page, 1));
    memory_change(tce_address(upper_table, page, 1), tce(new_table, entry[1:0]));
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // 1. Sustained mixed traffic, then the hit window
  task automatic test_workload();
    logic [1:0]  response;
    int          k;
    bring_up(10, 3);
    memory.latency_min     = 4;
    memory.latency_max     = 60;
    memory.arready_percent = 70;
    memory.exokay_percent  = 10;
    rsp_ready_percent      = 85;
    request_gap_percent    = 20;

    progress("mixed traffic with table writes and invalidations");
    fork
      background_traffic(6000, 4);
      begin
        for (int round = 0; round < 6; round++) begin
          step_cycles(400 + random_below(400));
          k = 1 + random_below(4);
          case (round % 3)
            0: remap_page(k, pick_page(hit_pages[k]), 0);
            1: invalidate(0, endpoint_id[k], '0, 0, response);
            2: begin
                 setup_descriptor[k].key_mask = setup_descriptor[k].key_mask | 16'h0008;
                 write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
               end
          endcase
          wait_not_busy(6000);
          check_table(1, endpoint_id[random_below(ENDPOINTS)]);
          check_table(0, 8'h10);
          write_routing(8'h11, {23'h0, 8'(endpoint_id[3]), 1'b1});
          write_routing(8'h11, setup_routing[8'h11]);
        end
      end
    join
    drain(20000);

    progress("warming the window pages");
    memory.exokay_percent = 0;
    rsp_ready_percent     = 100;
    request_gap_percent   = 0;
    for (int k = 0; k < ENDPOINTS - 1; k++)
      foreach (window_pages[k][position])
        send(page_request(k, window_pages[k][position], 12'h0, 12'd8, 0));
    drain(20000);

    progress("hit window of 10240 requests");
    for (int index = 0; index < 10240; index++) begin
      int k = random_below(ENDPOINTS - 1);
      request_t request = make_request(k, KIND_HIT);
      request.addr[55:12] = pick_page(window_pages[k]);
      while (send_queue.size() >= 3)
        step();
      send(request, 1);
    end
    drain(4000);
    if (window_count < 10000)
      fail($sformatf("hit window held %0d responses", window_count));
    else begin
      $display("FIGURE hits_per_kcycle %0d", (1000 * window_count) / (window_last_edge - window_first_edge));
      $display("FIGURE hit_latency_cycles %0d", window_latency);
      if ((1000 * window_count) / (window_last_edge - window_first_edge) < 1000)
        fail("hit rate below one per cycle");
      if (window_latency > 6)
        fail($sformatf("hit latency %0d cycles", window_latency));
    end
  endtask

  // 2. Streams into new pages
  task automatic stream_pages(input int k, input int pages, input int bus_choice);
    logic [43:0] list[$];
    logic [39:0] tables[$];
    int          leaf_reads;
    request_t    request;
    memory.clear_counts();
    for (int index = 0; index < pages; index++) begin
      list.push_back(fresh_page(k, 2'b11));
      if (!table_listed(tables, leaf_table(k, list[index])))
        tables.push_back(leaf_table(k, list[index]));
    end
    foreach (list[index])
      for (int chunk = 0; chunk < 32; chunk++) begin
        request = page_request(k, list[index], 12'(128 * chunk), 12'd128, chunk[0]);
        if (bus_choice >= 0)
          request.rid[15:8] = 8'(endpoint_buses[k][chunk % endpoint_buses[k].size()]);
        while (send_queue.size() >= 3)
          step();
        send(request);
      end
    drain(20000);
    leaf_reads = 0;
    foreach (tables[index])
      leaf_reads += memory.reads_of_table(tables[index]);
    if (leaf_reads != pages)
      fail($sformatf("stream of %0d pages on endpoint %h read leaf TCEs %0d times", pages, endpoint_id[k], leaf_reads));
    if (memory.read_count > pages * int'(setup_descriptor[k].depth))
      fail($sformatf("stream of %0d pages made %0d reads", pages, memory.read_count));
    progress($sformatf("endpoint %h: %0d pages, %0d reads, %0d leaf reads", endpoint_id[k], pages,
                       memory.read_count, leaf_reads));
  endtask

  task automatic test_streams();
    bring_up(10, 3);
    memory.latency_min     = 10;
    memory.latency_max     = 70;
    memory.arready_percent = 80;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;
    progress("streams at depth 1");
    stream_pages(0, 24, -1);
    progress("streams at depth 3 from two buses of one endpoint");
    stream_pages(2, 24, 1);
    progress("streams at depth 5");
    stream_pages(4, 16, -1);
    progress("streams at depth 2 with slow data");
    memory.latency_min = 60;
    memory.latency_max = 120;
    stream_pages(1, 16, -1);
    progress("two interleaved streams");
    interleaved_streams(3, 0, 12);
  endtask

  task automatic interleaved_streams(input int k_one, input int k_two, input int pages);
    logic [43:0] list_one[$];
    logic [43:0] list_two[$];
    memory.clear_counts();
    for (int index = 0; index < pages; index++) begin
      list_one.push_back(fresh_page(k_one, 2'b11));
      list_two.push_back(fresh_page(k_two, 2'b11));
    end
    for (int index = 0; index < pages; index++)
      for (int chunk = 0; chunk < 32; chunk++) begin
        while (send_queue.size() >= 3)
          step();
        send(page_request(k_one, list_one[index], 12'(128 * chunk), 12'd128, 0));
        send(page_request(k_two, list_two[index], 12'(128 * chunk), 12'd128, 1));
      end
    drain(20000);
    if (memory.read_count > pages * (int'(setup_descriptor[k_one].depth) + int'(setup_descriptor[k_two].depth)))
      fail($sformatf("interleaved streams made %0d reads", memory.read_count));
  endtask

  // 3. Allowed and refused functions of one bus on one page
  task automatic test_keys();
    logic [43:0] page;
    logic [39:0] table_page;
    int          k = 6;
    int          reads;
    logic [1:0]  response;
    bring_up(10, 3);
    memory.latency_min     = 20;
    memory.latency_max     = 90;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;

    for (int round = 0; round < 24; round++) begin
      page = fresh_page(k, round % 4 == 3 ? 2'b01 : 2'b11);
      table_page = leaf_table(k, page);
      memory.clear_counts();
      case (round % 6)
        0: begin
             send(with_rid(page_request(k, page, 12'h100, 12'd64, 0), refused_rid(k)));
             send(page_request(k, page, 12'h200, 12'd64, 0));
           end
        1: begin
             send(page_request(k, page, 12'h100, 12'd64, 1));
             send(with_rid(page_request(k, page, 12'h200, 12'd64, 1), refused_rid(k)));
           end
        2: begin
             send(with_rid(page_request(k, page, 12'h000, 12'd128, 0), refused_rid(k)));
             drain(3000);
             send(page_request(k, page, 12'h080, 12'd128, 0));
             send(with_rid(page_request(k, page, 12'h100, 12'd128, 0), refused_rid(k)));
           end
        3: begin
             for (int index = 0; index < 6; index++)
               send(index % 2 == 0 ? with_rid(page_request(k, page, 12'(64 * index), 12'd64, index[1]), refused_rid(k))
                                   : page_request(k, page, 12'(64 * index), 12'd64, index[1]));
           end
        4: begin
             send(with_rid(page_request(k, page, 12'hff0, 12'd32, 0), refused_rid(k)));
             send(page_request(k, page, 12'hff0, 12'd32, 0));
             send(page_request(k, page, 12'h000, 12'd0, 1));
           end
        5: begin
             send(page_request(k, page, 12'h000, 12'd16, 0));
             step_cycles(3 + random_below(30));
             send(with_rid(page_request(k, page, 12'h010, 12'd16, 0), refused_rid(k)));
             step_cycles(random_below(40));
             send(with_rid(page_request(k, page, 12'h020, 12'd16, 1), refused_rid(k)));
           end
      endcase
      drain(3000);
      reads = table_page == 0 ? 1 : memory.reads_of_table(table_page);
      if (reads != 1)
        fail($sformatf("page %h of endpoint %h read its leaf TCE %0d times", page, endpoint_id[k], reads));
    end

    progress("refused request merging into a walk that ends around its handshake");
    refused_merge_sweep(k);

    progress("key mask widened in traffic");
    fork
      background_keys(k, 600);
      begin
        step_cycles(200);
        setup_descriptor[k].key_mask = 16'h00ff;
        write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
        wait_not_busy(6000);
      end
    join
    drain(4000);
    progress("refused function hits after the change");
    setup_descriptor[k].key_mask = 16'h0001;
    write_descriptor_idle(endpoint_id[k], encode_descriptor(setup_descriptor[k]));
    background_keys(k, 400);
    drain(4000);
  endtask

  // The read data of an allowed request's walk returns from 16 cycles before to 4 cycles after the handshake of
  // a refused request to the same page. The early end gives a hit on the filled way and the late end a merge
  // into the walking context, so every state in between is passed, including a merge into a finished walk.
  task automatic refused_merge_sweep(input int k);
    logic [43:0]     page;
    longint unsigned block;
    longint          planned;
    request_t        allowed;
    request_t        refused;
    int              latency;
    int              hits = 0;
    int              joined = 0;
    for (int offset = -16; offset <= 4; offset++) begin
      page    = fresh_page(k, 2'b11);
      block   = leaf_block(k, page);
      allowed = page_request(k, page, 12'h100, 12'd64, 0);
      refused = with_rid(page_request(k, page, 12'h200, 12'd64, 1), allowed.rid ^ 16'h0002);
      forget_tag(TAG_FIRST);
      forget_tag(TAG_SECOND);
      memory.hold_block(block);
      send(allowed, 0, TAG_FIRST);
      wait_address(block, 400);

      // Place the read data relative to the refused request
      planned = edge_now + 24;
      memory.release_block(block, planned + offset);
      step_cycles(int'(planned - edge_now) - 1);
      send(refused, 0, TAG_SECOND);
      drain(3000);
      step_cycles(16);

      // Check the single answer of each
      expect_one_response(TAG_FIRST, "allowed request");
      expect_one_response(TAG_SECOND, "refused request");
      if (tag_request_edge[TAG_SECOND] != planned || !memory.data_edge.exists(block) ||
          memory.data_edge[block] != planned + offset) begin
        fail($sformatf("refused request at edge %0d, read data at %0d, not as planned at %0d and %0d",
                       tag_request_edge[TAG_SECOND], memory.data_edge.exists(block) ? memory.data_edge[block] : -1,
                       planned, planned + offset));
        memory.forget_blocks();
        continue;
      end
      if (tag_response_status[TAG_FIRST] != STATUS_OK)
        fail($sformatf("allowed request answered %s", status_name(tag_response_status[TAG_FIRST])));
      if (tag_response_status[TAG_SECOND] != STATUS_ACCESS || tag_response_addr[TAG_SECOND] != 0)
        fail($sformatf("refused request answered %s/%h", status_name(tag_response_status[TAG_SECOND]),
                       tag_response_addr[TAG_SECOND]));
      latency = int'(tag_response_edge[TAG_SECOND] - planned);
      if (latency <= 6)
        hits++;
      if (offset > 0)
        joined++;
      progress($sformatf("read data %0d cycles from the refused request, answered after %0d cycles, allowed one after %0d",
                         offset, latency, tag_response_edge[TAG_FIRST] - planned));
      memory.forget_blocks();
    end
    if (hits == 0 || joined == 0)
      fail($sformatf("sweep did not span a hit (%0d) and a merge into the walk (%0d)", hits, joined));
  endtask

  function automatic request_t with_rid(input request_t request, input logic [15:0] rid);
    request.rid = rid;
    return request;
  endfunction

  task automatic background_keys(input int k, input int count);
    request_t request;
    for (int index = 0; index < count; index++) begin
      request = make_request(k, chance(50) ? KIND_HIT : KIND_MAPPED);
      if (chance(50))
        request.rid = refused_rid(k);
      send_paced(request, 3);
    end
  endtask

  // 4. More missing pages than contexts and pending entries
  task automatic test_overload();
    logic [43:0] list[$];
    request_t    request;
    int          k;
    bring_up(10, 3);
    rsp_ready_percent   = 100;
    request_gap_percent = 0;

    progress("contexts exhausted behind held read data");
    memory.clear_counts();
    memory.latency_min     = 30;
    memory.latency_max     = 200;
    memory.arready_percent = 50;
    memory.hold_data       = 1;
    intake_full_cycles     = 0;
    for (int index = 0; index < config_miss_contexts + 16; index++) begin
      k = 1 + index % 4;
      send(page_request(k, fresh_page(k, leaf_permissions()), 12'(index * 16), 12'd16, index[0]));
      send(page_request(k, mapped_pages[k][index % mapped_pages[k].size()], 12'h0, 12'd16, 0));
    end
    step_cycles(400);
    if (memory.outstanding_peak != config_miss_contexts || memory.ids_seen() != config_miss_contexts)
      fail($sformatf("%0d reads outstanding on %0d IDs with more missing pages than %0d contexts",
                     memory.outstanding_peak, memory.ids_seen(), config_miss_contexts));
    memory.hold_data = 0;
    drain(20000);
    if (intake_full_cycles == 0)
      fail("req_ready never fell with every context walking");
    progress($sformatf("req_ready low for %0d cycles, %0d reads at most outstanding", intake_full_cycles,
                       memory.outstanding_peak));

    progress("pending buffer full on a few pages, with key and length faults");
    for (int round = 0; round < 3; round++) begin
      memory.hold_data   = 1;
      intake_full_cycles = 0;
      list.delete();
      for (int index = 0; index < 6; index++)
        list.push_back(fresh_page(1, 2'b11));
      for (int index = 0; index < 90; index++) begin
        request = page_request(1, list[index % 6], 12'(32 * index), 12'd32, chance(50));
        case (random_below(5))
          0, 1: request.rid = refused_rid(1);
          2:    request.len = 12'd4000;
          default: ;
        endcase
        send(request);
      end
      step_cycles(300);
      memory.hold_data = 0;
      drain(20000);
      if (intake_full_cycles == 0)
        fail("req_ready never fell with the pending buffer full");
    end

    progress("every context walking new regions with fast read data");
    walks_in_turn(2, 160, 10 * config_miss_contexts);

    progress("slow read data under random misses");
    memory.latency_min     = 80;
    memory.latency_max     = 300;
    memory.arready_percent = 60;
    for (int index = 0; index < 900; index++) begin
      k = random_below(ENDPOINTS);
      if (chance(40))
        send(page_request(k, fresh_page(k, leaf_permissions()), 12'h0, 12'd64, index[0]));
      else
        send(make_request(k, random_kind()));
      while (send_queue.size() >= 6)
        step();
    end
    drain(30000);
  endtask

  // Walks of two-level tables into regions without a walk-cache entry keep the walk cache busy from every
  // context. The engine serves its contexts in turn, so the leaf TCE of every walk must be read within the
  // bound after its request. The answers run times the answers.
  task automatic walks_in_turn(input int rounds, input int walks, input int bound);
    logic [43:0]     page;
    longint unsigned blocks[$];
    int              k;
    int              wait_cycles;
    int              largest = 0;
    memory.latency_min     = 1;
    memory.latency_max     = 4;
    memory.arready_percent = 100;
    memory.hold_data       = 0;
    for (int round = 0; round < rounds; round++) begin
      blocks.delete();
      for (int index = 0; index < walks; index++) begin
        k    = index % 2 == 0 ? 1 : 6;
        page = new_region_page(k);
        blocks.push_back(leaf_block(k, page));
        memory.watch_block(blocks[index]);
        forget_tag(8'(index));
        while (outstanding.num() + send_queue.size() + (current_valid ? 1 : 0) >= config_miss_contexts)
          step();
        send(page_request(k, page, 12'h0, 12'd64, 0), 0, index);
      end
      drain(8000);

      // Time from each request to its leaf read
      foreach (blocks[index]) begin
        if (!memory.address_edge.exists(blocks[index]) || tag_request_edge[index] < 0) begin
          fail($sformatf("walk %0d of round %0d read no leaf TCE", index, round));
          continue;
        end
        wait_cycles = int'(memory.address_edge[blocks[index]] - tag_request_edge[index]);
        if (wait_cycles > largest)
          largest = wait_cycles;
        if (wait_cycles > bound)
          fail($sformatf("leaf TCE at %h read %0d cycles after its request, bound %0d", blocks[index] << 5,
                         wait_cycles, bound));
      end
      memory.forget_blocks();
    end
    progress($sformatf("%0d walks, leaf TCE read at most %0d cycles after the request", rounds * walks, largest));
  endtask

  // 5. Table accesses among lookups at full rate
  task automatic test_tables();
    logic [1:0]   response;
    int           k;
    bring_up(10, 3);
    memory.latency_min     = 4;
    memory.latency_max     = 30;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;
    warm_hit_pages(0, 6);

    progress("register map");
    register_map_checks();

    progress("table reads and writes among hits");
    fork
      hit_traffic(6000, 0, 6, 0);
      begin
        for (int round = 0; round < 12; round++) begin
          check_table(0, 8'h01 + 8'(round));
          check_table(1, endpoint_id[round % ENDPOINTS]);
          write_routing(8'hd0 + 8'(round), {23'(random_below(1 << 23)), 8'(random_below(256)), 1'(round % 2)});
          check_table(0, 8'hd0 + 8'(round));
          write_routing(8'h11, round % 2 == 0 ? {23'h0, 8'(endpoint_id[1]), 1'b1} : setup_routing[8'h11]);
          check_table(0, 8'h11);
          write_routing(8'h02, round % 3 == 0 ? 32'h0 : setup_routing[8'h02]);
        end
        write_routing(8'h02, setup_routing[8'h02]);
        write_routing(8'h11, setup_routing[8'h11]);
      end
    join
    drain(4000);

    progress("descriptor rewrites in traffic");
    fork
      hit_traffic(6000, 0, 6, 0);
      begin
        // New key, new bypass window, then a new table base
        k = 3;
        setup_descriptor[k].key_mask = 16'h0000;
        setup_descriptor[k].key_rid  = 16'h2000;
        write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
        wait_not_busy(6000);
        check_table(1, endpoint_id[k]);
        setup_descriptor[k].key_mask = 16'hffff;
        setup_descriptor[k].bypass_enable = 1;
        setup_descriptor[k].bypass_base   = 24'hc0_0000;
        setup_descriptor[k].bypass_size   = 12'd4;
        write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
        wait_not_busy(6000);
        rebase_endpoint(1);
        check_table(1, endpoint_id[1]);
        rebase_endpoint(2);
        setup_descriptor[0].valid = 0;
        write_descriptor(endpoint_id[0], encode_descriptor(setup_descriptor[0]), 0, response);
        wait_not_busy(6000);
        setup_descriptor[0].valid = 1;
        write_descriptor(endpoint_id[0], encode_descriptor(setup_descriptor[0]), 0, response);
        wait_not_busy(6000);
      end
    join
    drain(6000);

    progress("request merging into a finished walk while its descriptor is made invalid");
    invalid_descriptor_merges(6);

    progress("misses around a rebase of the descriptor");
    rebase_misses(5);

    progress("requests after the rewrites");
    background_traffic(1500, 3);
    drain(8000);
  endtask

  // Move an endpoint to a copy of its tables with new real pages
  bit          storm_running = 0;
  logic [43:0] storm_pages[$];
  logic [43:0] storm_invalidated[$];

  // Keep misses and merges of one endpoint coming
  task automatic miss_storm(input int k);
    logic [43:0] page;
    while (storm_running) begin
      page = fresh_page(k, 2'b11);
      storm_pages.push_back(page);
      send_paced(page_request(k, page, 12'h0, 12'd64, 0), 2);
      send_paced(page_request(k, page, 12'h40, 12'd64, 1), 2);
    end
  endtask

  // Every storm page outside the invalidated regions is walked once
  task automatic check_storm_walks(input int k);
    logic [39:0] tables[$];
    logic [39:0] skipped[$];
    int          expected = 0;
    int          reads = 0;
    foreach (storm_pages[index])
      foreach (storm_invalidated[other])
        if (storm_pages[index][43:9] == storm_invalidated[other][43:9] &&
            !table_listed(skipped, leaf_table(k, storm_pages[index])))
          skipped.push_back(leaf_table(k, storm_pages[index]));
    foreach (storm_pages[index])
      if (!table_listed(skipped, leaf_table(k, storm_pages[index]))) begin
        expected++;
        if (!table_listed(tables, leaf_table(k, storm_pages[index])))
          tables.push_back(leaf_table(k, storm_pages[index]));
      end
    foreach (tables[index])
      reads += memory.reads_of_table(tables[index]);
    if (reads != expected)
      fail($sformatf("%0d pages missed among page invalidations read their leaf TCEs %0d times", expected, reads));
    progress($sformatf("%0d pages walked once each among %0d page invalidations", expected, storm_invalidated.size()));
  endtask

  // Invalidate a page whose walk has just started
  task automatic invalidate_open_page(input int k);
    logic [43:0] page = fresh_page(k, 2'b11);
    logic [1:0]  response;
    bit          dropped;
    storm_invalidated.push_back(page);
    write_register(REG_INV_ENDPOINT, 32'(endpoint_id[k]));
    write_register(REG_INV_PAGE_LO, page[31:0]);
    write_register(REG_INV_PAGE_HI, {20'h0, page[43:32]});
    send(page_request(k, page, 12'h0, 12'd64, 0));
    send(page_request(k, page, 12'h80, 12'd64, 1));
    step_cycles(2 + random_below(10));
    memory_change(tce_address(leaf_table(k, page), page, 0), tce(random_real_page(), 2'b11));
    lite_write(REG_INV_CMD, 32'h2, 4'hf, response, dropped);
    if (dropped || response != RESP_OKAY)
      fail("page invalidation not answered OKAY");
    else begin
      invalidation_started(1, endpoint_id[k], page, memory_version, -1);
      busy_possible = 1;
    end
    wait_not_busy(3000);
  endtask

  // Three requests wait for a walk that an invalidation marks stale. With rsp_ready low, the stale context
  // answers into the output buffer and is freed, and INV_BUSY must stay 1 until those answers have left.
  task automatic stale_answers_waiting(input int k);
    logic [43:0]     page;
    longint unsigned block;
    logic [31:0]     value;
    logic [1:0]      response;
    bit              waiting;
    for (int round = 0; round < 4; round++) begin
      page  = fresh_page(k, 2'b11);
      block = leaf_block(k, page);
      memory.hold_block(block);
      rsp_ready_percent = 0;
      for (int index = 0; index < 3; index++)
        send(page_request(k, page, 12'(64 * index), 12'd64, index[0]));
      wait_address(block, 400);
      step_cycles(10);

      // Change the leaf, invalidate, then let the stale walk end
      memory_change(tce_address(leaf_table(k, page), page, 0), tce(random_real_page(), 2'b11));
      invalidate(round % 2 == 0, endpoint_id[k], page, 0, response);
      memory.release_block(block, edge_now + 2);
      step_cycles(round % 2 == 0 ? 40 : 400);
      waiting = rsp_valid;
      for (int poll = 0; poll < 4; poll++) begin
        read_status(value);
        if (!value[1])
          fail("INV_BUSY reads 0 while answers of a stale context wait at the response port");
      end
      if (!waiting || !rsp_valid)
        fail("no answer of the stale context waited at the response port");

      // Let the answers go, then the page must use the new leaf
      rsp_ready_percent = 100;
      wait_not_busy(6000);
      drain(3000);
      send(page_request(k, page, 12'h100, 12'd64, 1));
      drain(3000);
      memory.forget_blocks();
    end
  endtask

  task automatic rebase_endpoint(input int k);
    logic [1:0] response;
    rebase_tables(k);
    write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
    wait_not_busy(6000);
  endtask

  // Stage a descriptor and return the cycles from the start of the last staging write to its handshake, which
  // a TABLE_CMD write started at the same cfg_clk phase will take as well.
  task automatic stage_descriptor_timed(input logic [127:0] value, output int lag);
    longint started;
    for (int word = 0; word < 3; word++)
      write_register(REG_TABLE_DATA0 + 16'(4 * word), value[32 * word +: 32]);
    align_cfg();
    started = edge_now;
    write_register(REG_TABLE_DATA0 + 12, value[127:96]);
    lag = int'(write_handshake_edge() - started);
  endtask

  // A second request to a missing page is sent 0 to 12 cycles after the handshake of a TABLE_CMD write that
  // makes the endpoint invalid, and the first request's read data returns from 4 cycles before to 4 cycles
  // after it. P2 releases the second request while its context's walk may just have ended.
  task automatic invalid_descriptor_merges(input int k);
    logic [43:0]     page;
    longint unsigned block;
    logic [127:0]    value;
    logic [1:0]      response;
    longint          started;
    longint          planned;
    longint          command_edge;
    longint          response_edge;
    int              lag;
    int              distance;
    int              unrouted_count[13];
    int              old_count[13];
    request_t        first_request;
    request_t        second_request;

    lite_w_delay_max = 0;
    for (int position = 0; position <= 12; position++) begin
      unrouted_count[position] = 0;
      old_count[position]      = 0;
    end
    for (int second = 0; second <= 12; second++)
      for (int offset = -4; offset <= 4; offset++) begin
        page           = fresh_page(k, 2'b11);
        block          = leaf_block(k, page);
        first_request  = page_request(k, page, 12'h000, 12'd64, 0);
        second_request = page_request(k, page, 12'h800, 12'd64, 1);
        forget_tag(TAG_FIRST);
        forget_tag(TAG_SECOND);
        memory.hold_block(block);
        send(first_request, 0, TAG_FIRST);
        wait_address(block, 400);

        // Stage the invalid descriptor and plan the second request and the read data
        setup_descriptor[k].valid = 0;
        value = encode_descriptor(setup_descriptor[k]);
        stage_descriptor_timed(value, lag);
        align_cfg();
        started = edge_now + 4;
        planned = started + lag + second;
        memory.release_block(block, planned + offset);
        step_cycles(4);
        fork
          descriptor_command(endpoint_id[k], value, 0, response);
          begin
            step_cycles(int'(planned - edge_now) - 1);
            send(second_request, 0, TAG_SECOND);
          end
        join
        command_edge  = write_handshake_edge();
        response_edge = lite_b_edge;
        wait_not_busy(6000);
        drain(3000);
        step_cycles(16);

        // Check the answers
        expect_one_response(TAG_FIRST, "request that opened the walk");
        expect_one_response(TAG_SECOND, "request that merged");
        if (response != RESP_OKAY)
          fail($sformatf("descriptor write answered %s", response_name(response)));
        if (tag_request_edge[TAG_SECOND] != planned || !memory.data_edge.exists(block) ||
            memory.data_edge[block] != planned + offset)
          fail($sformatf("second request at edge %0d, read data at %0d, not as planned at %0d and %0d",
                         tag_request_edge[TAG_SECOND], memory.data_edge.exists(block) ? memory.data_edge[block] : -1,
                         planned, planned + offset));
        distance = int'(tag_request_edge[TAG_SECOND] - command_edge);
        if (tag_request_edge[TAG_SECOND] > response_edge && tag_response_status[TAG_SECOND] != STATUS_UNROUTED)
          fail($sformatf("request taken after the B response answered %s",
                         status_name(tag_response_status[TAG_SECOND])));
        if (distance >= 0 && distance <= 12) begin
          if (tag_response_status[TAG_SECOND] == STATUS_UNROUTED)
            unrouted_count[distance]++;
          else
            old_count[distance]++;
        end
        memory.forget_blocks();

        // Make the endpoint valid again
        setup_descriptor[k].valid = 1;
        write_descriptor_idle(endpoint_id[k], encode_descriptor(setup_descriptor[k]));
      end
    lite_w_delay_max = 2;

    for (int position = 0; position <= 12; position++) begin
      progress($sformatf("second request %2d cycles after the TABLE_CMD handshake: %0d UNROUTED, %0d from the old descriptor",
                         position, unrouted_count[position], old_count[position]));
      if (unrouted_count[position] + old_count[position] == 0)
        fail($sformatf("no second request came %0d cycles after the TABLE_CMD handshake", position));
    end
  endtask

  // A miss is sent 0 to 12 cycles after the handshake of a TABLE_CMD write that moves the endpoint to a copy of
  // its tables. A lookup that read the old descriptor may open a context, but once INV_BUSY reads 0 only the
  // new tables may be used.
  task automatic rebase_misses(input int k);
    logic [43:0]  page;
    logic [127:0] value;
    logic [1:0]   response;
    longint       started;
    longint       command_edge;
    int           lag;
    int           distance;
    bit           reached[13];

    lite_w_delay_max = 0;
    for (int position = 0; position <= 12; position++)
      reached[position] = 0;
    for (int second = 0; second <= 12; second++) begin
      page = fresh_page(k, 2'b11);
      rebase_tables(k);
      value = encode_descriptor(setup_descriptor[k]);
      forget_tag(TAG_FIRST);
      stage_descriptor_timed(value, lag);
      align_cfg();
      started = edge_now + 4;
      step_cycles(4);
      fork
        descriptor_command(endpoint_id[k], value, 0, response);
        begin
          step_cycles(int'(started + lag + second - edge_now) - 1);
          send(page_request(k, page, 12'h0, 12'd64, 0), 0, TAG_FIRST);
        end
      join
      command_edge = write_handshake_edge();
      if (response != RESP_OKAY)
        fail($sformatf("descriptor write answered %s", response_name(response)));
      wait_not_busy(6000);
      drain(3000);
      expect_one_response(TAG_FIRST, "miss around the rebase");
      distance = int'(tag_request_edge[TAG_FIRST] - command_edge);
      if (distance >= 0 && distance <= 12)
        reached[distance] = 1;

      // Only the new tables from here
      send(page_request(k, page, 12'h40, 12'd64, 0));
      send(page_request(k, page, 12'h80, 12'd64, 1));
      drain(3000);
    end
    lite_w_delay_max = 2;
    for (int position = 0; position <= 12; position++)
      if (!reached[position])
        fail($sformatf("no miss came %0d cycles after the TABLE_CMD handshake", position));
  endtask

  // Copy an endpoint's tables to a new base with new real pages, leaving the descriptor unwritten
  function automatic void rebase_tables(input int k);
    logic [39:0] new_base = setup_descriptor[k].base + 40'h0000_8000 + 40'(random_below(256));
    logic [39:0] old_base = setup_descriptor[k].base;
    logic [43:0] pages[$];
    logic [63:0] old_leaf;
    pages = mapped_pages[k];
    setup_descriptor[k].base = new_base;
    next_table_page[k] = new_base + 1;
    mapped_pages[k].delete();
    hit_pages[k].delete();
    foreach (pages[index]) begin
      // The copy keeps each page's permissions
      setup_descriptor[k].base = old_base;
      old_leaf = memory_get(tce_address(leaf_table(k, pages[index]), pages[index], 0));
      setup_descriptor[k].base = new_base;
      add_mapping(k, pages[index], old_leaf[1:0]);
    end
  endfunction

  // INV_CMD words that must be refused, besides 0 and 3
  logic [31:0] refused_words[$] = '{32'h5, 32'h6, 32'h7, 32'h8, 32'h14, 32'h104, 32'h8000_0004, 32'h0001_0002,
                                    32'h0000_0081, 32'hffff_ffff};

  task automatic register_map_checks();
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    logic [15:0] holes[$] = '{16'h00c, 16'h010, 16'h0fc, 16'h108, 16'h10c, 16'h130, 16'h200, 16'h8100, 16'hffff};

    // Identification and unused addresses
    check_register(REG_ID | 16'h3, 32'hffff_ffff, 32'h494f_4d55);
    foreach (holes[index]) begin
      expect_read(holes[index], RESP_DECERR, data);
      expect_write(holes[index], 32'h5a5a_5a5a, 4'hf, RESP_DECERR);
    end

    // Read-only registers keep their value
    lite_write(REG_ID, 32'h0, 4'hf, response, dropped);
    if (dropped || response == RESP_DECERR)
      fail("write to ID not answered OKAY or SLVERR");
    check_register(REG_ID, 32'hffff_ffff, 32'h494f_4d55);
    lite_write(REG_CONFIG, 32'h0, 4'hf, response, dropped);
    read_identity();

    // Byte strobes on the staging registers
    write_register(REG_TABLE_DATA0 + 4, 32'h1122_3344);
    expect_write(REG_TABLE_DATA0 + 4 + 2, 32'haabb_ccdd, 4'b0101, RESP_OKAY);
    check_register(REG_TABLE_DATA0 + 4, 32'hffff_ffff, 32'h11bb_33dd);
    write_register(REG_TABLE_DATA0 + 12, 32'h0);
    expect_write(REG_TABLE_DATA0 + 12, 32'hcafe_f00d, 4'b1010, RESP_OKAY);
    check_register(REG_TABLE_DATA0 + 12, 32'hffff_ffff, 32'hca00_f000);
    write_register(REG_INV_PAGE_LO, 32'hdead_beef);
    write_register(REG_INV_PAGE_HI, 32'hffff_fabc);
    write_register(REG_INV_ENDPOINT, 32'hffff_ff5a);
    expect_write(REG_INV_PAGE_LO, 32'h0000_0000, 4'b0010, RESP_OKAY);
    check_register(REG_INV_PAGE_LO, 32'hffff_ffff, 32'hdead_00ef);
    check_register(REG_INV_PAGE_HI, 32'h0000_0fff, 32'h0000_0abc);
    check_register(REG_INV_ENDPOINT, 32'h0000_00ff, 32'h0000_005a);
    check_register(REG_INV_CMD, 32'hffff_ffff, 32'h0);

    // Command registers need every strobe and exactly one invalidation bit
    write_register(REG_TABLE_DATA0, 32'h0000_0123);
    expect_write(REG_TABLE_CMD, {22'h0, 1'b1, 1'b0, 8'h0b}, 4'b0111, RESP_SLVERR);
    expect_write(REG_TABLE_CMD, {22'h0, 1'b1, 1'b0, 8'h0b}, 4'b1110, RESP_SLVERR);
    check_table(0, 8'h0b);
    if (table_cmd_known)
      check_register(REG_TABLE_CMD, 32'h0000_03ff, {22'h0, table_cmd_value});
    expect_write(REG_INV_CMD, 32'h0, 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h3, 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h1, 4'b0111, RESP_SLVERR);
    foreach (refused_words[index])
      expect_write(REG_INV_CMD, refused_words[index], 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h4, 4'b0111, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h4, 4'b1110, RESP_SLVERR);
    check_status_idle();
    write_routing(8'h0b, 32'h8000_0123);
    check_register(REG_TABLE_CMD, 32'h0000_03ff, {22'h0, 1'b1, 1'b0, 8'h0b});
    check_table(0, 8'h0b);
    check_register(REG_TABLE_CMD, 32'h0000_03ff, {22'h0, 1'b0, 1'b0, 8'h0b});

    // A read and a write at once
    fork
      write_register(REG_TABLE_DATA0 + 8, 32'h7777_8888);
      check_register(REG_CONFIG, 32'hffff_ffff, {11'h0, 1'b1, 4'd8, 1'b0, 7'd64, 2'b0, 6'(config_miss_contexts)});
    join
    check_register(REG_TABLE_DATA0 + 8, 32'hffff_ffff, 32'h7777_8888);
  endtask

  task automatic check_status_idle();
    logic [31:0] value;
    read_status(value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h with no invalidation running", value));
  endtask

  // 6. Answers to waiting requests among full-rate hits
  task automatic test_answers();
    logic [43:0] page;
    int          k;
    bring_up(10, 3);
    memory.latency_min     = 8;
    memory.latency_max     = 40;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;
    warm_hit_pages(0, 6);
    response_limit = 500;
    progress("hits at full rate while walks complete");
    for (int index = 0; index < 7000; index++) begin
      while (send_queue.size() >= 3)
        step();
      k = random_below(7);
      if (index % 10 == 0) begin
        page = fresh_page(k, leaf_permissions());
        send(page_request(k, page, 12'h0, 12'd128, 0));
        send(page_request(k, page, 12'h80, 12'd128, 1));
        send(page_request(k, page, 12'h100, 12'd128, 0));
      end
      else
        send(make_request(k, KIND_HIT));
    end
    drain(4000);
    progress($sformatf("largest latency %0d cycles", latency_max_seen));

    answer_bound_step();
  endtask

  //--------------------------------------------------------------------------
  // Answer bound

  localparam int PENDING_ENTRIES    = 64;
  localparam int INTAKE_ENTRIES     = 8;
  localparam int SWEEP_STEPS        = 256;
  localparam int WALK_LEVEL_CYCLES  = 10;
  localparam int PIPELINE_CYCLES    = 10;
  localparam int BUSY_MARGIN_CYCLES = 60;

  bit stream_running = 0;

  // Walk, then one answer slot per pending entry and per intake entry ahead
  function automatic int answer_wait_bound(input int depth, input int read_cycles, input int slot_cycles);
    return depth * (read_cycles + WALK_LEVEL_CYCLES) + slot_cycles * (PENDING_ENTRIES + INTAKE_ENTRIES) +
           PIPELINE_CYCLES;
  endfunction

  // Return read data a fixed time after the address handshake
  function automatic void fixed_read_cycles(input int cycles);
    memory.latency_min     = cycles - 1;
    memory.latency_max     = cycles - 1;
    memory.arready_percent = 100;
  endfunction

  // Send one request per cycle from bus 0
  task automatic page_stream(input logic [43:0] page);
    request_t request;
    while (stream_running) begin
      while (send_queue.size() >= 2)
        step();
      request.addr  = {8'h00, page, 12'(8 * random_below(512))};
      request.rid   = {8'h00, 8'(random_below(256))};
      request.tag   = '0;
      request.len   = 12'd8;
      request.write = chance(50);
      send(request);
    end
  endtask

  function automatic void time_answers(input int bound);
    answer_bound           = bound;
    answer_longest         = 0;
    answer_longest_request = -1;
    answers_late           = 0;
    answer_late_first      = -1;
    answer_late_last       = -1;
    answer_first_serial    = next_serial;
  endfunction

  task automatic answer_summary(input string what);
    if (answers_late > 0)
      fail($sformatf("%s: %0d answers later than %0d cycles, among requests %0d to %0d, longest %0d (request %0d)",
                     what, answers_late, answer_bound, answer_late_first, answer_late_last, answer_longest,
                     answer_longest_request));
    progress($sformatf("%s: %0d requests, longest answer %0d cycles (request %0d), bound %0d", what,
                       next_serial - answer_first_serial, answer_longest, answer_longest_request, answer_bound));
    answer_bound = 0;
  endtask

  // Stream to a page whose walk faults. The fault fills nothing, so the context stays Done and takes every
  // later request.
  task automatic fault_stream(input logic [43:0] page, input int cycles);
    map_page(0, page, 2'b00, random_real_page());
    fixed_read_cycles(20);
    time_answers(answer_wait_bound(2, 20, 2));
    stream_running = 1;
    fork
      page_stream(page);
      begin
        step_cycles(cycles);
        stream_running = 0;
      end
    join
    drain(8000);
    answer_summary("fault stream");
  endtask

  // Stream with an invalidation of the endpoint during the first walk
  task automatic invalidation_stream(input logic [43:0] page, input int kind);
    string           what = kind == 0 ? "descriptor write" : (kind == 1 ? "INV_CMD 1" : "INV_CMD 4");
    int              busy_bound = 4 * SWEEP_STEPS + BUSY_MARGIN_CYCLES;
    longint unsigned block = leaf_block(0, page);
    longint          stream_start;
    longint          started;
    logic [31:0]     value;
    logic [1:0]      response;
    memory.watch_block(block);
    fixed_read_cycles(60);
    if (kind == 0)
      stage_descriptor(encode_descriptor(setup_descriptor[0]));
    time_answers(answer_wait_bound(2, 60, 4));
    stream_start   = edge_now;
    stream_running = 1;
    fork
      page_stream(page);
      begin
        // Invalidate while the leaf read is outstanding
        wait_address(block, 400);
        case (kind)
          0:       descriptor_command(0, encode_descriptor(setup_descriptor[0]), 0, response);
          1:       invalidate(0, 0, '0, 0, response);
          default: invalidate_all(-1, 0, response);
        endcase
        started = lite_b_edge;
        progress($sformatf("%s B response %0d cycles into the stream, leaf read address at %0d", what,
                           started - stream_start, memory.address_edge[block] - stream_start));

        // Poll while the stream goes on. Past the bound the stream runs on to twice the bound, so that a
        // failure shows how long INV_BUSY stays 1.
        do
          read_status(value);
        while (value[1] && edge_now - started <= 2 * busy_bound);
        if (value[1])
          fail($sformatf("STATUS.INV_BUSY still 1 %0d cycles after the %s, bound %0d", edge_now - started, what,
                         busy_bound));
        else if (edge_now - started > busy_bound)
          fail($sformatf("STATUS.INV_BUSY read 0 %0d cycles after the %s, bound %0d", edge_now - started, what,
                         busy_bound));
        else
          progress($sformatf("INV_BUSY read 0 %0d cycles after the %s, bound %0d", edge_now - started, what,
                             busy_bound));
        stream_running = 0;
      end
    join
    drain(8000);
    wait_not_busy(6000);
    memory.forget_blocks();
    answer_summary(what);
  endtask

  task automatic answer_bound_step();
    logic [43:0] page;

    // Set up endpoint 0 alone, two levels behind bus 0
    progress("answer bound: core reset, endpoint 00 with two levels behind bus 00");
    hold_core_reset(4);
    wait_ready(2000);
    setup_descriptor[0].valid         = 1;
    setup_descriptor[0].depth         = 3'd2;
    setup_descriptor[0].base          = next_table_page[0];
    setup_descriptor[0].key_rid       = '0;
    setup_descriptor[0].key_mask      = 16'hffff;
    setup_descriptor[0].bypass_enable = 0;
    next_table_page[0]++;
    write_routing(0, 32'h1);
    write_descriptor_idle(0, encode_descriptor(setup_descriptor[0]));
    response_limit = 10000;

    // Pick a fault page outside the region of page 12658
    do
      page = 44'(random_below(1 << 18));
    while (page[17:9] == 9'h093);
    progress($sformatf("one request per cycle to page %h, whose walk faults", page));
    fault_stream(page, 4000);

    // Run each invalidation on page 12658. The page is invalidated between rounds, so that each round starts
    // with a miss.
    map_page(0, 44'h12658, 2'b11, random_real_page());
    for (int kind = 0; kind < 3; kind++) begin
      if (kind > 0)
        invalidate_idle(1, 0, 44'h12658);
      progress("one request per cycle to page 12658, endpoint invalidated during the walk");
      invalidation_stream(44'h12658, kind);
    end
  endtask

  // A request whose address has a high byte with bit 0 set: it never looks up the cache, but its word stays in
  // the intake queue
  function automatic request_t high_request(input int k, input logic [43:0] page);
    request_t request = page_request(k, page, 12'(8 * random_below(512)), 12'd8, chance(50));
    request.addr[63:56] = 8'h01 | 8'(2 * random_below(128));
    return request;
  endfunction

  task automatic high_stream(input int k, input logic [43:0] page);
    while (stream_running) begin
      while (send_queue.size() >= 2)
        step();
      send(high_request(k, page));
    end
  endtask

  // A page invalidation while the word at the intake issue point has address bit 56 set. In the idle round
  // every one of the eight intake entries holds such a word when the steps run. In the busy round such
  // requests wait at the issue point, one per cycle, while the steps run. The cached page must be cleared,
  // so that the next request walks and gets the new real page.
  task automatic invalidate_behind_high_requests(input int k, input bit busy);
    logic [43:0] page = pick_page(hit_pages[k]);
    send(page_request(k, page, 12'h0, 12'd8, 0));
    drain(4000);
    send(page_request(k, page, 12'h40, 12'd8, 0), 0, -1, 1);
    drain(4000);
    if (!busy) begin
      for (int index = 0; index < 8; index++)
        send(high_request(k, page));
      drain(4000);
      remap_page(k, page, 0);
      wait_not_busy(3000);
    end
    else begin
      stream_running = 1;
      fork
        high_stream(k, page);
        begin
          step_cycles(20);
          remap_page(k, page, 0);
          wait_not_busy(3000);
          step_cycles(20);
          stream_running = 0;
        end
      join
      drain(4000);
    end
    send(page_request(k, page, 12'h80, 12'd8, 0));
    drain(4000);
  endtask

  // 7. Invalidations against responses, walks and merges
  task automatic test_invalidate();
    logic [43:0] page;
    logic [31:0] value;
    logic [1:0]  response;
    int          k;
    bring_up(10, 3);
    memory.latency_min     = 6;
    memory.latency_max     = 40;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;
    warm_hit_pages(1, 4);

    for (int round = 0; round < 4; round++) begin
      k    = 1 + round;
      page = pick_page(hit_pages[k]);
      progress($sformatf("invalidation by %s of endpoint %h with rsp_ready low", round % 2 ? "endpoint" : "page",
                         endpoint_id[k]));
      rsp_ready_percent = 0;
      for (int index = 0; index < 14; index++)
        send(page_request(k, page, 12'(16 * index), 12'd16, index[0]));
      step_cycles(30);
      if (round < 2)
        remap_page(k, page, round % 2);
      else
        remap_region(k, page);
      if (round >= 2)
        invalidate(round % 2 == 0, endpoint_id[k], page, 0, response);
      for (int poll = 0; poll < 3; poll++) begin
        read_status(value);
        if (!value[1])
          fail("INV_BUSY reads 0 while older responses wait at the response port");
      end
      expect_write(REG_INV_CMD, 32'h1, 4'hf, RESP_SLVERR);
      write_descriptor(endpoint_id[0], encode_descriptor(setup_descriptor[0]), 1, response);
      if (response != RESP_SLVERR)
        fail("descriptor write while INV_BUSY is 1 was not refused");
      for (int index = 0; index < 6; index++)
        send(page_request(k, page, 12'(256 + 16 * index), 12'd16, 0));
      step_cycles(20);
      rsp_ready_percent = 100;
      wait_not_busy(6000);
      for (int index = 0; index < 8; index++)
        send(page_request(k, page, 12'(512 + 16 * index), 12'd16, 0));
      drain(4000);
    end

    progress("invalidations end while hits continue");
    foreach (window_pages[0][position])
      send(page_request(0, window_pages[0][position], 12'h0, 12'd8, 0));
    drain(8000);
    fork
      for (int index = 0; index < 5000; index++) begin
        while (send_queue.size() >= 3)
          step();
        send(page_request(0, pick_page(window_pages[0]), 12'h0, 12'd64, index[0]));
      end
      begin
        step_cycles(100);
        for (int round = 0; round < 4; round++) begin
          k = 1 + round;
          invalidate(round % 2 == 1, endpoint_id[k], pick_page(hit_pages[k]), 0, response);
          wait_not_busy(1500);
          step_cycles(50);
        end
      end
    join
    drain(4000);

    progress("endpoint invalidation reads busy at once");
    invalidate(0, endpoint_id[2], '0, 0, response);
    read_status(value);
    if (!value[1])
      fail("INV_BUSY reads 0 right after an invalidation by endpoint started");
    wait_not_busy(6000);

    progress("answers of a stale context waiting at the response port");
    stale_answers_waiting(3);

    progress("tables repointed during walks");
    memory.latency_min = 60;
    memory.latency_max = 160;
    for (int round = 0; round < 4; round++) begin
      k = 1 + round % 4;
      for (int index = 0; index < 10; index++)
        send(page_request(k, fresh_page(k, 2'b11), 12'h0, 12'd64, 0));
      page = mapped_pages[k][mapped_pages[k].size() - 1];
      for (int index = 0; index < 4; index++)
        send(page_request(k, page, 12'(64 * index), 12'd64, 1));
      step_cycles(40);
      case (round)
        0: remap_page(k, page, 0);
        1: begin
             remap_region(k, page);
             invalidate(0, endpoint_id[k], '0, 0, response);
           end
        2: rebase_endpoint(k);
        3: begin
             remap_region(k, page);
             invalidate(1, endpoint_id[k], page, 0, response);
           end
      endcase
      for (int index = 0; index < 6; index++)
        send(page_request(k, page, 12'(512 + 64 * index), 12'd64, 0));
      wait_not_busy(8000);
      for (int index = 0; index < 6; index++)
        send(page_request(k, page, 12'(1024 + 64 * index), 12'd64, 0));
      drain(8000);
    end

    progress("page invalidations among misses of the same endpoint");
    memory.latency_min = 6;
    memory.latency_max = 30;
    memory.clear_counts();
    storm_running = 1;
    fork
      miss_storm(2);
      begin
        for (int round = 0; round < 30; round++)
          invalidate_open_page(2);
        storm_running = 0;
      end
    join
    drain(8000);
    check_storm_walks(2);

    progress("invalidations among mixed traffic");
    memory.latency_min = 4;
    memory.latency_max = 50;
    rsp_ready_percent  = 70;
    fork
      background_traffic(3000, 4);
      begin
        for (int round = 0; round < 8; round++) begin
          step_cycles(150 + random_below(200));
          k = 1 + random_below(5);
          remap_page(k, pick_page(mapped_pages[k]), round % 2);
          wait_not_busy(6000);
        end
      end
    join
    drain(8000);

    progress("page invalidations behind requests with address bit 56 set");
    rsp_ready_percent = 100;
    for (int round = 0; round < 8; round++)
      invalidate_behind_high_requests(1 + round % 4, round >= 4);

    invalidate_all_cases();
  endtask

  // Invalidate all

  logic [43:0] sample_pages[ENDPOINTS][$];

  // Pick cached pages of every endpoint, spread over its window pages, at most two to a set
  function automatic void sample_pages_build(input int count);
    int          size;
    logic [43:0] page;
    for (int k = 0; k < ENDPOINTS; k++) begin
      sample_pages[k].delete();
      size = window_pages[k].size();
      for (int index = 0; index < count && size > 0; index++) begin
        page = window_pages[k][index * size / count];
        if (!in_list(sample_pages[k], page))
          sample_pages[k].push_back(page);
      end
    end
  endfunction

  // Send every sample page outside one endpoint and require a hit with no read
  task automatic sample_hits(input int skipped, input string what);
    int pages = 0;
    memory.clear_counts();
    for (int k = 0; k < ENDPOINTS; k++)
      if (k != skipped)
        foreach (sample_pages[k][position]) begin
          paced_send(page_request(k, sample_pages[k][position], 12'h0, 12'd64, 0), 1, 3);
          pages++;
        end
    drain(8000);
    step_cycles(4);
    if (memory.read_count != 0)
      fail($sformatf("%s: %0d cached pages made %0d reads", what, pages, memory.read_count));
    else
      progress($sformatf("%s: %0d cached pages hit", what, pages));
  endtask

  task automatic sample_warm();
    for (int k = 0; k < ENDPOINTS; k++)
      foreach (sample_pages[k][position])
        paced_send(page_request(k, sample_pages[k][position], 12'h0, 12'd64, 0), -1, 3);
    drain(20000);
    sample_hits(-1, "sample pages warmed");
  endtask

  // Send every sample page alone. Each must read its leaf TCE again, and the first page of each region must
  // read every level, because the walk cache was cleared.
  task automatic sample_fetched_again(input string what);
    longint unsigned regions[$];
    longint unsigned region;
    longint unsigned block;
    logic [43:0]     page;
    int              depth;
    int              pages = 0;
    int              firsts = 0;
    int              wrong = 0;
    bit              first;
    for (int k = 0; k < ENDPOINTS; k++) begin
      depth = int'(setup_descriptor[k].depth);
      foreach (sample_pages[k][position]) begin
        page   = sample_pages[k][position];
        region = {12'h0, 8'(k), page[43:9]};
        first  = depth > 1;
        foreach (regions[index])
          if (regions[index] == region)
            first = 0;
        regions.push_back(region);
        block = leaf_block(k, page);
        memory.clear_counts();
        send(page_request(k, page, 12'h40, 12'd64, 1));
        drain(4000);
        step_cycles(4);
        pages++;
        firsts += first;
        if (memory.reads_of_block(block) != 1 || (first && memory.read_count != depth)) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: page %h of endpoint %h made %0d reads, %0d of its leaf TCE, expected %s", what, page,
                           endpoint_id[k], memory.read_count, memory.reads_of_block(block),
                           first ? $sformatf("%0d as the first of its region", depth) : "one leaf read"));
        end
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d more pages with wrong read counts", what, wrong - 3));
    progress($sformatf("%s: %0d pages walked again, %0d of them from the root", what, pages, firsts));
  endtask

  // Keep INV_BUSY at 1 with hits waiting at the response port
  task automatic hold_responses();
    rsp_ready_percent = 0;
    for (int index = 0; index < 4; index++)
      send(page_request(0, sample_pages[0][index % sample_pages[0].size()], 12'(64 * index), 12'd64, 0));
    step_cycles(20);
  endtask

  task automatic release_responses();
    rsp_ready_percent = 100;
    wait_not_busy(6000);
    drain(4000);
  endtask

  // Words with bit 2 and another bit, and words without all strobes, change nothing
  task automatic refused_words_keep_hits();
    logic [43:0] page = sample_pages[2][0];
    write_register(REG_INV_ENDPOINT, 32'h99);
    write_register(REG_INV_PAGE_LO, page[31:0]);
    write_register(REG_INV_PAGE_HI, {20'h0, page[43:32]});
    foreach (refused_words[index])
      expect_write(REG_INV_CMD, refused_words[index], 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h4, 4'b0111, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h4, 4'b1011, RESP_SLVERR);
    check_status_idle();
    sample_hits(-1, "refused INV_CMD words");
  endtask

  // Second commands while invalidate all runs, then invalidate all while each other kind runs
  task automatic refused_while_busy();
    logic [1:0]  response;
    logic [31:0] value;
    descriptor_t changed;
    string       kinds[3] = '{"by page", "by endpoint", "of a descriptor write"};

    hold_responses();
    invalidate_all(8'h99, 0, response);
    expect_write(REG_INV_CMD, 32'h1, 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h2, 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
    changed = setup_descriptor[3];
    changed.key_mask = 16'h0;
    write_descriptor(endpoint_id[3], encode_descriptor(changed), 1, response);
    if (response != RESP_SLVERR)
      fail("descriptor write during invalidate all was not refused");
    check_table(1, endpoint_id[3]);
    read_status(value);
    if (!value[1])
      fail("INV_BUSY reads 0 while hits wait behind invalidate all");
    release_responses();

    for (int kind = 0; kind < 3; kind++) begin
      sample_warm();
      hold_responses();
      case (kind)
        0: invalidate(1, endpoint_id[1], sample_pages[1][0], 0, response);
        1: invalidate(0, endpoint_id[2], '0, 0, response);
        2: write_descriptor(endpoint_id[3], encode_descriptor(setup_descriptor[3]), 0, response);
      endcase
      expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
      read_status(value);
      if (!value[1])
        fail($sformatf("INV_BUSY reads 0 while hits wait behind an invalidation %s", kinds[kind]));
      release_responses();
      sample_hits(kind + 1, $sformatf("invalidate all refused during an invalidation %s", kinds[kind]));
    end
  endtask

  // Block of the TCE that a walk reads at one level
  function automatic longint unsigned level_block(input int k, input logic [43:0] page, input int level);
    logic [39:0] table_page = setup_descriptor[k].base;
    logic [63:0] entry;
    for (int upper = int'(setup_descriptor[k].depth) - 1; upper > level; upper--) begin
      entry = memory_get(tce_address(table_page, page, upper));
      table_page = entry[51:12];
    end
    return longint'(tce_address(table_page, page, level) >> 5);
  endfunction

  // A region of endpoint k without tables, in one walk-cache set or in any when the set is negative
  function automatic logic [43:0] empty_region(input int k, input int walk_set);
    logic [43:0] region;
    do begin
      region = random_region_page(k);
      if (walk_set >= 0)
        region[15:9] = 7'(walk_set);
    end while (leaf_table(k, region) != 0);
    return region;
  endfunction

  // Walk a moved region across invalidate all. The three pages of a fresh region sit in cache sets below 24,
  // which the sweep has passed when a walk ends. Variant 0 holds the leaf read of a walk that has read the old
  // upper level until the sweep runs, and the stale context must fill nothing. Variant 1 holds the level-1 read
  // instead, and the stale walk must not fill the walk cache. In variant 2 the walk cache holds the old leaf
  // table, and a walk that starts right after the command must not read it.
  task automatic walk_across_all(input int k, input int variant, input int endpoint);
    int              depth = int'(setup_descriptor[k].depth);
    logic [43:0]     region;
    logic [43:0]     pages[3];
    longint unsigned block;
    logic [31:0]     value;
    logic [1:0]      response;

    region = empty_region(k, variant == 2 ? 127 - int'(random_below(24)) : -1);
    for (int index = 0; index < 3; index++) begin
      pages[index] = region | 44'(8 * index + random_below(8));
      add_mapping(k, pages[index], 2'b11);
    end

    // Start the walk, move the region, invalidate all
    if (variant < 2) begin
      block = variant == 0 ? leaf_block(k, pages[0]) : level_block(k, pages[0], 1);
      memory.hold_block(block);
      for (int index = 0; index < 3; index++)
        send(page_request(k, pages[0], 12'(64 * index), 12'd64, index[0]));
      wait_address(block, 2000);
      step_cycles(6);
      remap_region(k, pages[0]);
      invalidate_all(endpoint, 0, response);
      memory.release_block(block, edge_now + 60 + random_below(120));
      read_status(value);
      if (!value[1])
        fail("INV_BUSY reads 0 while a walk of a stale context is held");
    end
    else begin
      walk_alone(k, pages[0], depth, "first walk of a region");
      remap_region(k, pages[0]);
      invalidate_all(endpoint, 0, response);
      walk_alone(k, pages[1], depth, "walk that starts right after invalidate all");
      read_status(value);
      if (!value[1])
        fail("invalidate all ended before a walk that started with it");
    end
    wait_not_busy(6000);
    drain(4000);
    memory.forget_blocks();

    // The next walk of the region reads every level
    walk_alone(k, pages[variant == 0 ? 0 : 2], depth,
               variant == 0 ? "page of a stale walk after invalidate all" : "next walk of the region after invalidate all");

    // A page walked during the command carries the new translation
    if (variant == 2) begin
      send(page_request(k, pages[1], 12'h100, 12'd64, 0));
      drain(4000);
    end
  endtask

  // Invalidate all among traffic, with misses of several endpoints open, walks in flight and tables moved
  task automatic invalidate_all_in_traffic(input int round);
    logic [43:0] page;
    logic [43:0] moved[$];
    int          moved_endpoint[$];
    logic [1:0]  response;
    int          k;
    fork
      background_traffic(500, 4);
      begin
        step_cycles(100 + random_below(100));

        // Open misses of several endpoints
        for (k = 1; k < ENDPOINTS - 1; k++) begin
          page = fresh_page(k, 2'b11);
          send(page_request(k, page, 12'h0, 12'd64, 0));
          send(page_request(k, page, 12'h40, 12'd64, 1));
        end

        // Move cached pages and one region without invalidating them
        for (int index = 0; index < 6; index++) begin
          k    = random_below(ENDPOINTS - 1);
          page = pick_page(hit_pages[k]);
          memory_change(tce_address(leaf_table(k, page), page, 0), tce(random_real_page(), 2'b11));
          moved.push_back(page);
          moved_endpoint.push_back(k);
        end
        k    = 1 + random_below(ENDPOINTS - 2);
        page = pick_page(hit_pages[k]);
        remap_region(k, page);
        moved.push_back(page);
        moved_endpoint.push_back(k);

        step_cycles(random_below(16));
        invalidate_all(round % 2 == 0 ? 8'h99 : endpoint_id[random_below(ENDPOINTS)], 0, response);
        foreach (moved[index])
          send(page_request(moved_endpoint[index], moved[index], 12'h80, 12'd64, 0));
        wait_not_busy(8000);
        foreach (moved[index])
          send(page_request(moved_endpoint[index], moved[index], 12'hc0, 12'd64, 1));
      end
    join
    drain(8000);
  endtask

  // Invalidate-all cases of the invalidate run
  task automatic invalidate_all_cases();
    logic [1:0]  response;
    logic [31:0] value;
    int          k;
    int          endpoint;
    string       walk_cases[3] = '{"leaf read held across the command", "level-1 read held across the command",
                                   "walk started with the command"};
    memory.latency_min  = 6;
    memory.latency_max  = 30;
    rsp_ready_percent   = 100;
    request_gap_percent = 0;
    sample_pages_build(4);
    sample_warm();

    progress("invalidate all: refused INV_CMD words keep every translation");
    refused_words_keep_hits();

    progress("invalidate all: second commands and descriptor writes refused while it runs");
    refused_while_busy();

    progress("invalidate all: every earlier translation fetched again");
    sample_warm();
    invalidate_all(8'h99, 0, response);
    read_status(value);
    if (!value[1])
      fail("INV_BUSY reads 0 right after invalidate all started");
    wait_not_busy(6000);
    sample_fetched_again("after invalidate all");

    progress("invalidate all: walks of moved regions across the command");
    for (int round = 0; round < 12; round++) begin
      k        = 1 + round % 6;
      endpoint = round % 4 == 3 ? endpoint_id[k] : 8'h99;
      progress($sformatf("endpoint %h, %s, INV_ENDPOINT %h", endpoint_id[k], walk_cases[round % 3], endpoint));
      walk_across_all(k, round % 3, endpoint);
    end

    progress("invalidate all: among traffic with open misses of several endpoints");
    memory.latency_min = 20;
    memory.latency_max = 120;
    rsp_ready_percent  = 85;
    for (int round = 0; round < 4; round++) begin
      invalidate_all_in_traffic(round);
      progress($sformatf("round %0d done, %0d responses so far", round, responses_total));
    end
    rsp_ready_percent  = 100;
  endtask

  // Invalidate all right after each reset and during its sweep
  task automatic invalidate_all_resets();
    logic [1:0]  response;
    logic [31:0] value;
    memory.latency_min  = 4;
    memory.latency_max  = 16;
    rsp_ready_percent   = 100;
    request_gap_percent = 0;
    sample_pages_build(4);

    progress("invalidate all in the first cycle after a core reset");
    sample_warm();
    hold_core_reset(4);
    expect_write(REG_INV_CMD, 32'h4, 4'hf, RESP_SLVERR);
    wait_ready(2000);
    check_status_idle();
    read_identity();
    program_tables();

    progress("invalidate all in the first cycle after a cfg reset");
    sample_warm();
    hold_cfg_reset(2);
    invalidate_all(-1, 0, response);
    wait_not_busy(6000);
    sample_fetched_again("invalidate all right after a cfg reset");

    progress("core reset during the invalidate-all sweep");
    sample_warm();
    invalidate_all(8'h99, 0, response);
    read_status(value);
    if (!value[1])
      fail("INV_BUSY reads 0 right after invalidate all started");
    step_cycles(random_below(150));
    hold_core_reset(4);
    wait_ready(2000);
    check_status_idle();
    read_identity();
    program_tables();
    sample_warm();
    invalidate_idle(0, endpoint_id[1], '0);
    sample_hits(1, "endpoint invalidation after a core reset during invalidate all");

    progress("cfg reset during the invalidate-all sweep");
    sample_warm();
    invalidate_all(8'h99, 0, response);
    read_status(value);
    if (!value[1])
      fail("INV_BUSY reads 0 right after invalidate all started");
    step_cycles(random_below(150));
    hold_cfg_reset(2);
    read_identity();
    wait_not_busy(6000);
    sample_fetched_again("cfg reset during invalidate all");
  endtask

  // 8. Resets
  task automatic test_resets();
    logic [31:0] value;
    request_t    first_request;

    progress("both resets at minimum length from the start");
    present_in_reset = 1;
    bring_up(4, 2);
    memory.latency_min = 6;
    memory.latency_max = 60;
    rsp_ready_percent  = 80;
    request_gap_percent = 10;

    for (int round = 0; round < 3; round++) begin
      progress($sformatf("%s reset in mid-traffic", round == 0 ? "core" : (round == 1 ? "cfg" : "both")));
      fork
        background_traffic(500, 4);
        begin
          step_cycles(300 + random_below(200));
          if (round == 1) begin
            fork
              check_register_async();
              hold_cfg_reset(2);
            join
          end
          else begin
            fork
              hold_core_reset(4);
              if (round == 2)
                hold_cfg_reset(2);
            join

            // First request and first register access right after the reset
            first_request = make_request(2, KIND_HIT);
            send(first_request);
            read_status(value);
            if (value[0])
              fail("STATUS.READY is 1 before the sweep has ended");
            expect_write(REG_TABLE_CMD, {22'h0, 1'b1, 1'b0, 8'h01}, 4'hf, RESP_SLVERR);
            expect_write(REG_INV_CMD, 32'h1, 4'hf, RESP_SLVERR);
          end
        end
      join
      if (round != 1) begin
        wait_ready(2000);
        read_identity();
        program_tables();
        if (round == 0)
          every_set_of_endpoint_zero();
      end
      drain(20000);
    end

    progress("core-domain registers while the core is in reset");
    core_rst_n = 0;
    step_cycles(6);
    check_register(REG_CORE_RESET, 32'hffff_ffff, 32'h1);
    check_register(REG_ID, 32'hffff_ffff, 32'h494f_4d55);
    check_register(REG_CONFIG, 32'h0010_003f, 32'h0010_0000 | 32'(config_miss_contexts));
    expect_read(REG_STATUS, RESP_SLVERR, value);
    expect_read(REG_TABLE_DATA0, RESP_SLVERR, value);
    expect_write(REG_TABLE_DATA0, 32'h1, 4'hf, RESP_SLVERR);
    expect_write(REG_TABLE_CMD, 32'h0, 4'hf, RESP_SLVERR);
    expect_write(REG_INV_CMD, 32'h1, 4'hf, RESP_SLVERR);
    expect_read(REG_INV_PAGE_LO, RESP_SLVERR, value);
    core_rst_n = 1;
    send(make_request(1, KIND_HIT));
    wait_ready(2000);
    check_register(REG_CORE_RESET, 32'hffff_ffff, 32'h0);
    read_identity();

    progress("core reset in each cycle of a register transfer");
    for (int offset = -2; offset < 14; offset++)
      reset_during_transfer(offset, offset % 2 == 0, 1);

    progress("cfg reset in each cycle of a register transfer");
    program_tables();
    for (int offset = -1; offset < 12; offset++)
      reset_during_transfer(offset, offset % 2 == 0, 0);
    wait_not_busy(6000);
    for (int bus = 0; bus < 256; bus++)
      if (routing_used[bus])
        check_table(0, bus);
    present_in_reset = 0;

    progress("reset in test mode, clocked by scan_clk alone");
    test_mode_reset();

    invalidate_all_resets();
    rsp_ready_percent   = 80;
    request_gap_percent = 10;
    memory.latency_min  = 6;
    memory.latency_max  = 60;

    progress("traffic after the resets");
    background_traffic(600, 4);
    drain(20000);
  endtask

  // Hold a response, a read address and an AXI4-Lite read at the ports, stop the functional clocks, and reset
  // both domains with scan_clk as the only clock. Every ready and valid output must fall.
  task automatic test_mode_reset();
    logic [43:0] page;
    bit          held;

    // Hold outputs high
    rsp_ready_percent      = 0;
    lite_rready_percent    = 0;
    memory.arready_percent = 0;
    send(make_request(2, KIND_UNROUTED));
    page = fresh_page(3, 2'b11);
    send(page_request(3, page, 12'h0, 12'd64, 0));
    lite_araddr         = REG_ID;
    lite_ar_done        = 0;
    lite_read_dropped   = 0;
    lite_read_presented = 0;
    lite_read_finished  = 0;
    lite_read_active    = 1;
    held = 0;
    for (int cycle = 0; cycle < 200 && !held; cycle++) begin
      step();
      held = req_ready && rsp_valid && m_axi_arvalid && m_axi_rready && s_axil_rvalid && !req_valid &&
             send_queue.size() == 0;
    end
    if (!held) begin
      fail($sformatf("outputs not held high before test mode (req_ready %0d rsp_valid %0d arvalid %0d rready %0d rvalid %0d)",
                     req_ready, rsp_valid, m_axi_arvalid, m_axi_rready, s_axil_rvalid));
      return;
    end

    // Stop core_clk and cfg_clk low, then switch to scan_clk
    functional_clocks_held = 1;
    wait (functional_clocks_stopped);
    #(SCAN_PERIOD_NS / 2.0);
    test_mode  = 1;
    scan_en    = 0;
    core_rst_n = 0;
    cfg_rst_n  = 0;
    #(SCAN_PERIOD_NS / 4.0);
    repeat (4) begin
      scan_clk = 1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD_NS / 2.0);
    end

    // Check every ready and valid output
    $display("[%0d] %s: after 4 scan_clk cycles of reset: req_ready %0d rsp_valid %0d arvalid %0d rready %0d, awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
             edge_now, test_name, req_ready, rsp_valid, m_axi_arvalid, m_axi_rready, s_axil_awready, s_axil_wready,
             s_axil_bvalid, s_axil_arready, s_axil_rvalid);
    if (req_ready || rsp_valid || m_axi_arvalid || m_axi_rready)
      fail("a core-domain ready or valid output did not fall under a reset clocked by scan_clk");
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
      fail("an AXI4-Lite ready or valid output did not fall under a reset clocked by scan_clk");

    // Leave test mode with every clock low, and account for the reset the sampling loops missed
    test_mode = 0;
    note_test_mode_reset();
    functional_clocks_held = 0;
    fork
      hold_core_reset(4);
      hold_cfg_reset(2);
    join
    lite_read_active       = 0;
    rsp_ready_percent      = 80;
    lite_rready_percent    = 100;
    memory.arready_percent = 100;
    wait_ready(2000);
    read_identity();
    program_tables();
  endtask

  function automatic void note_test_mode_reset();
    drop_outstanding();
    model_core_reset(edge_now);
    core_reset_count++;
    table_cmd_known     = 0;
    busy_possible       = 0;
    core_reset_previous = 1;
    sweep_pending       = 1;
    release_edge        = -1;
    held_response       = 0;
    cfg_reset_previous  = 1;
    held_b              = 0;
    held_r              = 0;
    if (lite_read_active && !lite_read_finished) begin
      lite_read_dropped  = 1;
      lite_read_finished = 1;
    end
    memory.note_reset();
  endfunction

  // Look up every set once with endpoint 0. Its low pages match a cleared cache word, so a way that the
  // sweep left valid gives a wrong answer.
  task automatic every_set_of_endpoint_zero();
    for (int set = 0; set < 256; set++) begin
      while (send_queue.size() >= 3)
        step();
      send(page_request(0, 44'(set), 12'h0, 12'd16, set[0]));
    end
    drain(8000);
  endtask

  // A cfg-domain register read during a reset of the other side
  task automatic check_register_async();
    logic [31:0] value;
    logic [1:0]  response;
    bit          dropped;
    lite_read(REG_ID, value, response, dropped);
    if (!dropped && (response != RESP_OKAY || value != 32'h494f_4d55))
      fail("ID read around a cfg reset answered wrongly");
  endtask

  // Reset one domain around a core-domain access. A negative offset starts the reset first.
  task automatic reset_during_transfer(input int offset, input bit write_kind, input bit core_side);
    logic [1:0]  response;
    logic [31:0] value;
    bit          dropped;
    longint      reset_edge = -1;
    longint      address_edge;
    int          bus = 8'he0 + ((offset + 2) & 15);
    logic [31:0] entry = {23'(random_below(1 << 23)), 8'(random_below(256)), 1'b1};

    if (!core_side && write_kind) begin
      write_register(REG_TABLE_DATA0, entry);
      table_write_begin(0, bus, {96'h0, entry}, edge_now);
    end
    fork
      begin
        if (offset < 0)
          step_cycles(-offset);
        if (write_kind)
          lite_write(core_side ? REG_TABLE_DATA0 : REG_TABLE_CMD, core_side ? entry : {22'h0, 1'b1, 1'b0, 8'(bus)},
                     4'hf, response, dropped);
        else
          lite_read(REG_STATUS, value, response, dropped);
      end
      begin
        if (offset > 0)
          step_cycles(offset);
        reset_edge = edge_now + 1;
        if (core_side)
          hold_core_reset(4);
        else
          hold_cfg_reset(2);
      end
    join
    address_edge = write_kind ? lite_aw_edge : lite_ar_edge;

    if (core_side) begin
      // An access taken at the first cfg edge of the reset must be refused. One taken at the last edge may be
      // done once the core leaves reset, and one taken before the reset may have been done already.
      if (dropped)
        fail($sformatf("access with a core reset at offset %0d was not answered", offset));
      else if (response != RESP_SLVERR && response != RESP_OKAY)
        fail($sformatf("access with a core reset at offset %0d answered %s", offset, response_name(response)));
      else if (response == RESP_OKAY && address_edge >= reset_edge && address_edge <= reset_edge + 1)
        fail($sformatf("access taken at edge %0d, with the core reset from edge %0d, answered OKAY",
                       address_edge, reset_edge));
      wait_ready(2000);
    end
    else begin
      if (write_kind) begin
        // Read the entry back, as the command may have run or been dropped
        table_write_end(0, bus, !dropped && response == RESP_OKAY, lite_b_edge);
        if (dropped)
          check_table_either(bus, entry);
        else if (response != RESP_OKAY)
          fail($sformatf("routing write with a cfg reset at offset %0d answered %s", offset, response_name(response)));
      end
      else if (!dropped && response != RESP_OKAY)
        fail($sformatf("STATUS read with a cfg reset at offset %0d answered %s", offset, response_name(response)));
      if (offset < 0 && dropped)
        fail($sformatf("access presented after a cfg reset at offset %0d was dropped", offset));
      read_identity();
    end
  endtask

  // Accept the old or the new entry after a dropped routing write
  task automatic check_table_either(input int bus, input logic [31:0] entry);
    logic [127:0] value;
    logic [127:0] old_value = table_current(0, bus);
    read_table(0, bus, value);
    if (value[31:0] == entry) begin
      table_write_begin(0, bus, {96'h0, entry}, edge_now);
      table_write_end(0, bus, 1, edge_now);
    end
    else if (value[31:0] != old_value[31:0])
      fail($sformatf("routing entry %h reads %h after a dropped write of %h over %h", bus, value[31:0], entry,
                     old_value[31:0]));
  endtask

  // 9. Response back-pressure with hits every cycle
  task automatic test_backpressure();
    int k;
    bring_up(10, 3);
    memory.latency_min  = 4;
    memory.latency_max  = 30;
    request_gap_percent = 0;
    rsp_ready_percent   = 100;
    warm_hit_pages(0, 6);

    progress("rsp_ready toggling");
    fork
      hit_traffic(1500, 0, 6, 0);
      repeat (1500) begin
        rsp_ready_percent = rsp_ready_percent == 100 ? 0 : 100;
        step();
      end
    join
    drain(4000);

    progress("rsp_ready random");
    rsp_ready_percent = 50;
    hit_traffic(1500, 0, 6, 0);
    drain(8000);

    progress("rsp_ready held low for long stretches");
    intake_full_cycles = 0;
    fork
      begin
        for (int index = 0; index < 2500; index++) begin
          while (send_queue.size() >= 3)
            step();
          k = random_below(7);
          send(index % 25 == 0 ? page_request(k, fresh_page(k, 2'b11), 12'h0, 12'd32, 0) : make_request(k, KIND_HIT));
        end
      end
      repeat (8) begin
        rsp_ready_percent = 0;
        step_cycles(60 + random_below(200));
        rsp_ready_percent = chance(50) ? 100 : 60;
        step_cycles(100 + random_below(200));
      end
    join
    rsp_ready_percent = 100;
    drain(8000);
    if (intake_full_cycles == 0)
      fail("req_ready never fell while rsp_ready was held low");
    progress($sformatf("req_ready low for %0d cycles", intake_full_cycles));

    progress("output buffer and intake queue filled with rsp_ready low");
    fill_output_buffer(0, 24);
  endtask

  // Hits sent with rsp_ready low fill the eight output entries and the eight intake entries, and then
  // req_ready stays 0. None is lost when rsp_ready rises.
  task automatic fill_output_buffer(input int k, input int count);
    logic [43:0] pages[$];
    longint      taken;
    for (int index = 0; index < count; index++)
      pages.push_back(window_pages[k][index]);
    foreach (pages[index])
      send(page_request(k, pages[index], 12'h0, 12'd8, 0));
    drain(4000);
    for (int round = 0; round < 2; round++) begin
      rsp_ready_percent = 0;
      step_cycles(2);
      taken = requests_total;
      foreach (pages[index])
        send(page_request(k, pages[index], 12'(64 * round), 12'd64, round[0]));
      step_cycles(60);
      taken = requests_total - taken;
      progress($sformatf("%0d hits taken with rsp_ready low, req_ready %0d", taken, req_ready));
      if (taken != 16 || req_ready)
        fail($sformatf("%0d hits taken with rsp_ready low and req_ready %0d, not 16 (8 output and 8 intake entries) and 0",
                       taken, req_ready));
      rsp_ready_percent = 100;
      drain(4000);
    end
  endtask

  // 10. Every status, window and range edge, bus errors
  task automatic test_faults();
    request_t    request;
    request_t    pair;
    logic [43:0] page;
    descriptor_t descriptor;
    int          k;
    bring_up(10, 3);
    memory.latency_min     = 4;
    memory.latency_max     = 40;
    memory.exokay_percent  = 30;
    rsp_ready_percent      = 90;
    request_gap_percent    = 10;
    lite_bready_percent    = 70;
    lite_rready_percent    = 40;

    // Read errors at the leaf and at an upper level
    for (k = 1; k < 5; k++) begin
      page = fresh_page(k, 2'b11);
      error_blocks[longint'(tce_address(leaf_table(k, page), page, 0) >> 5)] = k[0] ? RESP_SLVERR : RESP_DECERR;
      page = fresh_page(k, 2'b11);
      error_blocks[longint'(tce_address(setup_descriptor[k].base, page, int'(setup_descriptor[k].depth) - 1) >> 5)] =
        k[0] ? RESP_DECERR : RESP_SLVERR;
    end
    page = fresh_page(0, 2'b11);
    error_blocks[longint'(tce_address(setup_descriptor[0].base, page, 0) >> 5)] = RESP_SLVERR;

    progress("every kind of request, one at a time");
    for (int index = 0; index < 400; index++) begin
      k = random_below(ENDPOINTS);
      send(make_request(k, kind_t'(index % 10)));
      if (index % 4 == 0)
        drain(3000);
    end
    drain(4000);

    progress("bus errors on the walk");
    for (k = 0; k < 5; k++)
      foreach (mapped_pages[k][position])
        if (position >= mapped_pages[k].size() - 3)
          send(page_request(k, mapped_pages[k][position], 12'h10, 12'd16, position[0]));
    drain(4000);
    for (k = 0; k < 5; k++)
      foreach (mapped_pages[k][position])
        if (position >= mapped_pages[k].size() - 3)
          send(page_request(k, mapped_pages[k][position], 12'h20, 12'd16, 0));
    drain(4000);

    progress("bypass window edges");
    request_gap_percent = 0;
    for (int index = 0; index < 4; index++) begin
      k = index % 2 == 0 ? 4 : 5;
      descriptor = setup_descriptor[k];
      send_bypass(k, -1);
      send_bypass(k, 0);
      send_bypass(k, int'(descriptor.bypass_size) - 1);
      send_bypass(k, int'(descriptor.bypass_size));
    end
    drain(3000);

    progress("bypass and translated requests with one page, consecutive cycles");
    for (int index = 0; index < 12; index++) begin
      page = pick_page(mapped_pages[4]);
      request = page_request(4, page, 12'h40, 12'd64, index[0]);
      pair = request;
      pair.addr[63:40] = setup_descriptor[4].bypass_base + 24'(index % 2);
      if (index % 3 == 0)
        pair.addr[63:56] = 8'h7e;
      if (index % 2 == 0) begin
        send(pair);
        send(request);
      end
      else begin
        send(request);
        send(pair);
      end
      if (index % 4 == 3)
        drain(3000);
    end
    drain(3000);

    progress("unrouted and routed bus of one endpoint field, consecutive cycles");
    for (int index = 0; index < 8; index++) begin
      page = index < 4 ? fresh_page(2, 2'b11) : pick_page(hit_pages[2]);
      request = page_request(2, page, 12'h0, 12'd64, 0);
      pair = request;
      pair.rid[15:8] = 8'h77;
      send(index % 2 == 0 ? pair : request);
      send(index % 2 == 0 ? request : pair);
      send(request);
      drain(3000);
    end

    progress("range limits per depth");
    for (k = 0; k < 5; k++) begin
      page = (44'h1 << (9 * int'(setup_descriptor[k].depth))) - 1;
      send(page_request(k, page, 12'h0, 12'd64, 0));
      if (setup_descriptor[k].depth < 5)
        send(page_request(k, page + 1, 12'h0, 12'd64, 0));
      send(page_request(k, page, 12'hfc0, 12'd64, 1));
      send(page_request(k, page, 12'hfc1, 12'd64, 1));
      send(page_request(k, page, 12'h000, 12'd0, 0));
      send(page_request(k, page, 12'h001, 12'd0, 0));
      request = page_request(k, page, 12'h0, 12'd64, 0);
      request.addr[63:56] = 8'h01;
      send(request);
      drain(3000);
    end

    progress("same tag twice");
    send(page_request(1, pick_page(hit_pages[1]), 12'h0, 12'd8, 0), 0, 77);
    send(make_request(2, KIND_UNROUTED), 0, 77);
    send(page_request(3, fresh_page(3, 2'b11), 12'h0, 12'd8, 0), 0, 77);
    drain(3000);

    progress("invalid descriptors and depths");
    for (int depth = 0; depth < 8; depth++) begin
      setup_descriptor[7].depth = 3'(depth);
      setup_descriptor[7].valid = depth != 3;
      write_descriptor_idle(endpoint_id[7], encode_descriptor(setup_descriptor[7]));
      for (int index = 0; index < 4; index++)
        send(make_request(7, KIND_INVALID));
      drain(3000);
    end

    progress("bypass window that wraps");
    setup_descriptor[7].depth = 3'd2;
    setup_descriptor[7].valid = 1;
    setup_descriptor[7].bypass_enable = 1;
    setup_descriptor[7].bypass_base = 24'hff_fffe;
    setup_descriptor[7].bypass_size = 12'd4;
    write_descriptor_idle(endpoint_id[7], encode_descriptor(setup_descriptor[7]));
    for (int index = -3; index < 4; index++)
      send_bypass(7, index);
    drain(3000);

    progress("leaf tables outside the walk-cache range");
    far_tables(1);
    far_tables(3);
    progress("mixed faults at random");
    background_traffic(800, 4);
    drain(8000);
  endtask

  task automatic send_bypass(input int k, input int offset);
    request_t request = make_request(k, KIND_HIT);
    request.addr[63:40] = setup_descriptor[k].bypass_base + 24'(offset);
    send(request);
  endtask

  // Move leaf tables out of the walk-cache range
  task automatic far_tables(input int k);
    logic [43:0] page;
    logic [39:0] far_table;
    logic [39:0] upper_table;
    logic [63:0] entry;
    for (int index = 0; index < 2; index++) begin
      page = random_region_page(k) | 44'(random_below(512));
      if (leaf_table(k, page) != 0 || in_list(mapped_pages[k], page))
        continue;
      add_mapping(k, page, 2'b11);
      far_table = index == 0 ? setup_descriptor[k].base + 40'h800_0000 + 40'(random_below(1024))
                             : setup_descriptor[k].base - 40'h10 - 40'(random_below(1024));
      upper_table = setup_descriptor[k].base;
      for (int level = int'(setup_descriptor[k].depth) - 1; level > 1; level--) begin
        entry = memory_get(tce_address(upper_table, page, level));
        upper_table = entry[51:12];
      end
      entry = memory_get(tce_address(leaf_table(k, page), page, 0));
      memory_set(tce_address(far_table, page, 0), entry);
      memory_set(tce_address(upper_table, page, 1), tce(far_table, 2'b11));
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        send(page_request(k, page, 12'h0, 12'd64, 0));
        send(page_request(k, page ^ 44'h1, 12'h0, 12'd64, 0));
        drain(3000);
        invalidate_idle(1, endpoint_id[k], page);
      end
    end
  endtask

  // 11. Everything at random
  task automatic test_mixed();
    logic [1:0] response;
    int         k;
    bring_up(6, 2);
    memory.latency_min     = 2;
    memory.latency_max     = 120;
    memory.arready_percent = 60;
    memory.exokay_percent  = 20;
    rsp_ready_percent      = 75;
    request_gap_percent    = 15;
    lite_bready_percent    = 50;
    lite_rready_percent    = 50;
    k = 1 + random_below(4);
    error_blocks[longint'(tce_address(leaf_table(k, hit_pages[k][0]), hit_pages[k][0], 0) >> 5)] = RESP_SLVERR;
    fork
      background_traffic(7000, 5);
      begin
        for (int round = 0; round < 16; round++) begin
          step_cycles(200 + random_below(300));
          k = 1 + random_below(5);
          case (random_below(7))
            0: remap_page(k, pick_page(mapped_pages[k]), chance(50));
            1: begin
                 remap_region(k, pick_page(mapped_pages[k]));
                 invalidate(chance(50), endpoint_id[k], pick_page(mapped_pages[k]), 0, response);
               end
            2: write_routing(8'h11, chance(50) ? {23'h0, 8'(endpoint_id[k]), 1'b1} : setup_routing[8'h11]);
            3: begin
                 setup_descriptor[k].key_mask ^= 16'h0008;
                 write_descriptor(endpoint_id[k], encode_descriptor(setup_descriptor[k]), 0, response);
               end
            4: check_table(1, endpoint_id[k]);
            5: begin
                 hold_cfg_reset(2);
                 read_identity();
               end
            6: rsp_ready_percent = chance(30) ? 20 : 90;
          endcase
          wait_not_busy(8000);
        end
      end
    join
    rsp_ready_percent = 100;
    drain(30000);
  endtask


  // 12. Replacement and walk cache

  // Tree pseudo-LRU model, as the half used last and the way used last in each half
  longint way_key[256][4];
  int     last_half[256];
  int     last_left[256];
  int     last_right[256];

  function automatic void replacement_clear();
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++)
        way_key[set][way] = -1;
      last_half[set]  = 0;
      last_left[set]  = 0;
      last_right[set] = 2;
    end
  endfunction

  function automatic void replacement_touch(input int set, input int way);
    last_half[set] = way / 2;
    if (way < 2)
      last_left[set] = way;
    else
      last_right[set] = way;
  endfunction

  int     trace_set = -1;

  // Predict one access, returning 1 for a hit
  function automatic int replacement_access(input int set, input longint key);
    int way = -1;
    for (int index = 0; index < 4; index++)
      if (way_key[set][index] == key)
        way = index;
    if (set == trace_set)
      $display("[%0d] set %0d: key %h ways %h %h %h %h, half %0d left %0d right %0d, %s", edge_now, set, key,
               way_key[set][0], way_key[set][1], way_key[set][2], way_key[set][3], last_half[set], last_left[set],
               last_right[set], way >= 0 ? "hit" : "miss");
    if (way >= 0) begin
      replacement_touch(set, way);
      return 1;
    end
    for (int index = 3; index >= 0; index--)
      if (way_key[set][index] < 0)
        way = index;
    if (way < 0)
      way = last_half[set] == 1 ? 1 - last_left[set] : 5 - last_right[set];
    way_key[set][way] = key;
    replacement_touch(set, way);
    return 0;
  endfunction

  task automatic paced_send(input request_t request, input int expect_hit, input int limit);
    while (outstanding.num() + send_queue.size() + (current_valid ? 1 : 0) >= limit)
      step();
    send(request, 0, -1, expect_hit);
  endtask

  // Access every set once
  task automatic replacement_round(input int k, input int choice[256]);
    int          order[256];
    int          swap;
    int          pick;
    int          set;
    logic [43:0] page;
    for (int index = 0; index < 256; index++)
      order[index] = index;
    for (int index = 255; index > 0; index--) begin
      pick = random_below(index + 1);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    for (int index = 0; index < 256; index++) begin
      set  = order[index];
      page = 44'(set) + 44'(256 * choice[set]);
      paced_send(page_request(k, page, 12'(64 * random_below(64)), 12'd64, random_below(2) == 1),
                 replacement_access(set, {24'(endpoint_id[k]), 40'(page)}), 14);
    end
    drain(20000);
    step_cycles(16);
  endtask

  task automatic test_caches();
    int choice[256];
    int k;
    bring_up(10, 3);
    memory.latency_min     = 30;
    memory.latency_max     = 50;
    memory.arready_percent = 100;
    rsp_ready_percent      = 100;
    request_gap_percent    = 0;

    // Pages s + 256 j of endpoint 0x11 share set s. Every page is readable, as a walk that ends in a
    // fault need not fill the cache.
    for (int set = 0; set < 256; set++) begin
      map_page(0, 44'(set), 2'b11, random_real_page());
      for (int column = 0; column < 6; column++)
        map_page(1, 44'(set + 256 * column), 2'b11, random_real_page());
    end

    progress("every set once after the reset sweep");
    replacement_clear();
    for (int set = 0; set < 256; set++)
      choice[set] = 0;
    replacement_round(0, choice);

    progress("replacement in every set");
    for (int round = 0; round < 20; round++) begin
      for (int set = 0; set < 256; set++)
        choice[set] = round < 3 ? round : random_below(6);
      replacement_round(1, choice);
    end

    progress("walk cache: one read for the second page of a region");
    memory.latency_min = 10;
    memory.latency_max = 30;
    k = 2;
    for (int round = 0; round < 7; round++)
      walk_cache_round(k, round);

    progress("merges into every context");
    every_context_merges(2);
  endtask

  // Reads made by the requests to one page, sent alone
  task automatic walk_alone(input int k, input logic [43:0] page, input int expected, input string what);
    memory.clear_counts();
    send(page_request(k, page, 12'h0, 12'd64, 0));
    drain(4000);
    step_cycles(8);
    if (memory.read_count != expected)
      fail($sformatf("%s: page %h of endpoint %h made %0d reads, not %0d", what, page, endpoint_id[k],
                     memory.read_count, expected));
  endtask

  logic [6:0] walk_sets_used[$];

  task automatic walk_cache_round(input int k, input int round);
    int          depth = int'(setup_descriptor[k].depth);
    logic [43:0] region;
    logic [43:0] pages[3];
    logic [39:0] far_table;
    logic [39:0] upper_table;
    logic [63:0] entry;
    logic [31:0] value;
    logic [1:0]  response;
    bit          used;

    // A fresh region in a walk-cache set of its own
    do begin
      region = random_region_page(k);
      used = 0;
      foreach (walk_sets_used[index])
        if (walk_sets_used[index] == region[15:9])
          used = 1;
      if (leaf_table(k, region) != 0)
        used = 1;
    end while (used);
    walk_sets_used.push_back(region[15:9]);
    for (int index = 0; index < 3; index++) begin
      pages[index] = region | 44'(64 * index + random_below(64));
      add_mapping(k, pages[index], 2'b11);
    end

    // Leaf table beyond the 27-bit offset, which is never cached
    if (round == 5) begin
      far_table = setup_descriptor[k].base + 40'h800_0000 + 40'(256 * round);
      upper_table = setup_descriptor[k].base;
      for (int level = depth - 1; level > 1; level--) begin
        entry = memory_get(tce_address(upper_table, region, level));
        upper_table = entry[51:12];
      end
      for (int index = 0; index < 3; index++)
        memory_set(tce_address(far_table, pages[index], 0), memory_get(tce_address(leaf_table(k, pages[index]), pages[index], 0)));
      memory_set(tce_address(upper_table, region, 1), tce(far_table, 2'b11));
    end

    // A walk during an invalidation of the endpoint neither reads nor fills the walk cache
    if (round == 6) begin
      invalidate(0, endpoint_id[k], '0, 0, response);
      walk_alone(k, pages[0], depth, "walk during an invalidation");
      read_status(value);
      if (!value[1])
        fail("invalidation by endpoint ended before a walk of 100 cycles");
      wait_not_busy(6000);
      walk_alone(k, pages[1], depth, "first walk after an invalidation");
      return;
    end

    walk_alone(k, pages[0], depth, "first walk of a region");
    walk_alone(k, pages[1], round == 5 ? depth : 1, round == 5 ? "walk with its leaf table out of range" : "walk-cache hit");
    case (round)
      2: begin
           invalidate_idle(1, endpoint_id[k], pages[1]);
           walk_alone(k, pages[2], depth, "walk after a page invalidation of its region");
         end
      3: begin
           invalidate_idle(0, endpoint_id[k], '0);
           walk_alone(k, pages[2], depth, "walk after an endpoint invalidation");
         end
      default: walk_alone(k, pages[2], round == 5 ? depth : 1, "second walk-cache hit");
    endcase
  endtask

  // Merge into every context
  task automatic every_context_merges(input int k);
    logic [43:0] pages[$];
    logic [39:0] tables[$];
    int          leaf_reads = 0;
    memory.clear_counts();
    memory.latency_min = 40;
    memory.latency_max = 140;
    memory.hold_data   = 1;
    for (int index = 0; index < config_miss_contexts + 8; index++) begin
      pages.push_back(fresh_page(k, 2'b11));
      if (!table_listed(tables, leaf_table(k, pages[index])))
        tables.push_back(leaf_table(k, pages[index]));
    end
    for (int index = 0; index < config_miss_contexts; index++)
      send(page_request(k, pages[index], 12'h0, 12'd64, 0));
    step_cycles(60);
    for (int index = 0; index < config_miss_contexts; index++) begin
      send(page_request(k, pages[index], 12'h100, 12'd64, 1));
      send(page_request(k, pages[index], 12'h200, 12'd64, 0));
    end
    for (int index = config_miss_contexts; index < pages.size(); index++)
      send(page_request(k, pages[index], 12'h0, 12'd64, 0));
    step_cycles(200);
    if (memory.outstanding_peak != config_miss_contexts || memory.ids_seen() != config_miss_contexts)
      fail($sformatf("%0d reads outstanding on %0d IDs with every context open, not %0d",
                     memory.outstanding_peak, memory.ids_seen(), config_miss_contexts));
    memory.hold_data = 0;
    drain(20000);
    foreach (tables[index])
      leaf_reads += memory.reads_of_table(tables[index]);
    if (leaf_reads != pages.size())
      fail($sformatf("%0d pages read their leaf TCEs %0d times", pages.size(), leaf_reads));
  endtask

  //--------------------------------------------------------------------------
  // Run control

  function automatic void finish_run();
    $display("[%0d] %s: %0d requests, %0d responses, %0d dropped by %0d core resets", edge_now, test_name,
             requests_total, responses_total, dropped_total, core_reset_count);
    $display("[%0d] %s: OK %0d, TRANSLATION %0d, PERMISSION %0d, ACCESS %0d, RANGE %0d, UNROUTED %0d, BUS_ERROR %0d",
             edge_now, test_name, status_counts[0], status_counts[1], status_counts[2], status_counts[3],
             status_counts[4], status_counts[5], status_counts[6]);
    $display("FIGURE cycles %0d", edge_now);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", error_count);
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($value$plusargs("trace_set=%d", trace_set));
    random_state = 64'h1234_5678_9abc_def1 ^ (64'(seed_value) * 64'h9e37_79b9_7f4a_7c15);
    memory.seed(seed_value);
    $display("[0] %s: seed %0d", test_name, seed_value);
    build_environment();
    case (test_name)
      "workload":     begin max_edges = 60000; test_workload(); end
      "streams":      begin max_edges = 40000; test_streams(); end
      "keys":         begin max_edges = 30000; test_keys(); end
      "overload":     begin max_edges = 60000; test_overload(); end
      "tables":       begin max_edges = 160000; test_tables(); end
      "answers":      begin max_edges = 40000; test_answers(); end
      "invalidate":   begin max_edges = 90000; test_invalidate(); end
      "resets":       begin max_edges = 60000; test_resets(); end
      "backpressure": begin max_edges = 30000; test_backpressure(); end
      "faults":       begin max_edges = 40000; test_faults(); end
      "mixed":        begin max_edges = 60000; test_mixed(); end
      "caches":       begin max_edges = 60000; test_caches(); end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    drain(30000);
    finish_run();
  end

endmodule
