// Walk slot of one miss context

module iommu_walk_slot (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [43:0] page,

  // walk start
  input  logic        start,
  input  logic [39:0] start_base,
  input  logic [2:0]  start_level,

  // walk-cache access
  input  logic        access_grant,
  input  logic        cache_done,
  input  logic        fill_done,
  input  logic [39:0] cache_page,
  input  logic [2:0]  cache_level,

  // TCE read
  input  logic        issue_grant,
  input  logic        read_done,
  input  logic        read_final,
  input  logic        read_fill,
  input  logic [39:0] read_page,
  input  logic [2:0]  read_level,
  input  logic        read_permit_read,
  input  logic        read_permit_write,
  input  logic        read_fault,
  input  logic        read_bus_error,

  // result
  input  logic        retire_grant,

  output logic        access_request,
  output logic        access_fill,
  output logic        issue_request,
  output logic        retire_request,
  output logic [39:0] base,
  output logic [39:0] table_page,
  output logic [2:0]  level,
  output logic [6:0]  line_index,
  output logic [1:0]  lane,
  output logic        permit_read,
  output logic        permit_write,
  output logic        fault,
  output logic        bus_error
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] LOOKUP  = 3'd1;
  localparam logic [2:0] FILL    = 3'd2;
  localparam logic [2:0] ACCESS  = 3'd3;
  localparam logic [2:0] ISSUE   = 3'd4;
  localparam logic [2:0] READ    = 3'd5;
  localparam logic [2:0] DONE    = 3'd6;

  logic [2:0]  phase;
  logic [2:0]  read_phase;
  logic        base_clk;
  logic        walk_clk;
  logic        walk_load;
  logic [8:0]  table_index;

  // Requests
  assign access_request = (phase == LOOKUP) || (phase == FILL);
  assign access_fill    = (phase == FILL);
  assign issue_request  = (phase == ISSUE);
  assign retire_request = (phase == DONE);

  // Walk phase
  always_comb begin
    if (read_final) begin
      read_phase = DONE;
    end
    else if (read_fill) begin
      read_phase = FILL;
    end
    else begin
      read_phase = ISSUE;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
    end
    else if (start) begin
      phase <= LOOKUP;
    end
    else if (access_grant) begin
      phase <= ACCESS;
    end
    else if (cache_done || fill_done) begin
      phase <= ISSUE;
    end
    else if (issue_grant) begin
      phase <= READ;
    end
    else if (read_done) begin
      phase <= read_phase;
    end
    else if (retire_grant) begin
      phase <= IDLE;
    end
  end

  // Base, loaded once per walk
  iommu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= start_base;
  end

  // Table page, level and result
  assign walk_load = start || cache_done || read_done;

  iommu_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_enable),
    .gated_clk   (walk_clk)
  );

  // The result bits load with every load of the group, not only on the
  // last TCE. That is safe, because no other load follows the last TCE
  // before the result is taken.
  always_ff @(posedge walk_clk) begin
    if (cache_done) begin
      table_page <= cache_page;
    end
    else begin
      table_page <= read_page;
    end

    if (start) begin
      level <= start_level;
    end
    else if (cache_done) begin
      level <= cache_level;
    end
    else begin
      level <= read_level;
    end

    permit_read  <= read_permit_read;
    permit_write <= read_permit_write;
    fault        <= read_fault;
    bus_error    <= read_bus_error;
  end

  // TCE index at the current level
  assign table_index = (level == 3'd0) ? page[8:0]
                     : (level == 3'd1) ? page[17:9]
                     : (level == 3'd2) ? page[26:18]
                     : (level == 3'd3) ? page[35:27]
                     : {1'b0, page[43:36]};

  assign line_index = table_index[8:2];
  assign lane       = table_index[1:0];

endmodule
