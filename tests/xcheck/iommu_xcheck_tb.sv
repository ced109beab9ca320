// Four-state reset check

`timescale 1ns/1ps

module iommu_xcheck_tb;

  reg          core_clk;
  reg          cfg_clk;
  reg          scan_clk;
  reg          core_rst_n;
  reg          cfg_rst_n;
  reg          test_mode;
  reg          scan_en;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg          req_valid;
  wire         req_ready;
  reg  [63:0]  req_addr;
  reg  [15:0]  req_rid;
  reg  [7:0]   req_tag;
  reg  [11:0]  req_len;
  reg          req_write;
  wire         rsp_valid;
  reg          rsp_ready;
  wire [51:0]  rsp_addr;
  wire [7:0]   rsp_tag;
  wire [2:0]   rsp_status;
  wire         m_axi_arvalid;
  reg          m_axi_arready;
  wire [4:0]   m_axi_arid;
  wire [51:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arlock;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire [3:0]   m_axi_arqos;
  wire [3:0]   m_axi_arregion;
  reg          m_axi_rvalid;
  wire         m_axi_rready;
  reg  [4:0]   m_axi_rid;
  reg  [255:0] m_axi_rdata;
  reg  [1:0]   m_axi_rresp;
  reg          m_axi_rlast;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [15:0]  s_axil_awaddr;
  reg  [2:0]   s_axil_awprot;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  wire [1:0]   s_axil_bresp;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  reg  [15:0]  s_axil_araddr;
  reg  [2:0]   s_axil_arprot;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;

  iommu dut (.*);

  integer cycle = 0;
  integer misses = 0;
  integer responses = 0;
  integer reads = 0;
  reg     core_reset_acted = 0;
  reg     cfg_reset_acted = 0;

  // Clocks with aligned rising edges
  initial begin
    core_clk = 0;
    cfg_clk  = 0;
    scan_clk = 0;
    forever begin
      #0.5 core_clk = 1;
      cfg_clk = !cfg_clk;
      #0.5 core_clk = 0;
    end
  end

  // Report one unknown output
  task report(input [8*24-1:0] name);
    begin
      misses = misses + 1;
      if (misses <= 20)
        $display("XCHECK MISS at cycle %0d: %0s is unknown", cycle, name);
    end
  endtask

  // Judge the outputs in the middle of each core cycle
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (core_reset_acted) begin
      if (^req_ready === 1'bx)     report("req_ready");
      if (^rsp_valid === 1'bx)     report("rsp_valid");
      if (^rsp_status === 1'bx)    report("rsp_status");
      if (^m_axi_arvalid === 1'bx) report("m_axi_arvalid");
      if (^m_axi_rready === 1'bx)  report("m_axi_rready");
      if (rsp_valid === 1'b1 && ^{rsp_addr, rsp_tag} === 1'bx)
        report("rsp_addr or rsp_tag");
      if (m_axi_arvalid === 1'b1 && ^{m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                                      m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos, m_axi_arregion} === 1'bx)
        report("m_axi_ar fields");
    end
    if (cfg_reset_acted) begin
      if (^s_axil_awready === 1'bx) report("s_axil_awready");
      if (^s_axil_wready === 1'bx)  report("s_axil_wready");
      if (^s_axil_bvalid === 1'bx)  report("s_axil_bvalid");
      if (^s_axil_arready === 1'bx) report("s_axil_arready");
      if (^s_axil_rvalid === 1'bx)  report("s_axil_rvalid");
      if (s_axil_bvalid === 1'b1 && ^s_axil_bresp === 1'bx)
        report("s_axil_bresp");
      if (s_axil_rvalid === 1'b1 && ^{s_axil_rdata, s_axil_rresp} === 1'bx)
        report("s_axil_rdata or rresp");
    end
    if (core_reset_acted && cfg_reset_acted && ^scan_out === 1'bx)
      report("scan_out");
  end

  // Note the first reset edges
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_reset_acted <= 1;

  always @(posedge cfg_clk)
    if (cfg_rst_n === 1'b0)
      cfg_reset_acted <= 1;

  // Return one TCE pattern in every lane, in order
  reg [4:0]  read_id [0:63];
  reg [51:0] read_address [0:63];
  integer    read_head = 0;
  integer    read_tail = 0;
  integer    read_wait = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_head    <= 0;
      read_tail    <= 0;
      m_axi_rvalid <= 0;
    end
    else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_id[read_tail % 64]      <= m_axi_arid;
        read_address[read_tail % 64] <= m_axi_araddr;
        read_tail                    <= read_tail + 1;
        reads                        <= reads + 1;
      end
      if (m_axi_rvalid && m_axi_rready)
        m_axi_rvalid <= 0;
      else if (!m_axi_rvalid && read_head != read_tail) begin
        if (read_wait < 3)
          read_wait <= read_wait + 1;
        else begin
          read_wait    <= 0;
          m_axi_rvalid <= 1;
          m_axi_rid    <= read_id[read_head % 64];
          m_axi_rdata  <= {4{12'h0, 40'h00_0012_3400 + read_address[read_head % 64][19:5], 10'h0, 2'b11}};
          read_head    <= read_head + 1;
        end
      end
    end
  end

  // Count responses
  always @(posedge core_clk)
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
      responses <= responses + 1;

  // Register access on cfg_clk
  task axil_write(input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge cfg_clk);
      #0.1;
      s_axil_awvalid = 1;
      s_axil_awaddr  = address;
      s_axil_wvalid  = 1;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hf;
      waited = 0;
      while (s_axil_awvalid || s_axil_wvalid) begin
        @(posedge cfg_clk);
        if (s_axil_awready === 1'b1)
          s_axil_awvalid <= 0;
        if (s_axil_wready === 1'b1)
          s_axil_wvalid <= 0;
        #0.1;
        waited = waited + 1;
        if (waited > 2000) begin
          $display("XCHECK FAIL: write to %h not taken", address);
          $finish;
        end
      end
      while (s_axil_bvalid !== 1'b1) begin
        @(posedge cfg_clk);
        #0.1;
        waited = waited + 1;
        if (waited > 2000) begin
          $display("XCHECK FAIL: write to %h not answered", address);
          $finish;
        end
      end
      @(posedge cfg_clk);
      #0.1;
    end
  endtask

  task axil_read(input [15:0] address, output [31:0] data);
    integer waited;
    begin
      @(posedge cfg_clk);
      #0.1;
      s_axil_arvalid = 1;
      s_axil_araddr  = address;
      waited = 0;
      while (s_axil_arvalid) begin
        @(posedge cfg_clk);
        if (s_axil_arready === 1'b1)
          s_axil_arvalid <= 0;
        #0.1;
        waited = waited + 1;
        if (waited > 2000) begin
          $display("XCHECK FAIL: read of %h not taken", address);
          $finish;
        end
      end
      while (s_axil_rvalid !== 1'b1) begin
        @(posedge cfg_clk);
        #0.1;
        waited = waited + 1;
        if (waited > 2000) begin
          $display("XCHECK FAIL: read of %h not answered", address);
          $finish;
        end
      end
      data = s_axil_rdata;
      @(posedge cfg_clk);
      #0.1;
    end
  endtask

  // One request, held until taken
  task send(input [63:0] address, input [7:0] tag, input write);
    integer waited;
    begin
      @(posedge core_clk);
      #0.1;
      req_valid = 1;
      req_addr  = address;
      req_rid   = 16'h0100 | tag;
      req_tag   = tag;
      req_len   = 12'd64;
      req_write = write;
      waited = 0;
      while (req_valid) begin
        @(posedge core_clk);
        if (req_ready === 1'b1)
          req_valid <= 0;
        #0.1;
        waited = waited + 1;
        if (waited > 2000) begin
          $display("XCHECK FAIL: request %0d not taken", tag);
          $finish;
        end
      end
    end
  endtask

  reg [31:0] value;
  integer    index;

  initial begin
    core_rst_n     = 0;
    cfg_rst_n      = 0;
    test_mode      = 0;
    scan_en        = 0;
    scan_in        = 0;
    req_valid      = 0;
    req_addr       = 0;
    req_rid        = 0;
    req_tag        = 0;
    req_len        = 0;
    req_write      = 0;
    rsp_ready      = 1;
    m_axi_arready  = 1;
    m_axi_rvalid   = 0;
    m_axi_rid      = 0;
    m_axi_rdata    = 0;
    m_axi_rresp    = 0;
    m_axi_rlast    = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr  = 0;
    s_axil_awprot  = 0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_bready  = 1;
    s_axil_arvalid = 0;
    s_axil_araddr  = 0;
    s_axil_arprot  = 0;
    s_axil_rready  = 1;

    // Reset both domains
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    cfg_rst_n  = 1;
    $display("xcheck: resets released at cycle %0d", cycle);

    // Wait for the sweep
    value = 0;
    while (value[0] !== 1'b1) begin
      axil_read(16'h100, value);
      if (cycle > 2000) begin
        $display("XCHECK FAIL: STATUS.READY did not rise");
        $finish;
      end
    end
    $display("xcheck: ready at cycle %0d", cycle);

    // Bus 1 to endpoint 3, depth 2, every function allowed
    axil_write(16'h110, 32'h0000_0007);
    axil_write(16'h104, 32'h0000_0201);
    axil_write(16'h110, {8'h0, 20'h1_0000, 3'd2, 1'b1});
    axil_write(16'h114, 32'hf000_0000);
    axil_write(16'h118, 32'h0000_0fff);
    axil_write(16'h11c, 32'h0000_0000);
    axil_write(16'h104, 32'h0000_0303);
    value = 2;
    while (value[1] !== 1'b0) begin
      axil_read(16'h100, value);
      if (cycle > 6000) begin
        $display("XCHECK FAIL: STATUS.INV_BUSY did not fall");
        $finish;
      end
    end
    $display("xcheck: tables written at cycle %0d", cycle);

    // Send misses, hits and faults
    for (index = 0; index < 24; index = index + 1) begin
      send({8'h0, 44'(index % 6), 12'h040}, index[7:0], index[0]);
      repeat (index % 3) @(posedge core_clk);
    end
    send({8'h3, 44'h1, 12'h0}, 8'd100, 0);
    send({8'h0, 44'h1, 12'h0}, 8'd101, 0);
    repeat (300) @(posedge core_clk);
    axil_write(16'h128, 32'h0000_0003);
    axil_write(16'h12c, 32'h0000_0001);
    repeat (400) @(posedge core_clk);

    $display("xcheck: %0d cycles, %0d responses, %0d reads", cycle, responses, reads);
    if (responses != 26)
      $display("XCHECK FAIL: %0d responses to 26 requests", responses);
    else if (misses > 0)
      $display("XCHECK FAIL: %0d unknown outputs", misses);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
