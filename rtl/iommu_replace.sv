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

  // post-reset sweep, at the P1 set
  input  logic       sweep
);

  localparam int SETS = 256;

  logic [3:0] set_valid [SETS];
  logic [2:0] set_order [SETS];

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

  // read the P1 set and the fill set
  logic [3:0] lookup_set_valid;
  logic [2:0] lookup_set_order;
  logic [3:0] fill_set_valid;
  logic [2:0] fill_set_order;

  assign lookup_set_valid = set_valid[lookup_set];
  assign lookup_set_order = set_order[lookup_set];
  assign fill_set_valid   = set_valid[fill_set];
  assign fill_set_order   = set_order[fill_set];
  assign lookup_valid     = lookup_set_valid;

  // choose the fill way
  logic [3:0] first_invalid;
  logic [3:0] victim;

  assign first_invalid = !fill_set_valid[0] ? 4'b0001
                       : !fill_set_valid[1] ? 4'b0010
                       : !fill_set_valid[2] ? 4'b0100
                       : 4'b1000;

  assign victim = fill_set_order[0] ? (fill_set_order[2] ? 4'b1000 : 4'b0100)
                                    : (fill_set_order[1] ? 4'b0010 : 4'b0001);

  assign fill_way = (&fill_set_valid) ? victim : first_invalid;

  // new state of the P1 set
  logic       lookup_update;
  logic [3:0] lookup_next_valid;
  logic [2:0] lookup_next_order;

  assign lookup_update     = sweep | touch | clear;
  assign lookup_next_valid = sweep ? 4'b0000 : (lookup_set_valid & ~({4{clear}} & clear_way));
  assign lookup_next_order = sweep ? 3'b000 : (touch ? touched(lookup_set_order, touch_way) : lookup_set_order);

  // A fill of the P1 set builds on that set's new state, so a hit touch
  // and an invalidation clear in the same cycle are kept.
  logic       same_set;
  logic [3:0] fill_base_valid;
  logic [2:0] fill_base_order;
  logic [3:0] fill_next_valid;
  logic [2:0] fill_next_order;

  assign same_set        = lookup_update & (lookup_set == fill_set);
  assign fill_base_valid = same_set ? lookup_next_valid : fill_set_valid;
  assign fill_base_order = same_set ? lookup_next_order : fill_set_order;
  assign fill_next_valid = fill_base_valid | fill_way;
  assign fill_next_order = touched(fill_base_order, fill_way);

  // decode the two set indices
  logic [15:0] lookup_high;
  logic [15:0] lookup_low;
  logic [15:0] fill_high;
  logic [15:0] fill_low;

  always_comb begin
    for (int value = 0; value < 16; value++) begin
      lookup_high[value] = lookup_set[7:4] == 4'(value);
      lookup_low[value]  = lookup_set[3:0] == 4'(value);
      fill_high[value]   = fill_set[7:4] == 4'(value);
      fill_low[value]    = fill_set[3:0] == 4'(value);
    end
  end

  // hold or load each set
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic       at_lookup;
    logic       at_fill;
    logic [3:0] valid;
    logic [2:0] order;

    assign at_lookup = lookup_update & lookup_high[set / 16] & lookup_low[set % 16];
    assign at_fill   = fill & fill_high[set / 16] & fill_low[set % 16];

    always_ff @(posedge clk) begin
      if (at_fill) begin
        valid <= fill_next_valid;
        order <= fill_next_order;
      end
      else if (at_lookup) begin
        valid <= lookup_next_valid;
        order <= lookup_next_order;
      end
    end

    assign set_valid[set] = valid;
    assign set_order[set] = order;
  end

endmodule
