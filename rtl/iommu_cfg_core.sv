// Configuration port, core-domain registers

module iommu_cfg_core (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_delayed_n,
  input  logic         cfg_reset_delayed_n,
  input  logic         scan_enable,

  // Request from the AXI4-Lite side
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [3:0]   request_index,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge_toggle,
  output logic [31:0]  response_data,
  output logic         response_error,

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
  output logic [7:0]   invalidate_endpoint,
  output logic [43:0]  invalidate_page,
  input  logic         invalidate_accept,

  input  logic         status_ready,
  input  logic         status_invalidate_busy
);

  localparam logic [3:0] INDEX_STATUS = 4'd0;
  localparam logic [3:0] INDEX_TABLE_COMMAND = 4'd1;
  localparam logic [3:0] INDEX_TABLE_DATA = 4'd4;
  localparam logic [3:0] INDEX_PAGE_LOW = 4'd8;
  localparam logic [3:0] INDEX_PAGE_HIGH = 4'd9;
  localparam logic [3:0] INDEX_ENDPOINT = 4'd10;
  localparam logic [3:0] INDEX_INVALIDATE_COMMAND = 4'd11;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
    end
  endfunction

  logic [9:0]       table_command;
  logic [3:0][31:0] table_data;
  logic [31:0]      page_low;
  logic [11:0]      page_high;
  logic [7:0]       endpoint;
  logic             answer_dropped;

  // Accept a request
  // A request still pending when the cfg reset reaches this side is never
  // accepted, because the cfg side has already cleared its toggle.
  logic busy;
  logic accept;
  logic write_accept;
  logic read_accept;

  assign busy = table_valid || invalidate_valid;
  assign accept = request_toggle != acknowledge_toggle && !busy && reset_n && reset_delayed_n && cfg_reset_delayed_n;
  assign write_accept = accept && request_write;
  assign read_accept = accept && !request_write;

  // Check commands
  logic table_allowed;
  logic invalidate_allowed;
  logic table_start;
  logic invalidate_start;
  logic command_refused;

  assign table_allowed = status_ready && !(request_data[9] && request_data[8] && status_invalidate_busy);
  assign invalidate_allowed = status_ready && !status_invalidate_busy;
  assign table_start = write_accept && request_index == INDEX_TABLE_COMMAND && table_allowed;
  assign invalidate_start = write_accept && request_index == INDEX_INVALIDATE_COMMAND && invalidate_allowed;
  assign command_refused = write_accept && ((request_index == INDEX_TABLE_COMMAND && !table_allowed) || (request_index == INDEX_INVALIDATE_COMMAND && !invalidate_allowed));

  // Complete commands
  logic table_complete;
  logic invalidate_complete;
  logic table_read_complete;
  logic acknowledge;

  assign table_complete = table_valid && table_done;
  assign invalidate_complete = invalidate_valid && invalidate_accept;
  assign table_read_complete = table_complete && !table_command[9];
  assign acknowledge = (accept && !table_start && !invalidate_start) || ((table_complete || invalidate_complete) && !answer_dropped && cfg_reset_delayed_n);

  // Toggle the acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n || !cfg_reset_delayed_n) begin
      acknowledge_toggle <= 1'b0;
    end
    else if (acknowledge) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Drop the answer of a command that a cfg reset overtook
  // The command itself still completes, since the core may already have
  // latched it, but the cfg side no longer waits for the acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      answer_dropped <= 1'b0;
    end
    else if (table_complete || invalidate_complete) begin
      answer_dropped <= 1'b0;
    end
    else if (busy && !cfg_reset_delayed_n) begin
      answer_dropped <= 1'b1;
    end
  end

  // Hold command valids until done, through a cfg reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_valid <= 1'b0;
      invalidate_valid <= 1'b0;
    end
    else begin
      if (table_start) begin
        table_valid <= 1'b1;
      end
      else if (table_done) begin
        table_valid <= 1'b0;
      end
      if (invalidate_start) begin
        invalidate_valid <= 1'b1;
      end
      else if (invalidate_accept) begin
        invalidate_valid <= 1'b0;
      end
    end
  end

  // Merge narrow registers
  logic [31:0] page_high_merged;
  logic [31:0] endpoint_merged;

  assign page_high_merged = merge_bytes({20'd0, page_high}, request_data, request_strobe);
  assign endpoint_merged = merge_bytes({24'd0, endpoint}, request_data, request_strobe);

  // Store command fields
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      table_command <= '0;
      invalidate_by_page <= 1'b0;
      page_high <= '0;
      endpoint <= '0;
    end
    else begin
      if (table_start) begin
        table_command <= request_data[9:0];
      end
      if (invalidate_start) begin
        invalidate_by_page <= request_data[1];
      end
      if (write_accept && request_index == INDEX_PAGE_HIGH) begin
        page_high <= page_high_merged[11:0];
      end
      if (write_accept && request_index == INDEX_ENDPOINT) begin
        endpoint <= endpoint_merged[7:0];
      end
    end
  end

  // Store table data
  for (genvar word = 0; word < 4; word++) begin : g_table_data
    logic        data_clock;
    logic        data_load;
    logic [31:0] value;

    assign data_load = (write_accept && request_index == INDEX_TABLE_DATA + 4'(word)) || table_read_complete || !reset_delayed_n;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_enable),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (!reset_delayed_n) begin
        value <= '0;
      end
      else if (table_read_complete) begin
        value <= table_read_data[32 * word +: 32];
      end
      else begin
        value <= merge_bytes(value, request_data, request_strobe);
      end
    end

    assign table_data[word] = value;
  end

  // Store invalidation page
  logic page_low_clock;
  logic page_low_load;

  assign page_low_load = (write_accept && request_index == INDEX_PAGE_LOW) || !reset_delayed_n;

  iommu_clock_gate u_page_low_gate (
    .clk         (clk),
    .enable      (page_low_load),
    .test_enable (scan_enable),
    .gated_clk   (page_low_clock)
  );

  always_ff @(posedge page_low_clock) begin
    if (!reset_delayed_n) begin
      page_low <= '0;
    end
    else begin
      page_low <= merge_bytes(page_low, request_data, request_strobe);
    end
  end

  // Select read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (request_index)
      INDEX_STATUS: read_data = {30'd0, status_invalidate_busy, status_ready};
      INDEX_TABLE_COMMAND: read_data = {22'd0, table_command};
      4'd4: read_data = table_data[0];
      4'd5: read_data = table_data[1];
      4'd6: read_data = table_data[2];
      4'd7: read_data = table_data[3];
      INDEX_PAGE_LOW: read_data = page_low;
      INDEX_PAGE_HIGH: read_data = {20'd0, page_high};
      INDEX_ENDPOINT: read_data = {24'd0, endpoint};
      default: read_data = '0;
    endcase
  end

  // Load the answer
  logic response_clock;

  iommu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      response_error <= command_refused;
    end
    else if (table_complete || invalidate_complete) begin
      response_error <= 1'b0;
    end
  end

  // Drive command fields
  assign table_write = table_command[9];
  assign table_select = table_command[8];
  assign table_index = table_command[7:0];
  assign table_write_data = table_data;
  assign invalidate_endpoint = endpoint;
  assign invalidate_page = {page_high, page_low};

  // Check toggles and commands
  always_ff @(posedge clk) begin
    if (reset_n && cfg_reset_delayed_n && acknowledge) begin
      one_answer_per_request : assert (request_toggle != acknowledge_toggle);
    end
    if (!reset_delayed_n) begin
      no_accept_in_reset : assert (!accept && !table_complete && !invalidate_complete);
    end
    if (reset_n) begin
      one_command_at_a_time : assert (!(table_valid && invalidate_valid));
    end
    if (write_accept && request_index == INDEX_INVALIDATE_COMMAND) begin
      invalidate_command_checked : assert (request_strobe == 4'hf && (request_data == 32'd1 || request_data == 32'd2 || request_data == 32'd4));
    end
    // The invalidation control reads INV_CMD bit 2 from the held request
    // word when it accepts the command, so it must accept it in the cycle
    // after the command starts (release 1.2).
    if (reset_n && invalidate_valid) begin
      invalidate_accepted_at_once : assert (invalidate_accept);
    end
    if (write_accept && request_index == INDEX_TABLE_COMMAND) begin
      table_command_checked : assert (request_strobe == 4'hf);
    end
  end

endmodule
