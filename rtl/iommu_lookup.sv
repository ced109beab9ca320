// Lookup pipeline

module iommu_lookup #(
  parameter int MISS_CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     reset_delayed_n,
  input  logic                     scan_enable,

  // post-reset sweep
  input  logic                     sweep_active,
  input  logic [7:0]               sweep_index,
  input  logic                     ready,

  // intake
  input  logic                     issue_valid,
  input  logic [63:0]              issue_addr,
  input  logic [15:0]              issue_rid,
  input  logic [7:0]               issue_tag,
  input  logic [11:0]              issue_len,
  input  logic                     issue_write,
  output logic                     issue,
  output logic                     accept,
  output logic                     cancel,

  // table commands
  input  logic                     table_valid,
  input  logic                     table_write,
  input  logic                     table_select,
  input  logic [7:0]               table_index,
  input  logic [127:0]             table_write_data,
  output logic                     table_done,
  output logic [127:0]             table_read_data,
  output logic                     descriptor_write_grant,

  // invalidation
  input  logic                     step_valid,
  input  logic                     step_mark,
  input  logic [7:0]               step_set,
  output logic                     step_grant,
  output logic                     step_in_flight,
  input  logic [7:0]               invalidate_endpoint,
  input  logic [43:0]              invalidate_page,
  input  logic                     invalidate_by_page,
  input  logic                     invalidate_all,
  input  logic                     invalidate_busy,
  input  logic                     drain_snapshot,
  output logic                     drain_pending,

  // miss contexts
  output logic [43:0]              compare_page,
  output logic                     compare_region,
  output logic [7:0]               lookup_endpoint,
  output logic [43:0]              lookup_page,
  input  logic [MISS_CONTEXTS-1:0] context_match,
  input  logic                     context_free_valid,
  input  logic [MISS_CONTEXTS-1:0] context_free_select,
  input  logic [4:0]               context_free_index,
  output logic                     join_valid,
  output logic                     allocate,
  output logic [MISS_CONTEXTS-1:0] merge_select,
  output logic                     result_valid,
  output logic [4:0]               result_context,
  input  logic [39:0]              result_real_page,
  input  logic                     result_read,
  input  logic                     result_write,
  input  logic [2:0]               result_status,
  output logic                     start_valid,
  output logic [4:0]               start_context,
  output logic [39:0]              start_base,
  output logic [2:0]               start_depth,
  output logic                     release_valid,
  output logic                     remove_valid,
  output logic [4:0]               check_context,
  input  logic [MISS_CONTEXTS-1:0] context_done,
  input  logic                     fill_valid,
  input  logic [7:0]               fill_set,
  input  logic [85:0]              fill_word,
  output logic                     fill_grant,

  // pending buffer
  input  logic                     pending_free_valid,
  input  logic [5:0]               pending_free_index,
  output logic [7:0]               pending_tag,
  output logic [11:0]              pending_offset,
  output logic                     pending_write,
  output logic [4:0]               pending_context,
  output logic                     pending_update,
  output logic [5:0]               pending_update_index,
  output logic                     pending_remove,
  output logic [2:0]               pending_fault,
  output logic                     pending_ready,
  input  logic                     answer_valid,
  input  logic [7:0]               answer_tag,
  input  logic [11:0]              answer_offset,
  input  logic                     answer_write,
  input  logic [4:0]               answer_context,
  input  logic [2:0]               answer_fault,
  output logic                     answer_grant,

  // replacement state
  output logic [7:0]               set_index,
  input  logic [3:0]               set_valid,
  output logic                     touch,
  output logic [3:0]               touch_way,
  output logic                     clear,
  output logic [3:0]               clear_way,
  output logic                     sweep_clear,
  input  logic [3:0]               fill_way,

  // output buffer
  input  logic                     output_free,
  output logic                     reserve,
  output logic                     release_wait,
  output logic                     push,
  output logic [51:0]              push_addr,
  output logic [7:0]               push_tag,
  output logic [2:0]               push_status,
  output logic                     push_drain,

  // routing table
  output logic                     routing_enable,
  output logic                     routing_write,
  output logic [7:0]               routing_address,
  output logic [31:0]              routing_write_data,
  input  logic [31:0]              routing_read_data,

  // cache ways
  output logic [3:0]               way_enable,
  output logic [3:0]               way_write,
  output logic [7:0]               way_address,
  output logic [127:0]             way_write_data,
  input  logic [3:0][127:0]        way_read_data,

  // descriptor table
  output logic                     descriptor_enable,
  output logic                     descriptor_write,
  output logic [7:0]               descriptor_address,
  output logic [127:0]             descriptor_write_data,
  input  logic [127:0]             descriptor_read_data
);

  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_PERMISSION = 3'd2;
  localparam logic [2:0] STATUS_ACCESS     = 3'd3;
  localparam logic [2:0] STATUS_RANGE      = 3'd4;
  localparam logic [2:0] STATUS_UNROUTED   = 3'd5;

  // P0 issue

  logic       mark_request;
  logic       lookup_request;
  logic       fill_request;
  logic       answer_request;
  logic       table_request;
  logic       step_request;
  logic [3:0] other_request;
  logic [1:0] other_pointer;
  logic       lookup_refused;
  logic       table_busy;
  logic       table_done_last;

  // Lookups hold off while an invalidation waits for its marking slot,
  // because that slot drives the context page compare with its own page.
  assign mark_request   = ready & step_valid & step_mark;
  assign lookup_request = ready & issue_valid & output_free & ~mark_request;
  assign fill_request   = ready & fill_valid;
  assign answer_request = ready & answer_valid & output_free;
  assign table_request  = ready & table_valid & ~table_busy & ~(table_write & table_select & invalidate_busy);
  assign step_request   = ready & step_valid;
  assign other_request  = {step_request, table_request, answer_request, fill_request};

  // rotate among fill, answer, table and step
  logic [7:0] other_doubled;
  logic [3:0] other_rotated;
  logic [3:0] other_rotated_grant;
  logic [1:0] other_rotated_index;
  logic [7:0] other_grant_doubled;
  logic [3:0] other_grant;
  logic       other_found;
  logic [1:0] other_granted_index;

  assign other_doubled = {other_request, other_request};
  assign other_rotated = other_doubled[{1'b0, other_pointer} +: 4];

  iommu_pick_first #(.WIDTH(4)) u_other_pick (
    .request (other_rotated),
    .found   (other_found),
    .grant   (other_rotated_grant),
    .index   (other_rotated_index)
  );

  assign other_grant_doubled = {4'b0, other_rotated_grant} << other_pointer;
  assign other_grant         = mark_request ? 4'b1000 : (other_grant_doubled[3:0] | other_grant_doubled[7:4]);
  assign other_granted_index = other_rotated_index + other_pointer;

  // alternate lookups with the other sources
  logic grant_lookup;
  logic grant_other;
  logic grant_fill;
  logic grant_answer;
  logic grant_table;
  logic grant_step;

  assign grant_lookup = lookup_request & (lookup_refused | ~other_found);
  assign grant_other  = other_found & ~grant_lookup;
  assign grant_fill   = grant_other & other_grant[0];
  assign grant_answer = grant_other & other_grant[1];
  assign grant_table  = grant_other & other_grant[2];
  assign grant_step   = grant_other & other_grant[3];

  assign issue                  = grant_lookup;
  assign fill_grant             = grant_fill;
  assign answer_grant           = grant_answer;
  assign step_grant             = grant_step;
  assign descriptor_write_grant = grant_table & table_select & table_write;
  assign reserve                = (grant_lookup & ~cancel) | grant_answer;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      lookup_refused  <= 1'b0;
      other_pointer   <= '0;
      table_busy      <= 1'b0;
      table_done_last <= 1'b0;
    end
    else begin
      lookup_refused  <= lookup_request & ~grant_lookup;
      if (grant_other && !mark_request) begin
        other_pointer <= other_granted_index + 2'd1;
      end
      table_busy      <= grant_table | (table_busy & ~table_done_last);
      table_done_last <= table_done;
    end
  end

  // address the routing table
  logic [43:0] issue_page;

  assign issue_page = issue_addr[55:12];

  assign routing_enable     = sweep_active | grant_lookup | (grant_table & ~table_select);
  assign routing_write      = sweep_active | (grant_table & ~table_select & table_write);
  assign routing_address    = sweep_active ? sweep_index : (grant_table ? table_index : issue_rid[15:8]);
  assign routing_write_data = sweep_active ? 32'h0 : table_write_data[31:0];

  // address the cache ways
  logic way_access;

  assign way_access     = sweep_active | grant_lookup | (grant_step & ~step_mark);
  assign way_enable     = {4{way_access}} | ({4{grant_fill}} & fill_way);
  assign way_write      = {4{sweep_active}} | ({4{grant_fill}} & fill_way);
  assign way_address    = sweep_active ? sweep_index : (grant_fill ? fill_set : (grant_step ? step_set : issue_page[7:0]));
  assign way_write_data = sweep_active ? 128'h0 : {42'h0, fill_word};

  // compare the page with every context
  assign compare_region = step_valid & step_mark;
  assign compare_page   = compare_region ? invalidate_page : issue_page;

  // P1 lookup

  logic         p1_lookup;
  logic         p1_answer;
  logic         p1_table;
  logic         p1_step;
  logic         p1_mark;
  logic         p1_sweep;
  logic [63:0]  p1_addr;
  logic [15:0]  p1_rid;
  logic [11:0]  p1_len;
  logic [7:0]   p1_tag;
  logic         p1_request_write;
  logic         p1_high_zero;
  logic         p1_ahead;
  logic [7:0]   p1_set;
  logic [7:0]   p1_index;
  logic         p1_table_write;
  logic         p1_table_select;
  logic [4:0]   p1_answer_context;
  logic [2:0]   p1_answer_fault;
  logic [127:0] p1_table_data;
  logic         table_data_clk;

  logic         p2_joined;
  logic [7:0]   p2_endpoint;
  logic [MISS_CONTEXTS-1:0] p2_context_select;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      p1_lookup <= 1'b0;
      p1_answer <= 1'b0;
      p1_table  <= 1'b0;
      p1_step   <= 1'b0;
      p1_mark   <= 1'b0;
      p1_sweep  <= 1'b0;
    end
    else begin
      p1_lookup <= grant_lookup & ~cancel;
      p1_answer <= grant_answer;
      p1_table  <= grant_table;
      p1_step   <= grant_step & ~step_mark;
      p1_mark   <= grant_step & step_mark;
      p1_sweep  <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    p1_addr[63:56]    <= issue_addr[63:56];
    p1_addr[55:12]    <= grant_step ? invalidate_page : issue_page;
    p1_addr[11:0]     <= grant_answer ? answer_offset : issue_addr[11:0];
    p1_rid            <= issue_rid;
    p1_len            <= issue_len;
    p1_tag            <= grant_answer ? answer_tag : issue_tag;
    p1_request_write  <= grant_answer ? answer_write : issue_write;
    p1_high_zero      <= issue_addr[63:56] == 8'h0;
    p1_ahead          <= issue_page == p1_addr[55:12];
    p1_set            <= way_address;
    p1_index          <= sweep_active ? sweep_index : table_index;
    p1_table_write    <= table_write;
    p1_table_select   <= table_select;
    p1_answer_context <= answer_context;
    p1_answer_fault   <= answer_fault;
  end

  // latch a descriptor write for its P1 macro access
  iommu_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (descriptor_write_grant),
    .test_enable (scan_enable),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    p1_table_data <= table_write_data;
  end

  // take the routing entry
  logic routing_valid;
  logic keyed;

  assign routing_valid   = routing_read_data[0];
  assign lookup_endpoint = routing_read_data[8:1];
  assign lookup_page     = p1_addr[55:12];
  assign keyed           = p1_lookup & routing_valid & p1_high_zero;

  // compare the four tags
  logic [3:0] way_page_equal;
  logic [3:0] way_endpoint_equal;
  logic [3:0] way_invalidate_equal;
  logic [3:0] hit_way;
  logic       hit;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_page_equal[way]       = way_read_data[way][43:8] == p1_addr[55:20];
    assign way_endpoint_equal[way]   = way_read_data[way][7:0] == lookup_endpoint;
    assign way_invalidate_equal[way] = (way_read_data[way][7:0] == invalidate_endpoint) | invalidate_all;
  end

  assign set_index = p1_set;
  assign hit_way   = {4{keyed}} & set_valid & way_page_equal & way_endpoint_equal;
  assign hit       = |hit_way;
  assign touch     = hit;
  assign touch_way = hit_way;

  // The sweep clears the valid bits of its set in P1, where p1_set holds
  // the index that P0 wrote to the ways one cycle earlier.
  assign sweep_clear = p1_sweep;

  // clear the ways of an invalidation step
  assign clear     = p1_step;
  assign clear_way = {4{p1_step}} & set_valid & way_invalidate_equal & (invalidate_by_page ? way_page_equal : 4'hf);

  // compare with the request in P2
  logic forward;

  assign forward = p1_ahead & p2_joined & (p2_endpoint == lookup_endpoint);

  // decide hit, merge, allocate or cancel
  logic       context_found;
  logic       wants_context;
  logic [4:0] merge_index;

  assign merge_select  = context_match | ({MISS_CONTEXTS{forward}} & p2_context_select);
  assign context_found = (|context_match) | forward;
  assign wants_context = keyed & ~hit;
  assign cancel        = wants_context & (~pending_free_valid | (~context_found & ~context_free_valid));
  assign join_valid    = wants_context & ~cancel;
  assign allocate      = ~context_found;
  assign accept        = p1_lookup & ~cancel;

  always_comb begin
    merge_index = '0;
    for (int index = 0; index < MISS_CONTEXTS; index++) begin
      merge_index = merge_index | ({5{merge_select[index]}} & 5'(index));
    end
  end

  assign pending_tag     = p1_tag;
  assign pending_offset  = p1_addr[11:0];
  assign pending_write   = p1_request_write;
  assign pending_context = context_found ? merge_index : context_free_index;

  // select the hit translation
  logic [41:0] way_translation [4];
  logic [41:0] hit_translation;
  logic [39:0] hit_real_page;
  logic        hit_read;
  logic        hit_write;

  for (genvar way = 0; way < 4; way++) begin : g_hit_data
    assign way_translation[way] = {42{hit_way[way]}} & way_read_data[way][85:44];
  end

  assign hit_translation = way_translation[0] | way_translation[1] | way_translation[2] | way_translation[3];
  assign hit_real_page   = hit_translation[39:0];
  assign hit_read        = hit_translation[40];
  assign hit_write       = hit_translation[41];

  // read the answered context
  assign result_valid   = p1_answer;
  assign result_context = p1_answer_context;

  // address the descriptor table
  assign descriptor_enable     = p1_lookup | (p1_table & p1_table_select) | p1_sweep;
  assign descriptor_write      = p1_sweep | (p1_table & p1_table_select & p1_table_write);
  assign descriptor_address    = p1_lookup ? lookup_endpoint : p1_index;
  assign descriptor_write_data = p1_sweep ? 128'h0 : p1_table_data;

  // precompute the request checks for P2
  logic [12:0] length_end;
  logic [3:0]  range_zero;
  logic [11:0] high_less_one;

  assign length_end    = {1'b0, p1_addr[11:0]} + ((p1_len == 12'h0) ? 13'h1000 : {1'b0, p1_len});
  assign range_zero[0] = p1_addr[55:21] == 35'h0;
  assign range_zero[1] = p1_addr[55:30] == 26'h0;
  assign range_zero[2] = p1_addr[55:39] == 17'h0;
  assign range_zero[3] = p1_addr[55:48] == 8'h0;
  assign high_less_one = p1_addr[63:52] - 12'h1;

  assign step_in_flight = p1_step | p1_mark;

  // P2 check

  logic         p2_lookup;
  logic         p2_answer;
  logic         p2_table;
  logic         p2_alloc;
  logic         p2_drain;
  logic         p2_routing_valid;
  logic [31:0]  p2_routing_word;
  logic [4:0]   p2_context;
  logic [5:0]   p2_pending;
  logic [39:0]  p2_real_page;
  logic         p2_perm_read;
  logic         p2_perm_write;
  logic [2:0]   p2_fault;
  logic [63:0]  p2_addr;
  logic [15:0]  p2_rid;
  logic [7:0]   p2_tag;
  logic         p2_request_write;
  logic         p2_table_select;
  logic         p2_length_fault;
  logic [3:0]   p2_range_zero;
  logic [11:0]  p2_high_less_one;
  logic         p2_high_zero;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      p2_lookup <= 1'b0;
      p2_answer <= 1'b0;
      p2_table  <= 1'b0;
      p2_joined <= 1'b0;
      p2_alloc  <= 1'b0;
      p2_drain  <= 1'b0;
    end
    else begin
      p2_lookup <= accept;
      p2_answer <= p1_answer;
      p2_table  <= p1_table;
      p2_joined <= join_valid;
      p2_alloc  <= join_valid & allocate;
      p2_drain  <= drain_snapshot & (accept | p1_answer);
    end
  end

  always_ff @(posedge clk) begin
    p2_routing_valid  <= routing_valid;
    p2_routing_word   <= routing_read_data;
    p2_endpoint       <= lookup_endpoint;
    p2_context        <= pending_context;
    p2_context_select <= context_found ? merge_select : context_free_select;
    p2_pending        <= pending_free_index;
    p2_real_page      <= p1_answer ? result_real_page : hit_real_page;
    p2_perm_read      <= p1_answer ? result_read : hit_read;
    p2_perm_write     <= p1_answer ? result_write : hit_write;
    p2_fault          <= (p1_answer_fault != 3'd0) ? p1_answer_fault : result_status;
    p2_addr           <= p1_addr;
    p2_rid            <= p1_rid;
    p2_tag            <= p1_tag;
    p2_request_write  <= p1_request_write;
    p2_table_select   <= p1_table_select;
    p2_length_fault   <= length_end > 13'h1000;
    p2_range_zero     <= range_zero;
    p2_high_less_one  <= high_less_one;
    p2_high_zero      <= p1_high_zero;
  end

  // split the descriptor
  logic         descriptor_valid;
  logic [2:0]   depth;
  logic [39:0]  tce_base;
  logic [15:0]  key_rid;
  logic [15:0]  key_mask;
  logic         bypass_enable;
  logic [23:0]  bypass_base;
  logic [11:0]  bypass_size;

  assign descriptor_valid = descriptor_read_data[0];
  assign depth            = descriptor_read_data[3:1];
  assign tce_base         = descriptor_read_data[43:4];
  assign key_rid          = descriptor_read_data[59:44];
  assign key_mask         = descriptor_read_data[75:60];
  assign bypass_enable    = descriptor_read_data[76];
  assign bypass_base      = descriptor_read_data[100:77];
  assign bypass_size      = descriptor_read_data[112:101];

  // evaluate outcome rules 2 to 7
  logic        rule_unrouted;
  logic        rule_access;
  logic        rule_length;
  logic        rule_bypass;
  logic        rule_high;
  logic        rule_range;
  logic [2:0]  range_depth;
  logic [12:0] window_low;
  logic        window_high_match;
  logic        key_release;
  logic        leave;
  logic        bypass_taken;
  logic [2:0]  lookup_fault;
  logic        lookup_check;

  assign rule_unrouted = ~descriptor_valid | (depth == 3'd0) | (depth > 3'd5);
  assign rule_access   = |((p2_rid ^ key_rid) & ~key_mask);
  assign rule_length   = p2_length_fault;
  assign rule_high     = ~p2_high_zero;

  // The window offset is addr[63:40] - BYPASS_BASE. Only its low 12 bits
  // go through a subtractor; the upper bits must cancel, which is an
  // equality with addr[63:52] or, after a borrow, with addr[63:52] - 1.
  assign window_low        = {1'b0, p2_addr[51:40]} - {1'b0, bypass_base[11:0]};
  assign window_high_match = window_low[12] ? (p2_high_less_one == bypass_base[23:12]) : (p2_addr[63:52] == bypass_base[23:12]);
  assign rule_bypass       = bypass_enable & window_high_match & (window_low[11:0] < bypass_size);

  assign range_depth = depth - 3'd1;
  assign rule_range  = (depth != 3'd0) & (depth < 3'd5) & ~p2_range_zero[range_depth[1:0]];

  assign key_release  = rule_unrouted | rule_bypass | rule_high | rule_range;
  assign leave        = p2_lookup & (~p2_joined | key_release);
  assign bypass_taken = p2_routing_valid & ~rule_unrouted & ~rule_access & ~rule_length & rule_bypass;

  always_comb begin
    if (!p2_routing_valid || rule_unrouted) begin
      lookup_fault = STATUS_UNROUTED;
    end
    else if (rule_access) begin
      lookup_fault = STATUS_ACCESS;
    end
    else if (rule_length) begin
      lookup_fault = STATUS_RANGE;
    end
    else if (rule_bypass) begin
      lookup_fault = STATUS_OK;
    end
    else if (rule_high || rule_range) begin
      lookup_fault = STATUS_RANGE;
    end
    else begin
      lookup_fault = STATUS_OK;
    end
  end

  assign lookup_check = (lookup_fault == STATUS_OK) & ~bypass_taken;

  // release, start the walk or update the entry
  assign release_valid        = p2_alloc & key_release;
  assign remove_valid         = p2_joined & key_release;
  assign check_context        = p2_context;
  assign start_valid          = p2_alloc & ~key_release;
  assign start_context        = p2_context;
  assign start_base           = tce_base;
  assign start_depth          = depth;
  assign release_wait         = p2_joined & ~key_release;
  assign pending_update       = p2_joined;
  assign pending_update_index = p2_pending;
  assign pending_remove       = key_release;
  assign pending_fault        = rule_access ? STATUS_ACCESS : (rule_length ? STATUS_RANGE : STATUS_OK);
  assign pending_ready        = |(context_done & p2_context_select);

  // return the table access
  logic table_read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_done <= 1'b0;
    end
    else begin
      table_done <= p2_table;
    end
  end

  iommu_clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (p2_table),
    .test_enable (scan_enable),
    .gated_clk   (table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    table_read_data <= p2_table_select ? descriptor_read_data : {96'h0, p2_routing_word};
  end

  // P3 translate

  logic        p3_valid;
  logic        p3_drain;
  logic [2:0]  p3_fault;
  logic        p3_check;
  logic [39:0] p3_high;
  logic [11:0] p3_low;
  logic        p3_perm_read;
  logic        p3_perm_write;
  logic        p3_request_write;
  logic [7:0]  p3_tag;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      p3_valid <= 1'b0;
      p3_drain <= 1'b0;
    end
    else begin
      p3_valid <= leave | p2_answer;
      p3_drain <= (p2_drain | drain_snapshot) & (leave | p2_answer);
    end
  end

  always_ff @(posedge clk) begin
    p3_fault         <= p2_answer ? p2_fault : lookup_fault;
    p3_check         <= p2_answer ? (p2_fault == STATUS_OK) : lookup_check;
    p3_high          <= (p2_lookup && bypass_taken) ? {window_low[11:0], p2_addr[39:12]} : p2_real_page;
    p3_low           <= p2_addr[11:0];
    p3_perm_read     <= p2_perm_read;
    p3_perm_write    <= p2_perm_write;
    p3_request_write <= p2_request_write;
    p3_tag           <= p2_tag;
  end

  // form the status and address
  logic permitted;

  assign permitted = p3_request_write ? p3_perm_write : p3_perm_read;

  always_comb begin
    if (p3_fault != STATUS_OK) begin
      push_status = p3_fault;
    end
    else if (p3_check && !permitted) begin
      push_status = STATUS_PERMISSION;
    end
    else begin
      push_status = STATUS_OK;
    end
  end

  assign push       = p3_valid;
  assign push_addr  = (push_status == STATUS_OK) ? {p3_high, p3_low} : 52'h0;
  assign push_tag   = p3_tag;
  assign push_drain = p3_drain | drain_snapshot;

  assign drain_pending = p2_drain | p3_drain;

  // check the pipeline
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) (hit_way & (hit_way - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !p2_joined || p2_lookup);
  assert property (@(posedge clk) reset_delayed_n || !reset_n || !table_done);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !forward || (p2_context_select & (p2_context_select - 1'b1)) == '0);

endmodule
