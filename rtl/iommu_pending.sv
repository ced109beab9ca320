// Pending request buffer

module iommu_pending #(
  parameter int MISS_CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     reset_delayed_n,
  input  logic                     scan_enable,

  // P1 merge or allocation
  output logic                     free_valid,
  output logic [5:0]               free_index,
  input  logic                     join_valid,
  input  logic [7:0]               join_tag,
  input  logic [11:0]              join_offset,
  input  logic                     join_write,
  input  logic [4:0]               join_context,

  // P2 check
  input  logic                     update_valid,
  input  logic [5:0]               update_index,
  input  logic                     update_remove,
  input  logic [2:0]               update_fault,
  input  logic                     update_ready,

  // walk result
  input  logic                     done_valid,
  input  logic [4:0]               done_context,

  // answers
  output logic                     answer_valid,
  output logic [7:0]               answer_tag,
  output logic [11:0]              answer_offset,
  output logic                     answer_write,
  output logic [4:0]               answer_context,
  output logic [2:0]               answer_fault,
  input  logic                     answer_grant,

  // context states, checked only
  input  logic [MISS_CONTEXTS-1:0] context_free
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] answer_select;
  logic [5:0]         answer_index;
  logic [25:0]        entry_word [ENTRIES];
  logic [2:0]         entry_fault [ENTRIES];
  logic [25:0]        join_word;
  logic [25:0]        answer_word;

  assign join_word = {join_context, join_write, join_offset, join_tag};

  // one entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic        written;
    logic        updated;
    logic        answered;
    logic        dropped;
    logic        woken;
    logic [25:0] word;
    logic [2:0]  fault;

    assign written  = join_valid & free_select[entry];
    assign updated  = update_valid & (update_index == 6'(entry));
    assign answered = answer_grant & answer_select[entry];
    assign dropped  = answered | (updated & update_remove);
    assign woken    = valid[entry] & done_valid & (word[25:21] == done_context);

    always_ff @(posedge clk) begin
      if (!reset_delayed_n) begin
        valid[entry] <= 1'b0;
        ready[entry] <= 1'b0;
      end
      else begin
        valid[entry] <= written | (valid[entry] & ~dropped);
        ready[entry] <= ~written & ~dropped & (ready[entry] | woken | (updated & update_ready));
      end
    end

    // load the request fields at the merge or allocation
    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= join_word;
    end

    // write the fault code in P2
    always_ff @(posedge clk) begin
      if (written) begin
        fault <= 3'd0;
      end
      else if (updated) begin
        fault <= update_fault;
      end
    end

    assign entry_word[entry]  = word;
    assign entry_fault[entry] = fault;

    // An entry may name a free context only while it is in P2, where the
    // release of the request ahead is followed by its own removal.
    assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !valid[entry] || !context_free[word[25:21]] || updated);
  end

  // preselect a free entry for the next P1
  logic               free_found;
  logic [ENTRIES-1:0] free_grant;
  logic [5:0]         free_grant_index;

  iommu_pick_first #(.WIDTH(ENTRIES)) u_free_pick (
    .request (~valid & ~free_select),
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
      free_index  <= free_grant_index;
    end
    else if (join_valid) begin
      free_valid  <= 1'b0;
      free_select <= '0;
    end
  end

  // preselect the next answer
  // The selection is held until its answer is granted, and the next one
  // rotates from it. Freed entries are refilled lowest first, so a lowest-first
  // choice would pass over an older entry for as long as requests arrive.
  logic               answer_load;
  logic [ENTRIES-1:0] answer_choice;
  logic [5:0]         answer_choice_index;

  assign answer_load = ~answer_valid | answer_grant;

  iommu_round_robin #(.WIDTH(ENTRIES)) u_answer_arbiter (
    .clk     (clk),
    .reset_n (reset_delayed_n),
    .request (ready & ~answer_select),
    .advance (answer_load),
    .grant   (answer_choice)
  );

  // encode the one-hot choice
  always_comb begin
    answer_choice_index = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      answer_choice_index = answer_choice_index | ({6{answer_choice[position]}} & 6'(position));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      answer_select <= '0;
      answer_index  <= '0;
    end
    else if (answer_load) begin
      answer_select <= answer_choice;
      answer_index  <= answer_choice_index;
    end
  end

  // read the selected entry
  assign answer_valid   = |(answer_select & ready);
  assign answer_word    = entry_word[answer_index];
  assign answer_tag     = answer_word[7:0];
  assign answer_offset  = answer_word[19:8];
  assign answer_write   = answer_word[20];
  assign answer_context = answer_word[25:21];
  assign answer_fault   = entry_fault[answer_index];

  // check the buffer
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !join_valid || free_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !answer_grant || answer_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !update_valid || valid[update_index]);

endmodule
