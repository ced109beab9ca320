// Cache valid bits and pseudo-LRU state

module iommu_replace (
  input  logic       clk,

  // P1 read, hit update and invalidation clear
  input  logic [7:0] lookup_set,
  output logic [3:0] lookup_valid,
  input  logic       touch,
  input  logic [3:0] touch_way,
  input  logic       clear,
  input  logic [3:0] clear_way,

  // P0 fill
  input  logic [7:0] fill_set,
  output logic [3:0] fill_way,
  input  logic       fill,

  // post-reset sweep
  input  logic       sweep,
  input  logic [7:0] sweep_set
);

  localparam int SETS = 256;

  logic [3:0] set_valid [SETS];
  logic [2:0] set_order [SETS];
  logic [3:0] fill_set_valid;
  logic [2:0] fill_set_order;
  logic [3:0] first_invalid;
  logic [3:0] victim;

  // Tree bit 0 points to the half holding the victim (0 ways 0 and 1),
  // bit 1 into ways 0 and 1, bit 2 into ways 2 and 3. A touch turns the
  // bits on its path away from the touched way.
  function automatic logic [2:0] touched(input logic [2:0] order, input logic [3:0] way);
    logic high;
    logic odd;
    logic [2:0] result;
    high = way[2] | way[3];
    odd  = way[1] | way[3];
    result = order;
    result[0] = ~high;
    if (high) begin
      result[2] = ~odd;
    end
    else begin
      result[1] = ~odd;
    end
    return result;
  endfunction

  assign lookup_valid = set_valid[lookup_set];

  // choose the fill way
  assign fill_set_valid = set_valid[fill_set];
  assign fill_set_order = set_order[fill_set];

  assign first_invalid = !fill_set_valid[0] ? 4'b0001
                       : !fill_set_valid[1] ? 4'b0010
                       : !fill_set_valid[2] ? 4'b0100
                       : 4'b1000;

  assign victim = fill_set_order[0] ? (fill_set_order[2] ? 4'b1000 : 4'b0100)
                                    : (fill_set_order[1] ? 4'b0010 : 4'b0001);

  assign fill_way = (&fill_set_valid) ? victim : first_invalid;

  // update each set
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic       at_lookup;
    logic       at_fill;
    logic [3:0] valid;
    logic [2:0] order;
    logic [2:0] order_after_touch;

    assign at_lookup = lookup_set == 8'(set);
    assign at_fill   = fill & (fill_set == 8'(set));
    assign order_after_touch = (touch && at_lookup) ? touched(order, touch_way) : order;

    // A fill sets its bit after an invalidation clear of the same set, so
    // a fill written in the clear step's P1 cycle is kept.
    always_ff @(posedge clk) begin
      if (sweep && sweep_set == 8'(set)) begin
        valid <= 4'b0000;
        order <= 3'b000;
      end
      else begin
        valid <= (valid & ~({4{clear && at_lookup}} & clear_way)) | ({4{at_fill}} & fill_way);
        order <= at_fill ? touched(order_after_touch, fill_way) : order_after_touch;
      end
    end

    assign set_valid[set] = valid;
    assign set_order[set] = order;
  end

endmodule
