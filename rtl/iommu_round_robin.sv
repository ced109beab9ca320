// Round-robin arbiter

module iommu_round_robin #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam int DOUBLE = 2 * WIDTH;

  // One prefix stage per bit of the doubled width
  localparam int STAGES = $clog2(DOUBLE);

  // Requesters above the last grant, as a thermometer mask
  logic [WIDTH-1:0] above_last;

  logic [DOUBLE-1:0] candidates;
  logic [DOUBLE-1:0] reached [0:STAGES];
  logic [DOUBLE-1:0] earlier;
  logic [DOUBLE-1:0] first;
  logic [WIDTH-1:0]  next_above;

  // Form the prefix OR as a log-depth network
  always_comb begin
    candidates = {request, request & above_last};
    reached[0] = candidates;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int bit_index = 0; bit_index < DOUBLE; bit_index++) begin
        if (bit_index >= (1 << stage)) begin
          reached[stage+1][bit_index] = reached[stage][bit_index] | reached[stage][bit_index-(1<<stage)];
        end
        else begin
          reached[stage+1][bit_index] = reached[stage][bit_index];
        end
      end
    end
  end

  assign earlier = {reached[STAGES][DOUBLE-2:0], 1'b0};

  // Pick the first request above the last grant, else the first overall
  assign first = candidates & ~earlier;
  assign grant = first[WIDTH-1:0] | first[DOUBLE-1:WIDTH];

  // Move the mask past the granted requester
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_next
    assign next_above[bit_index] = earlier[bit_index] | (earlier[WIDTH+bit_index] & ~earlier[WIDTH]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '0;
    end
    else if (advance && |request) begin
      above_last <= next_above;
    end
  end

  // Check the grant against a plain rotation model
  // The model keeps the index of the last grant. It is left out of
  // synthesis, so that the netlist does not change with it.
`ifndef SYNTHESIS
  logic [5:0]       last_index;
  logic             last_valid;
  logic [WIDTH-1:0] expected;
  logic             expected_found;

  always_comb begin
    expected = '0;
    expected_found = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      if (!expected_found && last_valid && index > int'(last_index) && request[index]) begin
        expected[index] = 1'b1;
        expected_found = 1'b1;
      end
    end
    for (int index = 0; index < WIDTH; index++) begin
      if (!expected_found && request[index]) begin
        expected[index] = 1'b1;
        expected_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      last_index <= '0;
    end
    else if (advance && |request) begin
      last_valid <= 1'b1;
      for (int index = 0; index < WIDTH; index++) begin
        if (grant[index]) begin
          last_index <= 6'(index);
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) grant == expected);
`endif

endmodule
