// Miss contexts

module iommu_miss #(
  parameter int MISS_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           reset_delayed_n,
  input  logic                           scan_enable,

  // P0 page compare
  input  logic [43:0]                    compare_page,
  input  logic                           compare_region,

  // P1 lookup
  input  logic [7:0]                     lookup_endpoint,
  input  logic [43:0]                    lookup_page,
  output logic [MISS_CONTEXTS-1:0]       context_match,
  output logic                           free_valid,
  output logic [MISS_CONTEXTS-1:0]       free_select,
  output logic [4:0]                     free_index,
  input  logic                           join_valid,
  input  logic                           allocate,
  input  logic [MISS_CONTEXTS-1:0]       merge_select,

  // P1 answer
  input  logic                           result_valid,
  input  logic [4:0]                     result_context,
  output logic [39:0]                    result_real_page,
  output logic                           result_read,
  output logic                           result_write,
  output logic [2:0]                     result_status,

  // P2 check
  input  logic                           start_valid,
  input  logic                           release_valid,
  input  logic                           remove_valid,
  input  logic [4:0]                     check_context,
  output logic [MISS_CONTEXTS-1:0]       context_done,
  output logic [MISS_CONTEXTS-1:0]       context_free,

  // walk result
  input  logic                           done_valid,
  input  logic [4:0]                     done_context,
  input  logic [39:0]                    done_real_page,
  input  logic                           done_read,
  input  logic                           done_write,
  input  logic [2:0]                     done_status,

  // cache fill
  output logic                           fill_valid,
  output logic [7:0]                     fill_set,
  output logic [85:0]                    fill_word,
  input  logic                           fill_grant,

  // invalidation
  input  logic [7:0]                     invalidate_endpoint,
  input  logic                           invalidate_all,
  input  logic                           mark_endpoint,
  input  logic                           mark_region,
  output logic                           stale_busy,

  // keys for the walk engine
  output logic [MISS_CONTEXTS-1:0][7:0]  context_endpoint,
  output logic [MISS_CONTEXTS-1:0][43:0] context_page
);

  localparam int INDEX_WIDTH = $clog2(MISS_CONTEXTS);

  localparam logic [2:0] FREE           = 3'd0;
  localparam logic [2:0] OPEN           = 3'd1;
  localparam logic [2:0] WALKING        = 3'd2;
  localparam logic [2:0] DONE           = 3'd3;
  localparam logic [2:0] CLOSING_FIRST  = 3'd4;
  localparam logic [2:0] CLOSING_SECOND = 3'd5;

  logic [MISS_CONTEXTS-1:0] mergeable;
  logic [MISS_CONTEXTS-1:0] fill_candidate;
  logic [MISS_CONTEXTS-1:0] stale_open;
  logic [MISS_CONTEXTS-1:0] staged_select;
  logic [39:0]              context_real_page [MISS_CONTEXTS];
  logic [MISS_CONTEXTS-1:0] context_read;
  logic [MISS_CONTEXTS-1:0] context_write;
  logic [2:0]               context_status [MISS_CONTEXTS];

  // one context
  for (genvar context_number = 0; context_number < MISS_CONTEXTS; context_number++) begin : g_context
    logic [2:0]  state;
    logic [6:0]  count;
    logic        stale;
    logic        fill_pending;
    logic        page_match;
    logic [7:0]  endpoint;
    logic [43:0] page;
    logic [39:0] real_page;
    logic        read;
    logic        write;
    logic [2:0]  status;
    logic        key_clk;
    logic        result_clk;
    logic        opened;
    logic        merged;
    logic        started;
    logic        released;
    logic        removed;
    logic        answered;
    logic        finished;
    logic        filled;
    logic        marked;

    assign opened   = join_valid & allocate & free_select[context_number];
    assign merged   = join_valid & ~allocate & merge_select[context_number];
    assign started  = start_valid & (check_context == 5'(context_number));
    assign released = release_valid & (check_context == 5'(context_number));
    assign removed  = remove_valid & (check_context == 5'(context_number));
    assign answered = result_valid & (result_context == 5'(context_number));
    assign finished = done_valid & (done_context == 5'(context_number));
    assign filled   = fill_grant & staged_select[context_number];
    assign marked   = (state != FREE) & ((endpoint == invalidate_endpoint) | invalidate_all) & (mark_endpoint | (mark_region & page_match));

    // A request in P1 that follows the request in P2 merges into its
    // context even when P2 releases that context in the same cycle. The
    // free context then counts the follower's entry until the follower's
    // own P2 removes it, and an opening resets the count.
    always_ff @(posedge clk) begin
      if (!reset_delayed_n) begin
        state        <= FREE;
        count        <= '0;
        stale        <= 1'b0;
        fill_pending <= 1'b0;
      end
      else begin
        case (state)
          FREE: begin
            if (opened) begin
              state <= OPEN;
            end
          end
          OPEN: begin
            if (released) begin
              state <= FREE;
            end
            else if (started) begin
              state <= WALKING;
            end
          end
          WALKING: begin
            if (finished) begin
              state <= DONE;
            end
          end
          DONE: begin
            if (!merged && count == 7'd0 && (!fill_pending || stale)) begin
              state <= CLOSING_FIRST;
            end
          end
          CLOSING_FIRST: begin
            state <= merged ? DONE : CLOSING_SECOND;
          end
          CLOSING_SECOND: begin
            state <= merged ? DONE : FREE;
          end
          default: begin
            state <= FREE;
          end
        endcase

        if (opened) begin
          count <= 7'd1;
        end
        else begin
          count <= count + {6'b0, merged} - {6'b0, answered} - {6'b0, removed};
        end

        stale <= ~opened & (stale | marked);

        if (opened) begin
          fill_pending <= 1'b0;
        end
        else if (finished) begin
          fill_pending <= (done_status == 3'd0) & (done_read | done_write);
        end
        else if (filled) begin
          fill_pending <= 1'b0;
        end
      end
    end

    // Clear the match of the preselected free context, because it may open
    // with a new key at the end of this cycle.
    always_ff @(posedge clk) begin
      page_match <= (page[43:9] == compare_page[43:9]) & (compare_region | (page[8:0] == compare_page[8:0])) & ~free_select[context_number];
    end

    // load the key at allocation
    iommu_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (opened),
      .test_enable (scan_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      endpoint <= lookup_endpoint;
      page     <= lookup_page;
    end

    // load the walk result
    iommu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (finished),
      .test_enable (scan_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      real_page <= done_real_page;
      read      <= done_read;
      write     <= done_write;
      status    <= done_status;
    end

    assign mergeable[context_number]      = (state != FREE) & ~stale;
    assign context_match[context_number]  = page_match & mergeable[context_number] & (endpoint == lookup_endpoint);
    assign context_free[context_number]   = state == FREE;
    assign context_done[context_number]   = state == DONE;
    assign fill_candidate[context_number] = (state == DONE) & fill_pending & ~stale;
    assign stale_open[context_number]     = stale & (state != FREE);

    assign context_endpoint[context_number]  = endpoint;
    assign context_page[context_number]      = page;
    assign context_real_page[context_number] = real_page;
    assign context_read[context_number]      = read;
    assign context_write[context_number]     = write;
    assign context_status[context_number]    = status;

    // check the context
    assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !finished || state == WALKING);
    assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !started || state == OPEN);
    assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !released || state == OPEN);
    assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) opened || merged || count >= 7'({6'b0, answered} + {6'b0, removed}));
  end

  // preselect a free context for the next P1
  logic                     free_found;
  logic [MISS_CONTEXTS-1:0] free_grant;
  logic [INDEX_WIDTH-1:0]   free_grant_index;

  iommu_pick_first #(.WIDTH(MISS_CONTEXTS)) u_free_pick (
    .request (context_free & ~free_select),
    .found   (free_found),
    .grant   (free_grant),
    .index   (free_grant_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      free_valid  <= 1'b0;
      free_select <= '0;
      free_index  <= '0;
    end
    else if (free_found) begin
      free_valid  <= 1'b1;
      free_select <= free_grant;
      free_index  <= 5'(free_grant_index);
    end
    else if (join_valid && allocate) begin
      free_valid  <= 1'b0;
      free_select <= '0;
    end
  end

  // read the result for an answer
  assign result_real_page = context_real_page[result_context[INDEX_WIDTH-1:0]];
  assign result_read      = context_read[result_context[INDEX_WIDTH-1:0]];
  assign result_write     = context_write[result_context[INDEX_WIDTH-1:0]];
  assign result_status    = context_status[result_context[INDEX_WIDTH-1:0]];

  // stage the next fill
  // Freed contexts are reopened lowest first, so the staging rotates from the
  // last staged context rather than taking the lowest candidate.
  logic                     fill_found;
  logic [MISS_CONTEXTS-1:0] fill_grant_select;
  logic                     stage_load;
  logic                     stage_clk;
  logic [93:0]              stage_word;

  assign fill_valid = |(staged_select & fill_candidate);
  assign stage_load = ~fill_valid | fill_grant;
  assign fill_found = |fill_grant_select;

  iommu_round_robin #(.WIDTH(MISS_CONTEXTS)) u_fill_arbiter (
    .clk     (clk),
    .reset_n (reset_delayed_n),
    .request (fill_candidate & ~staged_select),
    .advance (stage_load),
    .grant   (fill_grant_select)
  );

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      staged_select <= '0;
    end
    else if (stage_load) begin
      staged_select <= fill_grant_select;
    end
  end

  logic [93:0] stage_choice [MISS_CONTEXTS];

  for (genvar context_number = 0; context_number < MISS_CONTEXTS; context_number++) begin : g_stage
    assign stage_choice[context_number] = {94{fill_grant_select[context_number]}}
                                        & {context_page[context_number][7:0], context_write[context_number], context_read[context_number],
                                           context_real_page[context_number], context_page[context_number][43:8], context_endpoint[context_number]};
  end

  always_comb begin
    stage_word = '0;
    for (int index = 0; index < MISS_CONTEXTS; index++) begin
      stage_word = stage_word | stage_choice[index];
    end
  end

  iommu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load & fill_found),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fill_set  <= stage_word[93:86];
    fill_word <= stage_word[85:0];
  end

  assign stale_busy = |stale_open;

  // one open context per key
  for (genvar first = 0; first < MISS_CONTEXTS; first++) begin : g_unique
    for (genvar second = first + 1; second < MISS_CONTEXTS; second++) begin : g_pair
      assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n)
        !(mergeable[first] && mergeable[second] && context_endpoint[first] == context_endpoint[second] && context_page[first] == context_page[second]));
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !(join_valid && allocate) || free_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !join_valid || allocate || (merge_select & (merge_select - 1'b1)) == '0);

endmodule
