// Configuration port, AXI4-Lite side

module iommu_cfg_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_delayed_n,
  input  logic        core_reset_n,
  input  logic        scan_enable,

  // AXI4-Lite subordinate
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Core-domain request and answer
  output logic        request_toggle,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,

  input  logic [5:0]  config_miss_contexts
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [3:0] INDEX_TABLE_COMMAND = 4'd1;
  localparam logic [3:0] INDEX_INVALIDATE_COMMAND = 4'd11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_ACCEPT,
    STATE_WRITE_ACCEPT,
    STATE_EXECUTE,
    STATE_CORE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        read_turn;
  logic        access_write;
  logic        address_received;
  logic        data_received;
  logic        address_received_next;
  logic        data_received_next;
  logic [13:0] access_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  response_code;
  logic [1:0]  response_code_next;
  logic [31:0] read_data_next;

  // Channel handshakes
  logic read_address_handshake;
  logic write_address_handshake;
  logic write_data_handshake;
  logic response_handshake;

  assign read_address_handshake = s_axil_arvalid && s_axil_arready;
  assign write_address_handshake = s_axil_awvalid && s_axil_awready;
  assign write_data_handshake = s_axil_wvalid && s_axil_wready;
  assign response_handshake = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  // Address decode
  logic [3:0]  access_index;
  logic        select_id;
  logic        select_config;
  logic        select_core_reset;
  logic        select_core;
  logic        command_refused;
  logic [31:0] local_read_data;

  assign access_index = access_address[3:0];
  assign select_id = access_address == 14'h0000;
  assign select_config = access_address == 14'h0001;
  assign select_core_reset = access_address == 14'h0002;
  assign select_core = access_address[13:4] == 10'h004 && access_index <= 4'd11 && access_index != 4'd2 && access_index != 4'd3;

  // Refuse commands that need all strobes, and INV_CMD without exactly one valid bit
  // (bit 2, invalidate all, added in release 1.2)
  always_comb begin
    command_refused = 1'b0;
    if (access_write && (access_index == INDEX_TABLE_COMMAND || access_index == INDEX_INVALIDATE_COMMAND) && write_strobe != 4'hf) begin
      command_refused = 1'b1;
    end
    if (access_write && access_index == INDEX_INVALIDATE_COMMAND && write_data != 32'd1 && write_data != 32'd2 && write_data != 32'd4) begin
      command_refused = 1'b1;
    end
  end

  // Local registers
  always_comb begin
    local_read_data = '0;
    if (select_id) begin
      local_read_data = 32'h494f_4d55;
    end
    if (select_config) begin
      // CONFIG[20]: invalidate all is implemented (release 1.2)
      local_read_data = {11'd0, 1'b1, 4'd8, 1'b0, 7'd64, 2'd0, config_miss_contexts};
    end
    if (select_core_reset) begin
      local_read_data = {31'd0, !core_reset_n};
    end
  end

  // Next state
  logic request_launch;

  always_comb begin
    state_next = state;
    response_code_next = response_code;
    read_data_next = '0;
    request_launch = 1'b0;
    address_received_next = address_received || write_address_handshake;
    data_received_next = data_received || write_data_handshake;

    case (state)
      STATE_IDLE: begin
        if (s_axil_arvalid && (read_turn || !(s_axil_awvalid || s_axil_wvalid))) begin
          state_next = STATE_READ_ACCEPT;
        end
        else if (s_axil_awvalid || s_axil_wvalid) begin
          state_next = STATE_WRITE_ACCEPT;
        end
      end

      STATE_READ_ACCEPT: begin
        if (read_address_handshake) begin
          state_next = STATE_EXECUTE;
        end
      end

      STATE_WRITE_ACCEPT: begin
        if (address_received_next && data_received_next) begin
          state_next = STATE_EXECUTE;
        end
      end

      STATE_EXECUTE: begin
        state_next = STATE_RESPOND;
        response_code_next = RESPONSE_DECERR;
        if (select_id || select_config || select_core_reset) begin
          response_code_next = RESPONSE_OKAY;
          read_data_next = local_read_data;
        end

        // Answer a core register here while the core is in reset or the command is malformed
        if (select_core) begin
          response_code_next = RESPONSE_SLVERR;
        end
        if (select_core && core_reset_n && !command_refused) begin
          state_next = STATE_CORE_WAIT;
          request_launch = 1'b1;
        end
      end

      STATE_CORE_WAIT: begin
        // A core reset answers the access at once. The acknowledge toggle is
        // cleared with it and cannot be trusted.
        if (!core_reset_n) begin
          state_next = STATE_RESPOND;
          response_code_next = RESPONSE_SLVERR;
        end
        else if (acknowledge_toggle == request_toggle) begin
          state_next = STATE_RESPOND;
          response_code_next = response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
          read_data_next = response_error ? 32'd0 : response_data;
        end
      end

      STATE_RESPOND: begin
        if (response_handshake) begin
          state_next = STATE_IDLE;
          address_received_next = 1'b0;
          data_received_next = 1'b0;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Update control state
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      state <= STATE_IDLE;
      read_turn <= 1'b0;
      access_write <= 1'b0;
      address_received <= 1'b0;
      data_received <= 1'b0;
      response_code <= RESPONSE_OKAY;
    end
    else begin
      state <= state_next;
      address_received <= address_received_next;
      data_received <= data_received_next;
      response_code <= response_code_next;
      if (state == STATE_IDLE && state_next != STATE_IDLE) begin
        access_write <= state_next == STATE_WRITE_ACCEPT;
        read_turn <= state_next == STATE_WRITE_ACCEPT;
      end
    end
  end

  // Update ready and valid outputs
  // Hold them low while the logic behind them is still in reset, so no
  // handshake completes before the state above has been cleared.
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_delayed_n) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end
    else begin
      s_axil_arready <= state_next == STATE_READ_ACCEPT;
      s_axil_awready <= state_next == STATE_WRITE_ACCEPT && !address_received_next;
      s_axil_wready <= state_next == STATE_WRITE_ACCEPT && !data_received_next;
      s_axil_bvalid <= state_next == STATE_RESPOND && access_write;
      s_axil_rvalid <= state_next == STATE_RESPOND && !access_write;
    end
  end

  // Toggle the request
  // Either raw reset clears it, the same as the acknowledge toggle in the
  // core domain, so both agree again after a reset of either domain.
  always_ff @(posedge clk) begin
    if (!reset_n || !core_reset_n) begin
      request_toggle <= 1'b0;
    end
    else if (request_launch && reset_delayed_n) begin
      request_toggle <= !request_toggle;
    end
  end

  // Capture address
  logic address_clock;
  logic address_load;

  assign address_load = read_address_handshake || write_address_handshake;

  iommu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    access_address <= s_axil_arready ? s_axil_araddr[15:2] : s_axil_awaddr[15:2];
  end

  // Capture write data
  logic write_data_clock;

  iommu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_handshake),
    .test_enable (scan_enable),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // Load read data
  logic read_data_clock;
  logic read_data_load;

  assign read_data_load = state_next == STATE_RESPOND && state != STATE_RESPOND && !access_write;

  iommu_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_enable),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    s_axil_rdata <= read_data_next;
  end

  assign s_axil_bresp = response_code;
  assign s_axil_rresp = response_code;

  // Request fields
  assign request_write = access_write;
  assign request_index = access_index;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // Check handshakes and toggles
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      no_read_address_in_reset : assert (!read_address_handshake);
      no_write_address_in_reset : assert (!write_address_handshake);
      no_write_data_in_reset : assert (!write_data_handshake);
      no_response_in_reset : assert (!response_handshake);
    end
    if (reset_n && reset_delayed_n && core_reset_n && request_launch) begin
      one_request_outstanding : assert (request_toggle == acknowledge_toggle);
    end
    if (reset_n && reset_delayed_n && !s_axil_bvalid && state_next == STATE_RESPOND && access_write) begin
      write_response_needs_access : assert (address_received && data_received);
    end
    if (reset_n && reset_delayed_n && !s_axil_rvalid && state_next == STATE_RESPOND && !access_write) begin
      read_response_needs_access : assert (state == STATE_EXECUTE || state == STATE_CORE_WAIT);
    end
  end

endmodule
