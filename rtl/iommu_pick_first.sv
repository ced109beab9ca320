// Lowest-index request picker

module iommu_pick_first #(
  parameter int WIDTH       = 8,
  parameter int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] below;

  // flag every position above the lowest request
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < WIDTH; position++) begin
      below[position] = seen;
      seen = seen | request[position];
    end
  end

  assign grant = request & ~below;
  assign found = |request;

  // encode the one-hot grant
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      index = index | ({INDEX_WIDTH{grant[position]}} & INDEX_WIDTH'(position));
    end
  end

endmodule
