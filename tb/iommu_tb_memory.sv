// TCE memory behind the AXI4 read port

`timescale 1ns/1ps

module iommu_tb_memory (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [51:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic [3:0]   arregion,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import iommu_model::*;

  typedef struct {
    logic [4:0]  id;
    logic [51:0] address;
    longint      due_edge;
  } read_t;

  // Settings that the tests change
  int  latency_min = 4;
  int  latency_max = 24;
  int  arready_percent = 100;
  int  exokay_percent = 0;
  bit  hold_data = 0;

  // Counts for the tests
  longint read_count = 0;
  longint data_count = 0;
  int     outstanding_peak = 0;
  bit     id_seen[32];
  int     block_reads[longint unsigned];

  // Watched and held blocks with their handshake edges, for the directed timing cases
  bit     watched[longint unsigned];
  longint release_edge[longint unsigned];
  longint address_edge[longint unsigned];
  longint data_edge[longint unsigned];

  read_t  reads[$];
  bit     id_busy[32];
  bit     presenting = 0;
  read_t  presented;
  bit     reset_seen = 0;
  bit     reset_previous = 0;
  int     cycles_out_of_reset = 0;
  bit     previous_arvalid = 0;
  bit     previous_arready = 0;
  logic [4:0]  previous_arid = '0;
  logic [51:0] previous_araddr = '0;
  bit     data_fired = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Private generator, so that the traffic does not depend on the simulator
  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'(random_state % 64'(limit));
  endfunction

  function automatic void seed(input longint value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic void clear_counts();
    read_count = 0;
    data_count = 0;
    outstanding_peak = 0;
    block_reads.delete();
    for (int index = 0; index < 32; index++)
      id_seen[index] = 0;
  endfunction

  function automatic int reads_of_table(input logic [39:0] table_page);
    int total = 0;
    foreach (block_reads[block])
      if (block >> 7 == longint'(table_page))
        total += block_reads[block];
    return total;
  endfunction

  function automatic int reads_of_block(input longint unsigned block);
    return block_reads.exists(block) ? block_reads[block] : 0;
  endfunction

  function automatic int ids_seen();
    int total = 0;
    for (int index = 0; index < 32; index++)
      total += id_seen[index];
    return total;
  endfunction

  function automatic int outstanding();
    return reads.size() + (presenting ? 1 : 0);
  endfunction

  // Record the handshakes of one 32-byte block
  function automatic void watch_block(input longint unsigned block);
    watched[block] = 1;
    address_edge.delete(block);
    data_edge.delete(block);
  endfunction

  // Hold the data of one block until it is released
  function automatic void hold_block(input longint unsigned block);
    watch_block(block);
    release_edge[block] = NEVER;
  endfunction

  // Complete the data handshake of a held block at the given edge
  function automatic void release_block(input longint unsigned block, input longint edge_index);
    release_edge[block] = edge_index;
    foreach (reads[position])
      if (longint'(reads[position].address >> 5) == block)
        reads[position].due_edge = edge_index - 1;
  endfunction

  // Let every held block go and stop tracking them
  function automatic void forget_blocks();
    foreach (reads[position])
      if (release_edge.exists(longint'(reads[position].address >> 5)))
        reads[position].due_edge = edge_now + 1;
    watched.delete();
    release_edge.delete();
    address_edge.delete();
    data_edge.delete();
  endfunction

  // Forget the read port's state after a reset that the sampling loop did not see
  function automatic void note_reset();
    reads.delete();
    presenting = 0;
    data_fired = 0;
    for (int index = 0; index < 32; index++)
      id_busy[index] = 0;
    reset_seen          = 1;
    reset_previous      = 1;
    previous_arvalid    = 0;
    cycles_out_of_reset = 0;
  endfunction

  // Judge the read manager before the coming edge
  function automatic void sample(input longint edge_index);
    bit reset_low = (reset_n == 1'b0);
    read_t read;
    int bound;

    if (reset_seen) begin
      // Reset holds the port idle
      if (reset_previous) begin
        if (arvalid)
          fail("m_axi_arvalid is 1 in the cycle after a reset edge");
        if (rready)
          fail("m_axi_rready is 1 in the cycle after a reset edge");
      end
      else if (cycles_out_of_reset >= 3 && !rready)
        fail("m_axi_rready is 0 while the core domain is out of reset");

      // Address held until taken
      if (previous_arvalid && !previous_arready && !reset_previous) begin
        if (!arvalid)
          fail("m_axi_arvalid fell before m_axi_arready");
        else if (arid != previous_arid || araddr != previous_araddr)
          fail($sformatf("read address changed while waiting: id %0d addr %h -> id %0d addr %h",
                         previous_arid, previous_araddr, arid, araddr));
      end

      // Fixed fields and ID discipline
      if (arvalid && !reset_previous) begin
        bound = config_miss_contexts == 0 ? 32 : config_miss_contexts;
        if (arlen != 8'd0 || arsize != 3'd5 || arburst != 2'd1 || arlock != 1'b0 ||
            arcache != 4'b0011 || arprot != 3'b010 || arqos != 4'd0 || arregion != 4'd0)
          fail($sformatf("read address fields len %0d size %0d burst %0d lock %0d cache %b prot %b qos %0d region %0d",
                         arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion));
        if (araddr[4:0] != 5'd0)
          fail($sformatf("read address %h is not 32-byte aligned", araddr));
        if (int'(arid) >= bound)
          fail($sformatf("ARID %0d is not below MISS_CONTEXTS %0d", arid, bound));
      end
    end

    // Address handshake
    if (reset_seen && arvalid && arready && !reset_previous && !reset_low) begin
      if (id_busy[arid])
        fail($sformatf("second outstanding read on ARID %0d (addr %h)", arid, araddr));
      read.id       = arid;
      read.address  = araddr;
      read.due_edge = edge_index + latency_min + random_below(latency_max - latency_min + 1);
      if (watched.exists(longint'(araddr >> 5)))
        address_edge[longint'(araddr >> 5)] = edge_index;
      if (release_edge.exists(longint'(araddr >> 5)))
        read.due_edge = release_edge[longint'(araddr >> 5)] - 1;
      reads.push_back(read);
      id_busy[arid] = 1;
      id_seen[arid] = 1;
      read_count++;
      if (block_reads.exists(longint'(araddr >> 5)))
        block_reads[longint'(araddr >> 5)]++;
      else
        block_reads[longint'(araddr >> 5)] = 1;
      if (outstanding() > outstanding_peak)
        outstanding_peak = outstanding();
    end

    // Data handshake
    data_fired = presenting && rvalid && rready && !reset_low;
    if (data_fired) begin
      id_busy[presented.id] = 0;
      data_count++;
      if (watched.exists(longint'(presented.address >> 5)))
        data_edge[longint'(presented.address >> 5)] = edge_index;
    end

    // Reset drops every read, as the fabric port shares the reset
    if (reset_low) begin
      reads.delete();
      presenting = 0;
      data_fired = 0;
      for (int index = 0; index < 32; index++)
        id_busy[index] = 0;
      reset_seen = 1;
      cycles_out_of_reset = 0;
    end
    else if (cycles_out_of_reset < 1000)
      cycles_out_of_reset++;

    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_arid    = arid;
    previous_araddr  = araddr;
    reset_previous   = reset_low;
  endfunction

  // Drive the subordinate outputs after the edge
  function automatic void drive(input longint edge_index);
    int choices[$];
    int pick;
    if (!reset_n) begin
      arready = random_below(2) == 1;
      rvalid  = 0;
      rid     = 5'(random_below(32));
      rdata   = {8{32'(random_below(32'hffff_ffff))}};
      rresp   = 2'(random_below(4));
      rlast   = 1;
      return;
    end
    arready = random_below(100) < arready_percent;
    if (data_fired)
      presenting = 0;
    if (!presenting && !hold_data) begin
      foreach (reads[position])
        if (reads[position].due_edge <= edge_index)
          choices.push_back(position);
      if (choices.size() > 0) begin
        pick       = choices[random_below(choices.size())];
        presented  = reads[pick];
        reads.delete(pick);
        presenting = 1;
        rid        = presented.id;
        rdata      = memory_block(presented.address);
        if (error_blocks.exists(longint'(presented.address >> 5)))
          rresp = error_blocks[longint'(presented.address >> 5)];
        else
          rresp = random_below(100) < exokay_percent ? 2'b01 : 2'b00;
        rlast = 1;
      end
    end
    rvalid = presenting;
    if (!presenting) begin
      rid   = 5'(random_below(32));
      rdata = {8{32'(random_below(32'hffff_ffff))}};
      rresp = 2'(random_below(4));
    end
  endfunction

  initial begin
    arready = 0;
    rvalid  = 0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1;
    for (int index = 0; index < 32; index++)
      id_busy[index] = 0;
    forever begin
      @(negedge clk);
      sample(edge_now + 1);
      @(posedge clk);
      #(clock_period_ns / 4.0);
      drive(edge_now);
    end
  end

endmodule
