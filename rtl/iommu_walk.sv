// Walk engine and AXI4 read manager

module iommu_walk #(
  parameter int MISS_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           reset_delayed_n,
  input  logic                           scan_enable,

  // context keys
  input  logic [MISS_CONTEXTS-1:0][7:0]  context_endpoint,
  input  logic [MISS_CONTEXTS-1:0][43:0] context_page,

  // walk start
  input  logic                           start_valid,
  input  logic [4:0]                     start_context,
  input  logic [39:0]                    start_base,
  input  logic [2:0]                     start_depth,

  // walk result
  output logic                           done_valid,
  output logic [4:0]                     done_context,
  output logic [39:0]                    done_real_page,
  output logic                           done_read,
  output logic                           done_write,
  output logic [2:0]                     done_status,

  // invalidation
  input  logic                           block_valid,
  input  logic [7:0]                     block_endpoint,
  input  logic                           block_all,
  input  logic                           clear_valid,
  input  logic                           clear_all,
  input  logic [6:0]                     clear_set,
  output logic                           clear_done,
  output logic                           sweep_done,

  // AXI4 read address
  output logic                           m_axi_arvalid,
  input  logic                           m_axi_arready,
  output logic [4:0]                     m_axi_arid,
  output logic [51:0]                    m_axi_araddr,
  output logic [7:0]                     m_axi_arlen,
  output logic [2:0]                     m_axi_arsize,
  output logic [1:0]                     m_axi_arburst,
  output logic                           m_axi_arlock,
  output logic [3:0]                     m_axi_arcache,
  output logic [2:0]                     m_axi_arprot,
  output logic [3:0]                     m_axi_arqos,
  output logic [3:0]                     m_axi_arregion,

  // AXI4 read data
  input  logic                           m_axi_rvalid,
  output logic                           m_axi_rready,
  input  logic [4:0]                     m_axi_rid,
  input  logic [255:0]                   m_axi_rdata,
  input  logic [1:0]                     m_axi_rresp,
  input  logic                           m_axi_rlast
);

  localparam int CONTEXTS = MISS_CONTEXTS;

  localparam logic [2:0] STATUS_OK                = 3'd0;
  localparam logic [2:0] STATUS_TRANSLATION_FAULT = 3'd1;
  localparam logic [2:0] STATUS_BUS_ERROR         = 3'd6;

  // Slot state
  logic [CONTEXTS-1:0]       access_request;
  logic [CONTEXTS-1:0]       access_fill;
  logic [CONTEXTS-1:0]       issue_request;
  logic [CONTEXTS-1:0]       retire_request;
  logic [CONTEXTS-1:0][39:0] slot_base;
  logic [CONTEXTS-1:0][39:0] slot_table_page;
  logic [CONTEXTS-1:0][2:0]  slot_level;
  logic [CONTEXTS-1:0][6:0]  slot_line_index;
  logic [CONTEXTS-1:0][1:0]  slot_lane;
  logic [CONTEXTS-1:0]       slot_permit_read;
  logic [CONTEXTS-1:0]       slot_permit_write;
  logic [CONTEXTS-1:0]       slot_fault;
  logic [CONTEXTS-1:0]       slot_bus_error;

  // Slot events
  logic [CONTEXTS-1:0]       start_event;
  logic [CONTEXTS-1:0]       access_grant;
  logic [CONTEXTS-1:0]       cache_event;
  logic [CONTEXTS-1:0]       fill_event;
  logic [CONTEXTS-1:0]       issue_grant;
  logic [CONTEXTS-1:0]       read_event;
  logic [CONTEXTS-1:0]       retire_grant;

  // Take the start one cycle late, because it is formed at the end of P2
  // and here it drives the slot clock gates.
  logic        opening_valid;
  logic [4:0]  opening_context;
  logic [39:0] opening_base;
  logic [2:0]  opening_level;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      opening_valid <= 1'b0;
    end
    else begin
      opening_valid <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    opening_context <= start_context;
    opening_base    <= start_base;
    opening_level   <= start_depth - 3'd1;
  end

  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      start_event[slot] = opening_valid && (opening_context == 5'(slot));
    end
  end

  // Walk-cache access pipeline

  logic                clear_pending;
  logic                clear_grant;
  logic                clear_first;
  logic                access_allowed;
  logic                access_take;
  logic [CONTEXTS-1:0] access_choice;

  logic                access_valid;
  logic                access_is_fill;
  logic [CONTEXTS-1:0] access_owner;

  logic                compare_valid;
  logic                compare_is_fill;
  logic [CONTEXTS-1:0] compare_owner;
  logic [39:0]         compare_base;
  logic [39:0]         compare_table_page;
  logic [2:0]          compare_level;
  logic [7:0]          compare_endpoint;

  iommu_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_access_arbiter (
    .clk     (clk),
    .reset_n (reset_delayed_n),
    .request (access_request),
    .advance (access_take),
    .grant   (access_choice)
  );

  // Leave the port free for two cycles after a fill read, for its write
  assign access_allowed = !(access_valid && access_is_fill) && !(compare_valid && compare_is_fill);

  // Alternate clear steps with walk accesses when both wait
  assign clear_grant = access_allowed && clear_pending && (clear_first || !(|access_request));
  assign access_take = access_allowed && (|access_request) && !clear_grant;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      clear_first <= 1'b0;
    end
    else if (access_take) begin
      clear_first <= 1'b1;
    end
    else if (clear_grant) begin
      clear_first <= 1'b0;
    end
  end

  assign access_grant = access_take ? access_choice : '0;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      access_valid <= 1'b0;
    end
    else begin
      access_valid <= access_take;
    end
  end

  always_ff @(posedge clk) begin
    access_owner   <= access_choice;
    access_is_fill <= |(access_choice & access_fill);
  end

  // Gather the fields of the accessing context
  logic [43:0] access_page;
  logic [7:0]  access_endpoint;
  logic [39:0] access_base;
  logic [39:0] access_table_page;
  logic [2:0]  access_level;
  logic [6:0]  access_set;
  logic [27:0] access_tag;

  always_comb begin
    access_page       = '0;
    access_endpoint   = '0;
    access_base       = '0;
    access_table_page = '0;
    access_level      = '0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      if (access_owner[slot]) begin
        access_page       = access_page       | context_page[slot];
        access_endpoint   = access_endpoint   | context_endpoint[slot];
        access_base       = access_base       | slot_base[slot];
        access_table_page = access_table_page | slot_table_page[slot];
        access_level      = access_level      | slot_level[slot];
      end
    end
  end

  assign access_set = access_page[15:9];
  assign access_tag = access_page[43:16];

  // Skip the lookup for depth 1 and for a blocked endpoint
  logic access_blocked;
  logic cache_read;

  assign access_blocked = block_valid && ((block_endpoint == access_endpoint) || block_all);
  assign cache_read     = access_valid && (access_is_fill || ((access_level != 3'd0) && !access_blocked));

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_is_fill    <= access_is_fill;
    compare_owner      <= access_owner;
    compare_base       <= access_base;
    compare_table_page <= access_table_page;
    compare_level      <= access_level;
    compare_endpoint   <= access_endpoint;
  end

  // Fill only a leaf table within 2^27 pages of the base
  logic [39:0] leaf_offset;
  logic        leaf_fits;

  assign leaf_offset = compare_table_page - compare_base;
  assign leaf_fits   = (leaf_offset[39:27] == 13'd0);

  logic                update_valid;
  logic                update_is_fill;
  logic [CONTEXTS-1:0] update_owner;
  logic [39:0]         update_base;
  logic [2:0]          update_level;
  logic                update_fits;
  logic [26:0]         update_offset;
  logic [7:0]          update_endpoint;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_is_fill  <= compare_is_fill;
    update_owner    <= compare_owner;
    update_base     <= compare_base;
    update_level    <= compare_level;
    update_fits     <= leaf_fits;
    update_offset   <= leaf_offset[26:0];
    update_endpoint <= compare_endpoint;
  end

  // Write the fill only while its endpoint is not blocked in this very cycle
  logic update_blocked;
  logic fill_write;

  assign update_blocked = block_valid && ((block_endpoint == update_endpoint) || block_all);
  assign fill_write     = update_valid && update_is_fill && update_fits && !update_blocked;

  logic        cache_hit;
  logic [26:0] cache_hit_offset;

  iommu_walk_cache u_cache (
    .clk           (clk),
    .reset_n       (reset_delayed_n),
    .port_reset_n  (reset_n),
    .clear_valid   (clear_valid),
    .clear_all     (clear_all),
    .clear_set     (clear_set),
    .clear_done    (clear_done),
    .sweep_done    (sweep_done),
    .clear_pending (clear_pending),
    .clear_grant   (clear_grant),
    .read_valid    (cache_read),
    .read_fill     (access_is_fill),
    .read_set      (access_set),
    .read_endpoint (access_endpoint),
    .read_tag      (access_tag),
    .write_valid   (fill_write),
    .write_offset  (update_offset),
    .hit           (cache_hit),
    .hit_offset    (cache_hit_offset)
  );

  // Start at the leaf table on a hit, else at the root
  logic [39:0] cache_page;
  logic [2:0]  cache_level;

  assign cache_page  = update_base + {13'd0, cache_hit_offset};
  assign cache_level = cache_hit ? 3'd0 : update_level;

  always_comb begin
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      cache_event[slot] = update_valid && !update_is_fill && update_owner[slot];
      fill_event[slot]  = update_valid && update_is_fill && update_owner[slot];
    end
  end

  // Read address channel

  logic                ar_free;
  logic                issue_take;
  logic [CONTEXTS-1:0] issue_choice;

  iommu_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_issue_arbiter (
    .clk     (clk),
    .reset_n (reset_delayed_n),
    .request (issue_request),
    .advance (issue_take),
    .grant   (issue_choice)
  );

  // Queue two picks ahead of the AR register, so that m_axi_arready only
  // reaches the queue and the AR register and never the slot arbiter.
  logic                issue_entry_valid [0:1];
  logic [CONTEXTS-1:0] issue_entry_owner [0:1];
  logic                issue_write_pointer;
  logic                issue_read_pointer;
  logic                issue_pop;
  logic [CONTEXTS-1:0] issue_owner;

  assign ar_free     = !m_axi_arvalid || m_axi_arready;
  assign issue_take  = !(issue_entry_valid[0] && issue_entry_valid[1]) && (|issue_request);
  assign issue_grant = issue_take ? issue_choice : '0;
  assign issue_pop   = ar_free && issue_entry_valid[issue_read_pointer];
  assign issue_owner = issue_entry_owner[issue_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      issue_entry_valid[0] <= 1'b0;
      issue_entry_valid[1] <= 1'b0;
      issue_write_pointer  <= 1'b0;
      issue_read_pointer   <= 1'b0;
    end
    else begin
      if (issue_take) begin
        issue_entry_valid[issue_write_pointer] <= 1'b1;
        issue_write_pointer <= !issue_write_pointer;
      end
      if (issue_pop) begin
        issue_entry_valid[issue_read_pointer] <= 1'b0;
        issue_read_pointer <= !issue_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      issue_entry_owner[issue_write_pointer] <= issue_choice;
    end
  end

  // Form the TCE line address of the issuing context
  logic [39:0] issue_table_page;
  logic [6:0]  issue_line_index;
  logic [4:0]  issue_context;

  always_comb begin
    issue_table_page = '0;
    issue_line_index = '0;
    issue_context    = '0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      if (issue_owner[slot]) begin
        issue_table_page = issue_table_page | slot_table_page[slot];
        issue_line_index = issue_line_index | slot_line_index[slot];
        issue_context    = issue_context    | 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_arvalid <= 1'b0;
    end
    else if (ar_free) begin
      m_axi_arvalid <= issue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      m_axi_arid   <= issue_context;
      m_axi_araddr <= {issue_table_page, issue_line_index, 5'd0};
    end
  end

  assign m_axi_arlen    = 8'd0;
  assign m_axi_arsize   = 3'd5;
  assign m_axi_arburst  = 2'd1;
  assign m_axi_arlock   = 1'b0;
  assign m_axi_arcache  = 4'b0011;
  assign m_axi_arprot   = 3'b010;
  assign m_axi_arqos    = 4'd0;
  assign m_axi_arregion = 4'd0;

  // Read data channel

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_rready <= 1'b0;
    end
    else begin
      m_axi_rready <= 1'b1;
    end
  end

  logic         beat_valid;
  logic [4:0]   beat_id;
  logic [255:0] beat_data;
  logic         beat_error;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
    end
  end

  // Load the beat registers only when a beat arrives
  logic beat_clk;

  iommu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id    <= m_axi_rid;
    beat_data  <= m_axi_rdata;
    beat_error <= m_axi_rresp[1];
  end

  // Pick the TCE lane of the owning context
  logic [CONTEXTS-1:0] beat_owner;
  logic [1:0]          beat_lane;
  logic [2:0]          beat_level;
  logic [63:0]         beat_tce;

  always_comb begin
    beat_lane  = '0;
    beat_level = '0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      beat_owner[slot] = beat_valid && (beat_id == 5'(slot));
      if (beat_owner[slot]) begin
        beat_lane  = beat_lane  | slot_lane[slot];
        beat_level = beat_level | slot_level[slot];
      end
    end
    beat_tce = beat_data[64*beat_lane +: 64];
  end

  logic                tce_valid;
  logic [CONTEXTS-1:0] tce_owner;
  logic [39:0]         tce_page;
  logic                tce_read;
  logic                tce_write;
  logic                tce_error;
  logic [2:0]          tce_level;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      tce_valid <= 1'b0;
    end
    else begin
      tce_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    tce_owner <= beat_owner;
    tce_page  <= beat_tce[51:12];
    tce_read  <= beat_tce[0];
    tce_write <= beat_tce[1];
    tce_error <= beat_error;
    tce_level <= beat_level;
  end

  // End the walk on an error or at the leaf, else descend
  logic tce_fault;
  logic tce_final;
  logic tce_fill;

  assign tce_fault = !tce_error && !tce_read && !tce_write;
  assign tce_final = tce_error || tce_fault || (tce_level == 3'd0);
  assign tce_fill  = !tce_final && (tce_level == 3'd1);

  assign read_event = tce_valid ? tce_owner : '0;

  // Walk result

  logic                retire_valid;
  logic [CONTEXTS-1:0] retire_owner;
  logic [CONTEXTS-1:0] retire_choice;

  iommu_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_retire_arbiter (
    .clk     (clk),
    .reset_n (reset_delayed_n),
    .request (retire_request),
    .advance (1'b1),
    .grant   (retire_choice)
  );

  assign retire_grant = retire_choice;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      retire_valid <= 1'b0;
    end
    else begin
      retire_valid <= |retire_request;
    end
  end

  always_ff @(posedge clk) begin
    retire_owner <= retire_choice;
  end

  logic [4:0]  retire_context;
  logic [39:0] retire_page;
  logic        retire_read;
  logic        retire_write;
  logic        retire_fault;
  logic        retire_bus_error;

  always_comb begin
    retire_context   = '0;
    retire_page      = '0;
    retire_read      = 1'b0;
    retire_write     = 1'b0;
    retire_fault     = 1'b0;
    retire_bus_error = 1'b0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      if (retire_owner[slot]) begin
        retire_context   = retire_context   | 5'(slot);
        retire_page      = retire_page      | slot_table_page[slot];
        retire_read      = retire_read      | slot_permit_read[slot];
        retire_write     = retire_write     | slot_permit_write[slot];
        retire_fault     = retire_fault     | slot_fault[slot];
        retire_bus_error = retire_bus_error | slot_bus_error[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_context   <= retire_context;
    done_real_page <= (retire_fault || retire_bus_error) ? 40'd0 : retire_page;
    done_read      <= retire_read;
    done_write     <= retire_write;
    if (retire_bus_error) begin
      done_status <= STATUS_BUS_ERROR;
    end
    else if (retire_fault) begin
      done_status <= STATUS_TRANSLATION_FAULT;
    end
    else begin
      done_status <= STATUS_OK;
    end
  end

  // Slots

  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_slot
    iommu_walk_slot u_slot (
      .clk               (clk),
      .reset_n           (reset_delayed_n),
      .scan_enable       (scan_enable),
      .page              (context_page[slot]),
      .start             (start_event[slot]),
      .start_base        (opening_base),
      .start_level       (opening_level),
      .access_grant      (access_grant[slot]),
      .cache_done        (cache_event[slot]),
      .fill_done         (fill_event[slot]),
      .cache_page        (cache_page),
      .cache_level       (cache_level),
      .issue_grant       (issue_grant[slot]),
      .read_done         (read_event[slot]),
      .read_final        (tce_final),
      .read_fill         (tce_fill),
      .read_page         (tce_page),
      .read_level        (tce_level - 3'd1),
      .read_permit_read  (tce_read && !tce_error),
      .read_permit_write (tce_write && !tce_error),
      .read_fault        (tce_fault),
      .read_bus_error    (tce_error),
      .retire_grant      (retire_grant[slot]),
      .access_request    (access_request[slot]),
      .access_fill       (access_fill[slot]),
      .issue_request     (issue_request[slot]),
      .retire_request    (retire_request[slot]),
      .base              (slot_base[slot]),
      .table_page        (slot_table_page[slot]),
      .level             (slot_level[slot]),
      .line_index        (slot_line_index[slot]),
      .lane              (slot_lane[slot]),
      .permit_read       (slot_permit_read[slot]),
      .permit_write      (slot_permit_write[slot]),
      .fault             (slot_fault[slot]),
      .bus_error         (slot_bus_error[slot])
    );
  end

  // Checks

  // Track every 5-bit ID, so that a stray one is caught too
  logic [31:0] reads_outstanding;
  logic [31:0] walks_started;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      reads_outstanding <= '0;
      walks_started     <= '0;
    end
    else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (m_axi_arvalid && m_axi_arready && (m_axi_arid == 5'(slot))) begin
          reads_outstanding[slot] <= 1'b1;
        end
        else if (m_axi_rvalid && m_axi_rready && (m_axi_rid == 5'(slot))) begin
          reads_outstanding[slot] <= 1'b0;
        end

        if (start_valid && (start_context == 5'(slot))) begin
          walks_started[slot] <= 1'b1;
        end
        else if (done_valid && (done_context == 5'(slot))) begin
          walks_started[slot] <= 1'b0;
        end
      end
    end
  end

  // Check only once both resets have acted, since the state is unknown at power-up
  always_ff @(posedge clk) begin
    if (reset_n && reset_delayed_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        one_read_per_id: assert (!reads_outstanding[m_axi_arid] && (int'(m_axi_arid) < CONTEXTS));
      end
      if (m_axi_rvalid && m_axi_rready) begin
        read_data_expected: assert (reads_outstanding[m_axi_rid]);
      end
      if (done_valid) begin
        done_after_start: assert (walks_started[done_context]);
      end
      if (start_valid) begin
        start_once: assert ((int'(start_context) < CONTEXTS) && !walks_started[start_context]
                            && (start_depth >= 3'd1) && (start_depth <= 3'd5) && sweep_done);
      end
    end
  end

endmodule
