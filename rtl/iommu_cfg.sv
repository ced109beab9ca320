// Configuration port

module iommu_cfg (
  input  logic         cfg_clk,
  input  logic         cfg_reset_n,
  input  logic         cfg_reset_delayed_n,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_reset_delayed_n,
  input  logic         scan_enable,

  // AXI4-Lite subordinate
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
  output logic [1:0]   s_axil_rresp,

  // Table commands
  output logic         table_valid,
  output logic         table_write,
  output logic         table_select,
  output logic [7:0]   table_index,
  output logic [127:0] table_write_data,
  input  logic         table_done,
  input  logic [127:0] table_read_data,

  // Invalidation commands
  output logic         invalidate_valid,
  output logic         invalidate_by_page,
  output logic         invalidate_all,
  output logic [7:0]   invalidate_endpoint,
  output logic [43:0]  invalidate_page,
  input  logic         invalidate_accept,

  input  logic         status_ready,
  input  logic         status_invalidate_busy,
  input  logic [5:0]   config_miss_contexts
);

  logic        request_toggle;
  logic        request_write;
  logic [3:0]  request_index;
  logic [31:0] request_data;

  // INV_CMD bit 2 of the held command word, read at the command's accept
  assign invalidate_all = request_data[2];
  logic [3:0]  request_strobe;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // AXI4-Lite side
  iommu_cfg_port u_port (
    .clk                  (cfg_clk),
    .reset_n              (cfg_reset_n),
    .reset_delayed_n      (cfg_reset_delayed_n),
    .core_reset_n         (core_reset_n),
    .scan_enable          (scan_enable),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_index        (request_index),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .response_error       (response_error),
    .config_miss_contexts (config_miss_contexts)
  );

  // Core-domain registers
  // The core side takes the registered cfg reset. cfg_rst_n carries the
  // AXI4-Lite input delay of a full core cycle, so it cannot reach a core
  // register at the core edge between two cfg edges.
  iommu_cfg_core u_core (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .reset_delayed_n        (core_reset_delayed_n),
    .cfg_reset_delayed_n    (cfg_reset_delayed_n),
    .scan_enable            (scan_enable),
    .request_toggle         (request_toggle),
    .request_write          (request_write),
    .request_index          (request_index),
    .request_data           (request_data),
    .request_strobe         (request_strobe),
    .acknowledge_toggle     (acknowledge_toggle),
    .response_data          (response_data),
    .response_error         (response_error),
    .table_valid            (table_valid),
    .table_write            (table_write),
    .table_select           (table_select),
    .table_index            (table_index),
    .table_write_data       (table_write_data),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .invalidate_valid       (invalidate_valid),
    .invalidate_by_page     (invalidate_by_page),
    .invalidate_endpoint    (invalidate_endpoint),
    .invalidate_page        (invalidate_page),
    .invalidate_accept      (invalidate_accept),
    .status_ready           (status_ready),
    .status_invalidate_busy (status_invalidate_busy)
  );

endmodule
