// Response output buffer

module iommu_respond (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_delayed_n,
  input  logic        scan_enable,

  // output entry reservations
  output logic        output_free,
  input  logic        reserve,
  input  logic        release_wait,
  input  logic        release_cancel,

  // responses from P3
  input  logic        push,
  input  logic [51:0] push_addr,
  input  logic [7:0]  push_tag,
  input  logic [2:0]  push_status,
  input  logic        push_drain,

  // invalidation drain
  input  logic        drain_snapshot,
  output logic        drain_pending,

  // response port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [51:0] rsp_addr,
  output logic [7:0]  rsp_tag,
  output logic [2:0]  rsp_status
);

  localparam int QUEUE = 7;

  logic [3:0]       reserved;
  logic [2:0]       queue_read;
  logic [2:0]       queue_write;
  logic [2:0]       queue_count;
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0] queue_drain;
  logic [62:0]      queue_word [QUEUE];
  logic [62:0]      push_word;
  logic [59:0]      head_payload;
  logic [2:0]       head_status;
  logic             head_drain;
  logic             pop;
  logic             head_free;
  logic             queue_empty;
  logic             head_from_queue;
  logic             head_from_push;
  logic             queue_push;

  assign push_word       = {push_status, push_tag, push_addr};
  assign pop             = rsp_valid & rsp_ready;
  assign head_free       = ~rsp_valid | pop;
  assign queue_empty     = queue_count == 3'd0;
  assign head_from_queue = head_free & ~queue_empty;
  assign head_from_push  = head_free & queue_empty & push;
  assign queue_push      = push & ~head_from_push;

  // Entries are counted from the P0 reservation, so the eight places are
  // never overrun and a lookup or answer waits in P0 instead.
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + {3'b0, reserve} - {3'b0, pop} - {3'b0, release_wait} - {3'b0, release_cancel};
    end
  end

  assign output_free = reserved != 4'd8;

  // move the queue pointers
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end
    else begin
      if (head_from_queue) begin
        queue_read <= (queue_read == 3'(QUEUE - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      if (queue_push) begin
        queue_write <= (queue_write == 3'(QUEUE - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, head_from_queue};
    end
  end

  // store the queue entries
  for (genvar slot = 0; slot < QUEUE; slot++) begin : g_slot
    logic        slot_clk;
    logic        written;
    logic        taken;
    logic [62:0] word;

    assign written = queue_push & (queue_write == 3'(slot));
    assign taken   = head_from_queue & (queue_read == 3'(slot));

    always_ff @(posedge clk) begin
      if (!reset_delayed_n) begin
        queue_valid[slot] <= 1'b0;
        queue_drain[slot] <= 1'b0;
      end
      else if (written) begin
        queue_valid[slot] <= 1'b1;
        queue_drain[slot] <= push_drain | drain_snapshot;
      end
      else if (taken) begin
        queue_valid[slot] <= 1'b0;
        queue_drain[slot] <= 1'b0;
      end
      else begin
        queue_drain[slot] <= queue_drain[slot] | (drain_snapshot & queue_valid[slot]);
      end
    end

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_word;
    end

    assign queue_word[slot] = word;
  end

  // load the head register, which drives the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= ~head_free | ~queue_empty | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      head_payload <= queue_word[queue_read][59:0];
    end
    else if (head_from_push) begin
      head_payload <= push_word[59:0];
    end
  end

  // Reset the status field, so rsp_status is known from the first edge of reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_status <= '0;
    end
    else if (head_from_queue) begin
      head_status <= queue_word[queue_read][62:60];
    end
    else if (head_from_push) begin
      head_status <= push_word[62:60];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      head_drain <= 1'b0;
    end
    else if (head_from_queue) begin
      head_drain <= queue_drain[queue_read] | drain_snapshot;
    end
    else if (head_from_push) begin
      head_drain <= push_drain | drain_snapshot;
    end
    else if (head_free) begin
      head_drain <= 1'b0;
    end
    else begin
      head_drain <= head_drain | drain_snapshot;
    end
  end

  assign rsp_addr   = head_payload[51:0];
  assign rsp_tag    = head_payload[59:52];
  assign rsp_status = head_status;

  assign drain_pending = (rsp_valid & head_drain) | |(queue_valid & queue_drain);

  // check the buffer and the port
  assert property (@(posedge clk) reset_delayed_n || !reset_n || !(rsp_valid && rsp_ready));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !queue_push || queue_count != 3'(QUEUE));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) reserved <= 4'd8);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !reserve || output_free);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) 4'({1'b0, queue_count}) + {3'b0, rsp_valid} <= reserved);

endmodule
