// Invalidation and post-reset sweep

module iommu_inval (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_delayed_n,

  // post-reset sweep
  output logic        sweep_active,
  output logic [7:0]  sweep_index,
  input  logic        walk_sweep_done,
  output logic        ready,

  // commands
  input  logic        invalidate_valid,
  input  logic        invalidate_by_page,
  input  logic        invalidate_all,
  input  logic [7:0]  invalidate_endpoint,
  input  logic [43:0] invalidate_page,
  output logic        invalidate_accept,
  input  logic        descriptor_write_grant,
  input  logic [7:0]  descriptor_endpoint,
  output logic        busy,
  output logic        status_busy,

  // P0 steps
  output logic        step_valid,
  output logic        step_mark,
  output logic [7:0]  step_set,
  input  logic        step_grant,
  input  logic        step_in_flight,

  // command in progress
  output logic [7:0]  endpoint,
  output logic [43:0] page,
  output logic        by_page,
  output logic        match_all,

  // context marking
  output logic        mark_endpoint,
  output logic        mark_region,
  input  logic        stale_busy,

  // walk cache
  output logic        block_valid,
  output logic [7:0]  block_endpoint,
  output logic        clear_valid,
  output logic        clear_all,
  output logic [6:0]  clear_set,
  input  logic        clear_done,

  // response drain
  output logic        drain_snapshot,
  input  logic        drain_pending
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    MARK,
    MARK_STEP,
    MARK_REGION,
    CLEAR,
    STEPS,
    FINISH,
    DRAIN
  } inval_state_t;

  inval_state_t state;
  logic [8:0]   sweep_count;
  logic [7:0]   step_count;
  logic         walk_clear_pending;
  logic         last_step;
  logic         settled;

  // sweep every table and way after reset
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      sweep_count <= '0;
      ready       <= 1'b0;
    end
    else begin
      if (!sweep_count[8]) begin
        sweep_count <= sweep_count + 9'd1;
      end
      ready <= sweep_count[8] & walk_sweep_done;
    end
  end

  assign sweep_active = ~sweep_count[8];
  assign sweep_index  = sweep_count[7:0];

  // accept a command
  assign invalidate_accept = reset_n & ready & invalidate_valid & (state == IDLE) & ~descriptor_write_grant;
  assign busy              = state != IDLE;
  assign status_busy       = busy | invalidate_accept | descriptor_write_grant;

  always_ff @(posedge clk) begin
    if (state == IDLE && descriptor_write_grant) begin
      endpoint  <= descriptor_endpoint;
      page      <= invalidate_page;
      by_page   <= 1'b0;
      match_all <= 1'b0;
    end
    else if (invalidate_accept) begin
      endpoint  <= invalidate_endpoint;
      page      <= invalidate_page;
      by_page   <= invalidate_by_page;
      match_all <= invalidate_all;
    end
  end

  // Invalidate all (INV_CMD bit 2, release 1.2) runs the sequence of an
  // invalidation by endpoint with match_all set: every endpoint comparison
  // of the context marks, the sweep's way clears and the walk-cache blocks
  // then matches. invalidate_all is bit 2 of the command word that the port
  // holds until the acknowledge, which comes in the accept cycle.

  // sequence the invalidation
  assign last_step = by_page | (step_count == 8'd255);
  assign settled   = ~step_in_flight & ~walk_clear_pending & ~stale_busy;

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (descriptor_write_grant) begin
            state <= SETTLE;
          end
          else if (invalidate_accept && invalidate_by_page) begin
            state <= MARK_STEP;
          end
          else if (invalidate_accept) begin
            state <= MARK;
          end
        end
        SETTLE: begin
          state <= MARK;
        end
        MARK: begin
          state <= CLEAR;
        end
        MARK_STEP: begin
          if (step_grant) begin
            state <= MARK_REGION;
          end
        end
        MARK_REGION: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= STEPS;
        end
        STEPS: begin
          if (step_grant && last_step) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (settled) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!drain_pending) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count the clear steps
  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      step_count <= 8'd0;
    end
    else if (state == STEPS && step_grant) begin
      step_count <= step_count + 8'd1;
    end
  end

  // A descriptor write marks its contexts two cycles after its slot (SETTLE
  // adds the second cycle), because the last lookup that read the old
  // descriptor leaves P2 only then.
  assign mark_endpoint = state == MARK;
  assign mark_region   = state == MARK_REGION;

  assign step_valid = (state == MARK_STEP) | (state == STEPS);
  assign step_mark  = state == MARK_STEP;
  assign step_set   = by_page ? page[7:0] : step_count;

  // block the walk cache from the marking to the end
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      block_valid <= 1'b0;
    end
    else if (state == MARK || state == MARK_REGION) begin
      block_valid <= 1'b1;
    end
    else if (state == DRAIN && !drain_pending) begin
      block_valid <= 1'b0;
    end
  end

  assign block_endpoint = endpoint;

  // clear the walk cache once blocked
  assign clear_valid = state == CLEAR;
  assign clear_all   = ~by_page;
  assign clear_set   = page[15:9];

  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      walk_clear_pending <= 1'b0;
    end
    else if (clear_valid) begin
      walk_clear_pending <= 1'b1;
    end
    else if (clear_done) begin
      walk_clear_pending <= 1'b0;
    end
  end

  // Mark every response still in P1 to P4 once the caches are clean and
  // the stale contexts are gone, then wait for those responses to leave.
  assign drain_snapshot = (state == FINISH) & settled;

  // check the sequence
  assert property (@(posedge clk) reset_delayed_n || !reset_n || !invalidate_accept);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !descriptor_write_grant || state == IDLE);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !clear_done || walk_clear_pending);

endmodule
