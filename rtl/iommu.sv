// Autunite-IOMMU top level

module iommu #(
  parameter int MISS_CONTEXTS = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // translation request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_addr,
  input  logic [15:0]  req_rid,
  input  logic [7:0]   req_tag,
  input  logic [11:0]  req_len,
  input  logic         req_write,

  // translation response
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [51:0]  rsp_addr,
  output logic [7:0]   rsp_tag,
  output logic [2:0]   rsp_status,

  // AXI4 read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [4:0]   m_axi_arid,
  output logic [51:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic [3:0]   m_axi_arregion,

  // AXI4 read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [4:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4-Lite
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // select the clocks
  logic core_clock;
  logic cfg_clock;

  iommu_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .select         (test_mode),
    .clk            (core_clock)
  );

  iommu_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .select         (test_mode),
    .clk            (cfg_clock)
  );

  // Ready and valid registers take the raw resets, everything behind them
  // the copies one cycle later, so no handshake completes at an edge where
  // its logic is held in reset.
  logic core_reset_delayed_n;
  logic cfg_reset_delayed_n;

  always_ff @(posedge core_clock) begin
    core_reset_delayed_n <= core_rst_n;
  end

  always_ff @(posedge cfg_clock) begin
    cfg_reset_delayed_n <= cfg_rst_n;
  end

  // tie off scan until the flow stitches the chains
  assign scan_out = 16'h0;

  // intake to P0
  logic        issue_valid;
  logic [63:0] issue_addr;
  logic [15:0] issue_rid;
  logic [7:0]  issue_tag;
  logic [11:0] issue_len;
  logic        issue_write;
  logic        issue;
  logic        accept;
  logic        cancel;

  // sweep and invalidation
  logic        ready;
  logic        sweep_active;
  logic [7:0]  sweep_index;
  logic        invalidate_busy;
  logic        status_invalidate_busy;
  logic        descriptor_write_grant;
  logic        step_valid;
  logic        step_mark;
  logic [7:0]  step_set;
  logic        step_grant;
  logic        step_in_flight;
  logic [7:0]  command_endpoint;
  logic [43:0] command_page;
  logic        command_by_page;
  logic        command_all;
  logic        mark_endpoint;
  logic        mark_region;
  logic        stale_busy;
  logic        drain_snapshot;
  logic        lookup_drain_pending;
  logic        respond_drain_pending;

  // configuration commands
  logic         table_valid;
  logic         table_write;
  logic         table_select;
  logic [7:0]   table_index;
  logic [127:0] table_write_data;
  logic         table_done;
  logic [127:0] table_read_data;
  logic         invalidate_valid;
  logic         invalidate_by_page;
  logic         invalidate_all;
  logic [7:0]   invalidate_endpoint;
  logic [43:0]  invalidate_page;
  logic         invalidate_accept;

  // miss contexts
  logic [43:0]                    compare_page;
  logic                           compare_region;
  logic [7:0]                     lookup_endpoint;
  logic [43:0]                    lookup_page;
  logic [MISS_CONTEXTS-1:0]       context_match;
  logic                           context_free_valid;
  logic [MISS_CONTEXTS-1:0]       context_free_select;
  logic [4:0]                     context_free_index;
  logic                           join_valid;
  logic                           allocate;
  logic [MISS_CONTEXTS-1:0]       merge_select;
  logic                           result_valid;
  logic [4:0]                     result_context;
  logic [39:0]                    result_real_page;
  logic                           result_read;
  logic                           result_write;
  logic [2:0]                     result_status;
  logic                           start_valid;
  logic [4:0]                     start_context;
  logic [39:0]                    start_base;
  logic [2:0]                     start_depth;
  logic                           release_valid;
  logic                           remove_valid;
  logic [4:0]                     check_context;
  logic [MISS_CONTEXTS-1:0]       context_done;
  logic [MISS_CONTEXTS-1:0]       context_free;
  logic                           fill_valid;
  logic [7:0]                     fill_set;
  logic [85:0]                    fill_word;
  logic                           fill_grant;
  logic [MISS_CONTEXTS-1:0][7:0]  context_endpoint;
  logic [MISS_CONTEXTS-1:0][43:0] context_page;

  // walk engine
  logic        done_valid;
  logic [4:0]  done_context;
  logic [39:0] done_real_page;
  logic        done_read;
  logic        done_write;
  logic [2:0]  done_status;
  logic        block_valid;
  logic [7:0]  block_endpoint;
  logic        clear_valid;
  logic        clear_all;
  logic [6:0]  clear_set;
  logic        clear_done;
  logic        walk_sweep_done;

  // pending buffer
  logic        pending_free_valid;
  logic [5:0]  pending_free_index;
  logic [7:0]  pending_tag;
  logic [11:0] pending_offset;
  logic        pending_write;
  logic [4:0]  pending_context;
  logic        pending_update;
  logic [5:0]  pending_update_index;
  logic        pending_remove;
  logic [2:0]  pending_fault;
  logic        pending_ready;
  logic        answer_valid;
  logic [7:0]  answer_tag;
  logic [11:0] answer_offset;
  logic        answer_write;
  logic [4:0]  answer_context;
  logic [2:0]  answer_fault;
  logic        answer_grant;

  // replacement state
  logic [7:0]  set_index;
  logic [3:0]  set_valid;
  logic        touch;
  logic [3:0]  touch_way;
  logic        clear;
  logic [3:0]  clear_way;
  logic        sweep_clear;
  logic [3:0]  fill_way;

  // output buffer
  logic        output_free;
  logic        reserve;
  logic        release_wait;
  logic        push;
  logic [51:0] push_addr;
  logic [7:0]  push_tag;
  logic [2:0]  push_status;
  logic        push_drain;

  // macros
  logic             routing_enable;
  logic             routing_write;
  logic [7:0]       routing_address;
  logic [31:0]      routing_write_data;
  logic [31:0]      routing_read_data;
  logic [3:0]       way_enable;
  logic [3:0]       way_write;
  logic [7:0]       way_address;
  logic [127:0]     way_write_data;
  logic [3:0][127:0] way_read_data;
  logic             descriptor_enable;
  logic             descriptor_write;
  logic [7:0]       descriptor_address;
  logic [127:0]     descriptor_write_data;
  logic [127:0]     descriptor_read_data;

  // request intake
  iommu_intake u_intake (
    .clk             (core_clock),
    .reset_n         (core_rst_n),
    .reset_delayed_n (core_reset_delayed_n),
    .scan_enable     (scan_en),
    .ready           (ready),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_rid         (req_rid),
    .req_tag         (req_tag),
    .req_len         (req_len),
    .req_write       (req_write),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .issue_rid       (issue_rid),
    .issue_tag       (issue_tag),
    .issue_len       (issue_len),
    .issue_write     (issue_write),
    .issue           (issue),
    .accept          (accept),
    .cancel          (cancel)
  );

  // lookup pipeline
  iommu_lookup #(.MISS_CONTEXTS(MISS_CONTEXTS)) u_lookup (
    .clk                    (core_clock),
    .reset_n                (core_rst_n),
    .reset_delayed_n        (core_reset_delayed_n),
    .scan_enable            (scan_en),
    .sweep_active           (sweep_active),
    .sweep_index            (sweep_index),
    .ready                  (ready),
    .issue_valid            (issue_valid),
    .issue_addr             (issue_addr),
    .issue_rid              (issue_rid),
    .issue_tag              (issue_tag),
    .issue_len              (issue_len),
    .issue_write            (issue_write),
    .issue                  (issue),
    .accept                 (accept),
    .cancel                 (cancel),
    .table_valid            (table_valid),
    .table_write            (table_write),
    .table_select           (table_select),
    .table_index            (table_index),
    .table_write_data       (table_write_data),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .descriptor_write_grant (descriptor_write_grant),
    .step_valid             (step_valid),
    .step_mark              (step_mark),
    .step_set               (step_set),
    .step_grant             (step_grant),
    .step_in_flight         (step_in_flight),
    .invalidate_endpoint    (command_endpoint),
    .invalidate_page        (command_page),
    .invalidate_by_page     (command_by_page),
    .invalidate_all         (command_all),
    .invalidate_busy        (invalidate_busy),
    .drain_snapshot         (drain_snapshot),
    .drain_pending          (lookup_drain_pending),
    .compare_page           (compare_page),
    .compare_region         (compare_region),
    .lookup_endpoint        (lookup_endpoint),
    .lookup_page            (lookup_page),
    .context_match          (context_match),
    .context_free_valid     (context_free_valid),
    .context_free_select    (context_free_select),
    .context_free_index     (context_free_index),
    .join_valid             (join_valid),
    .allocate               (allocate),
    .merge_select           (merge_select),
    .result_valid           (result_valid),
    .result_context         (result_context),
    .result_real_page       (result_real_page),
    .result_read            (result_read),
    .result_write           (result_write),
    .result_status          (result_status),
    .start_valid            (start_valid),
    .start_context          (start_context),
    .start_base             (start_base),
    .start_depth            (start_depth),
    .release_valid          (release_valid),
    .remove_valid           (remove_valid),
    .check_context          (check_context),
    .context_done           (context_done),
    .fill_valid             (fill_valid),
    .fill_set               (fill_set),
    .fill_word              (fill_word),
    .fill_grant             (fill_grant),
    .pending_free_valid     (pending_free_valid),
    .pending_free_index     (pending_free_index),
    .pending_tag            (pending_tag),
    .pending_offset         (pending_offset),
    .pending_write          (pending_write),
    .pending_context        (pending_context),
    .pending_update         (pending_update),
    .pending_update_index   (pending_update_index),
    .pending_remove         (pending_remove),
    .pending_fault          (pending_fault),
    .pending_ready          (pending_ready),
    .answer_valid           (answer_valid),
    .answer_tag             (answer_tag),
    .answer_offset          (answer_offset),
    .answer_write           (answer_write),
    .answer_context         (answer_context),
    .answer_fault           (answer_fault),
    .answer_grant           (answer_grant),
    .set_index              (set_index),
    .set_valid              (set_valid),
    .touch                  (touch),
    .touch_way              (touch_way),
    .clear                  (clear),
    .clear_way              (clear_way),
    .sweep_clear            (sweep_clear),
    .fill_way               (fill_way),
    .output_free            (output_free),
    .reserve                (reserve),
    .release_wait           (release_wait),
    .push                   (push),
    .push_addr              (push_addr),
    .push_tag               (push_tag),
    .push_status            (push_status),
    .push_drain             (push_drain),
    .routing_enable         (routing_enable),
    .routing_write          (routing_write),
    .routing_address        (routing_address),
    .routing_write_data     (routing_write_data),
    .routing_read_data      (routing_read_data),
    .way_enable             (way_enable),
    .way_write              (way_write),
    .way_address            (way_address),
    .way_write_data         (way_write_data),
    .way_read_data          (way_read_data),
    .descriptor_enable      (descriptor_enable),
    .descriptor_write       (descriptor_write),
    .descriptor_address     (descriptor_address),
    .descriptor_write_data  (descriptor_write_data),
    .descriptor_read_data   (descriptor_read_data)
  );

  // routing and descriptor tables
  iommu_sram_256x32 u_routing_table (
    .clk        (core_clock),
    .enable     (routing_enable),
    .write      (routing_write),
    .address    (routing_address),
    .write_data (routing_write_data),
    .read_data  (routing_read_data)
  );

  iommu_sram_256x128 u_descriptor_table (
    .clk        (core_clock),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_read_data)
  );

  // translation cache ways
  iommu_sram_256x128 u_way0 (
    .clk        (core_clock),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[0])
  );

  iommu_sram_256x128 u_way1 (
    .clk        (core_clock),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[1])
  );

  iommu_sram_256x128 u_way2 (
    .clk        (core_clock),
    .enable     (way_enable[2]),
    .write      (way_write[2]),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[2])
  );

  iommu_sram_256x128 u_way3 (
    .clk        (core_clock),
    .enable     (way_enable[3]),
    .write      (way_write[3]),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[3])
  );

  // cache valid bits and replacement
  iommu_replace u_replace (
    .clk          (core_clock),
    .lookup_set   (set_index),
    .lookup_valid (set_valid),
    .touch        (touch),
    .touch_way    (touch_way),
    .clear        (clear),
    .clear_way    (clear_way),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .fill         (fill_grant),
    .sweep        (sweep_clear)
  );

  // miss contexts
  iommu_miss #(.MISS_CONTEXTS(MISS_CONTEXTS)) u_miss (
    .clk                 (core_clock),
    .reset_n             (core_rst_n),
    .reset_delayed_n     (core_reset_delayed_n),
    .scan_enable         (scan_en),
    .compare_page        (compare_page),
    .compare_region      (compare_region),
    .lookup_endpoint     (lookup_endpoint),
    .lookup_page         (lookup_page),
    .context_match       (context_match),
    .free_valid          (context_free_valid),
    .free_select         (context_free_select),
    .free_index          (context_free_index),
    .join_valid          (join_valid),
    .allocate            (allocate),
    .merge_select        (merge_select),
    .result_valid        (result_valid),
    .result_context      (result_context),
    .result_real_page    (result_real_page),
    .result_read         (result_read),
    .result_write        (result_write),
    .result_status       (result_status),
    .start_valid         (start_valid),
    .release_valid       (release_valid),
    .remove_valid        (remove_valid),
    .check_context       (check_context),
    .context_done        (context_done),
    .context_free        (context_free),
    .done_valid          (done_valid),
    .done_context        (done_context),
    .done_real_page      (done_real_page),
    .done_read           (done_read),
    .done_write          (done_write),
    .done_status         (done_status),
    .fill_valid          (fill_valid),
    .fill_set            (fill_set),
    .fill_word           (fill_word),
    .fill_grant          (fill_grant),
    .invalidate_endpoint (command_endpoint),
    .invalidate_all      (command_all),
    .mark_endpoint       (mark_endpoint),
    .mark_region         (mark_region),
    .stale_busy          (stale_busy),
    .context_endpoint    (context_endpoint),
    .context_page        (context_page)
  );

  // pending buffer
  iommu_pending #(.MISS_CONTEXTS(MISS_CONTEXTS)) u_pending (
    .clk             (core_clock),
    .reset_n         (core_rst_n),
    .reset_delayed_n (core_reset_delayed_n),
    .scan_enable     (scan_en),
    .free_valid      (pending_free_valid),
    .free_index      (pending_free_index),
    .join_valid      (join_valid),
    .join_tag        (pending_tag),
    .join_offset     (pending_offset),
    .join_write      (pending_write),
    .join_context    (pending_context),
    .update_valid    (pending_update),
    .update_index    (pending_update_index),
    .update_remove   (pending_remove),
    .update_fault    (pending_fault),
    .update_ready    (pending_ready),
    .done_valid      (done_valid),
    .done_context    (done_context),
    .answer_valid    (answer_valid),
    .answer_tag      (answer_tag),
    .answer_offset   (answer_offset),
    .answer_write    (answer_write),
    .answer_context  (answer_context),
    .answer_fault    (answer_fault),
    .answer_grant    (answer_grant),
    .context_free    (context_free)
  );

  // output buffer and response port
  iommu_respond u_respond (
    .clk             (core_clock),
    .reset_n         (core_rst_n),
    .reset_delayed_n (core_reset_delayed_n),
    .scan_enable     (scan_en),
    .output_free     (output_free),
    .reserve         (reserve),
    .release_wait    (release_wait),
    .release_cancel  (cancel),
    .push            (push),
    .push_addr       (push_addr),
    .push_tag        (push_tag),
    .push_status     (push_status),
    .push_drain      (push_drain),
    .drain_snapshot  (drain_snapshot),
    .drain_pending   (respond_drain_pending),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_addr        (rsp_addr),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status)
  );

  // invalidation and post-reset sweep
  iommu_inval u_inval (
    .clk                    (core_clock),
    .reset_n                (core_rst_n),
    .reset_delayed_n        (core_reset_delayed_n),
    .sweep_active           (sweep_active),
    .sweep_index            (sweep_index),
    .walk_sweep_done        (walk_sweep_done),
    .ready                  (ready),
    .invalidate_valid       (invalidate_valid),
    .invalidate_by_page     (invalidate_by_page),
    .invalidate_all         (invalidate_all),
    .invalidate_endpoint    (invalidate_endpoint),
    .invalidate_page        (invalidate_page),
    .invalidate_accept      (invalidate_accept),
    .descriptor_write_grant (descriptor_write_grant),
    .descriptor_endpoint    (table_index),
    .busy                   (invalidate_busy),
    .status_busy            (status_invalidate_busy),
    .step_valid             (step_valid),
    .step_mark              (step_mark),
    .step_set               (step_set),
    .step_grant             (step_grant),
    .step_in_flight         (step_in_flight),
    .endpoint               (command_endpoint),
    .page                   (command_page),
    .by_page                (command_by_page),
    .match_all              (command_all),
    .mark_endpoint          (mark_endpoint),
    .mark_region            (mark_region),
    .stale_busy             (stale_busy),
    .block_valid            (block_valid),
    .block_endpoint         (block_endpoint),
    .clear_valid            (clear_valid),
    .clear_all              (clear_all),
    .clear_set              (clear_set),
    .clear_done             (clear_done),
    .drain_snapshot         (drain_snapshot),
    .drain_pending          (lookup_drain_pending | respond_drain_pending)
  );

  // walk engine and AXI4 read manager
  iommu_walk #(.MISS_CONTEXTS(MISS_CONTEXTS)) u_walk (
    .clk              (core_clock),
    .reset_n          (core_rst_n),
    .reset_delayed_n  (core_reset_delayed_n),
    .scan_enable      (scan_en),
    .context_endpoint (context_endpoint),
    .context_page     (context_page),
    .start_valid      (start_valid),
    .start_context    (start_context),
    .start_base       (start_base),
    .start_depth      (start_depth),
    .done_valid       (done_valid),
    .done_context     (done_context),
    .done_real_page   (done_real_page),
    .done_read        (done_read),
    .done_write       (done_write),
    .done_status      (done_status),
    .block_valid      (block_valid),
    .block_endpoint   (block_endpoint),
    .block_all        (command_all),
    .clear_valid      (clear_valid),
    .clear_all        (clear_all),
    .clear_set        (clear_set),
    .clear_done       (clear_done),
    .sweep_done       (walk_sweep_done),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arregion   (m_axi_arregion),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

  // configuration port
  iommu_cfg u_cfg (
    .cfg_clk                (cfg_clock),
    .cfg_reset_n            (cfg_rst_n),
    .cfg_reset_delayed_n    (cfg_reset_delayed_n),
    .core_clk               (core_clock),
    .core_reset_n           (core_rst_n),
    .core_reset_delayed_n   (core_reset_delayed_n),
    .scan_enable            (scan_en),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awprot          (s_axil_awprot),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arprot          (s_axil_arprot),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .table_valid            (table_valid),
    .table_write            (table_write),
    .table_select           (table_select),
    .table_index            (table_index),
    .table_write_data       (table_write_data),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .invalidate_valid       (invalidate_valid),
    .invalidate_by_page     (invalidate_by_page),
    .invalidate_all         (invalidate_all),
    .invalidate_endpoint    (invalidate_endpoint),
    .invalidate_page        (invalidate_page),
    .invalidate_accept      (invalidate_accept),
    .status_ready           (ready),
    .status_invalidate_busy (status_invalidate_busy),
    .config_miss_contexts   (6'(MISS_CONTEXTS))
  );

endmodule
