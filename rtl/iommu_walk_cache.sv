// Walk cache

module iommu_walk_cache (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,

  // clear and post-reset sweep
  input  logic        clear_valid,
  input  logic        clear_all,
  input  logic [6:0]  clear_set,
  output logic        clear_done,
  output logic        sweep_done,
  output logic        clear_pending,
  input  logic        clear_grant,

  // read of both ways, for a lookup or ahead of a fill
  input  logic        read_valid,
  input  logic        read_fill,
  input  logic [6:0]  read_set,
  input  logic [7:0]  read_endpoint,
  input  logic [27:0] read_tag,

  // fill, two cycles after its read
  input  logic        write_valid,
  input  logic [26:0] write_offset,

  // lookup result, one cycle after the compare
  output logic        hit,
  output logic [26:0] hit_offset
);

  // Clear sequencer
  logic       sweeping;
  logic       clearing_all;
  logic       clearing_one;
  logic [6:0] clear_index;
  logic       clear_last;

  logic       step_valid;
  logic [6:0] step_set;
  logic       step_last;
  logic       step_sweep;

  assign clear_pending = sweeping || clearing_all || clearing_one;
  assign clear_last    = clearing_one || (clear_index == 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping     <= 1'b1;
      clearing_all <= 1'b0;
      clearing_one <= 1'b0;
      clear_index  <= '0;
    end
    else if (clear_valid) begin
      clearing_all <= clear_all;
      clearing_one <= !clear_all;
      clear_index  <= clear_all ? 7'd0 : clear_set;
    end
    else if (clear_grant) begin
      if (clear_last) begin
        sweeping     <= 1'b0;
        clearing_all <= 1'b0;
        clearing_one <= 1'b0;
      end
      clear_index <= clear_index + 7'd1;
    end
  end

  // Clear step, written in the cycle after its grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= clear_grant;
    end
  end

  always_ff @(posedge clk) begin
    step_set   <= clear_index;
    step_last  <= clear_last;
    step_sweep <= sweeping;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      clear_done <= 1'b0;
    end
    else begin
      clear_done <= step_valid && step_last && !step_sweep;
      if (step_valid && step_last && step_sweep) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Compare stage registers, held for the fill write
  logic        compare_valid;
  logic        compare_fill;
  logic        write_slot;
  logic [6:0]  compare_set;
  logic [7:0]  compare_endpoint;
  logic [27:0] compare_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_fill  <= 1'b0;
      write_slot    <= 1'b0;
    end
    else begin
      compare_valid <= read_valid;
      compare_fill  <= read_valid && read_fill;
      write_slot    <= compare_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_set      <= read_set;
      compare_endpoint <= read_endpoint;
      compare_tag      <= read_tag;
    end
  end

  // Macros
  logic        way_enable [0:1];
  logic        way_write;
  logic [6:0]  way_address;
  logic [63:0] way_write_data;
  logic [63:0] way_read_data [0:1];

  iommu_sram_128x64 u_walk_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[0])
  );

  iommu_sram_128x64 u_walk_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write),
    .address    (way_address),
    .write_data (way_write_data),
    .read_data  (way_read_data[1])
  );

  // Tag compare
  logic       match [0:1];
  logic       entry_valid [0:1];

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign entry_valid[way] = way_read_data[way][0];
    assign match[way] = compare_valid
                     && way_read_data[way][0]
                     && (way_read_data[way][8:1] == compare_endpoint)
                     && (way_read_data[way][36:9] == compare_tag);
  end

  // Replacement, one bit per set naming the way to replace next. The bits
  // have no reset, because the post-reset sweep clears every set before
  // the first fill can read them.
  logic [127:0] victim;
  logic         fill_way;

  // Rewrite a way that already holds the region, so that a region filled
  // by two walks at once never sits in both ways.
  always_comb begin
    if (match[0]) begin
      fill_way = 1'b0;
    end
    else if (match[1]) begin
      fill_way = 1'b1;
    end
    else if (!entry_valid[0]) begin
      fill_way = 1'b0;
    end
    else if (!entry_valid[1]) begin
      fill_way = 1'b1;
    end
    else begin
      fill_way = victim[compare_set];
    end
  end

  logic       write_way;
  logic [6:0] hit_set;
  logic       hit_way;

  always_ff @(posedge clk) begin
    write_way <= fill_way;
  end

  // Drive the port: a fill write, else a clear step, else a read
  always_comb begin
    if (write_slot) begin
      way_enable[0]  = write_valid && !write_way;
      way_enable[1]  = write_valid && write_way;
      way_write      = 1'b1;
      way_address    = compare_set;
      way_write_data = {write_offset, compare_tag, compare_endpoint, 1'b1};
    end
    else begin
      way_enable[0]  = step_valid || read_valid;
      way_enable[1]  = step_valid || read_valid;
      way_write      = step_valid;
      way_address    = step_valid ? step_set : read_set;
      way_write_data = '0;
    end
  end

  // Update replacement after clear steps, fills and hits. A hit updates
  // its set one cycle late, from registers, to keep the macro outputs off
  // the 128 replacement bits.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 128; set++) begin
      if (step_valid && (step_set == 7'(set))) begin
        victim[set] <= 1'b0;
      end
      else if (write_slot && write_valid && (compare_set == 7'(set))) begin
        victim[set] <= !write_way;
      end
      else if (hit && (hit_set == 7'(set))) begin
        victim[set] <= !hit_way;
      end
    end
  end

  // Register the lookup result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit <= 1'b0;
    end
    else begin
      hit <= match[0] || match[1];
    end
  end

  always_ff @(posedge clk) begin
    hit_set <= compare_set;
    hit_way <= match[1];
    if (match[0]) begin
      hit_offset <= way_read_data[0][63:37];
    end
    else if (match[1]) begin
      hit_offset <= way_read_data[1][63:37];
    end
    else begin
      hit_offset <= '0;
    end
  end

  // Checks
  // Check only once both resets have acted, since the state is unknown at power-up
  always_ff @(posedge clk) begin
    if (reset_n && port_reset_n) begin
      one_way_hits: assert (!(match[0] && match[1]));
      one_port_access: assert (!(read_valid && step_valid));
      if (write_slot) begin
        port_free_for_fill: assert (!compare_valid && !read_valid && !step_valid);
      end
      if (write_valid) begin
        write_after_fill_read: assert (write_slot);
      end
      if (clear_valid) begin
        one_clear_at_a_time: assert (!clear_pending && !step_valid);
      end
    end
  end

endmodule
