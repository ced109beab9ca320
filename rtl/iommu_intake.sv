// Request intake queue

module iommu_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_delayed_n,
  input  logic        scan_enable,
  input  logic        ready,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_addr,
  input  logic [15:0] req_rid,
  input  logic [7:0]  req_tag,
  input  logic [11:0] req_len,
  input  logic        req_write,

  // issue into P0
  output logic        issue_valid,
  output logic [63:0] issue_addr,
  output logic [15:0] issue_rid,
  output logic [7:0]  issue_tag,
  output logic [11:0] issue_len,
  output logic        issue_write,
  input  logic        issue,

  // P1 outcome
  input  logic        accept,
  input  logic        cancel
);

  localparam int ENTRIES = 8;
  localparam int WORD    = 101;

  logic [3:0]      write_pointer;
  logic [3:0]      issue_pointer;
  logic [3:0]      retire_pointer;
  logic [3:0]      occupancy;
  logic            push;
  logic [WORD-1:0] request_word;
  logic [WORD-1:0] entry_word [ENTRIES];
  logic [WORD-1:0] issue_word;

  assign push          = req_valid & req_ready;
  assign occupancy     = write_pointer - retire_pointer;
  assign request_word  = {req_write, req_len, req_tag, req_rid, req_addr};

  // move the queue pointers
  always_ff @(posedge clk) begin
    if (!reset_delayed_n) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      retire_pointer <= '0;
    end
    else begin
      write_pointer  <= write_pointer + {3'b0, push};
      retire_pointer <= retire_pointer + {3'b0, accept};
      if (cancel) begin
        issue_pointer <= retire_pointer;
      end
      else begin
        issue_pointer <= issue_pointer + {3'b0, issue};
      end
    end
  end

  // An accepted request always frees an entry, so ready only needs the
  // push-adjusted count and the P1 accept.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
    end
    else begin
      req_ready <= ready & (accept | (occupancy + {3'b0, push} != 4'd8));
    end
  end

  // store the entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic            entry_clk;
    logic [WORD-1:0] word;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= request_word;
    end

    assign entry_word[entry] = word;
  end

  // read the entry at the issue pointer
  assign issue_valid = issue_pointer != write_pointer;
  assign issue_word  = entry_word[issue_pointer[2:0]];
  assign issue_addr  = issue_word[63:0];
  assign issue_rid   = issue_word[79:64];
  assign issue_tag   = issue_word[87:80];
  assign issue_len   = issue_word[99:88];
  assign issue_write = issue_word[100];

  // check the port and the pointers
  assert property (@(posedge clk) reset_delayed_n || !reset_n || !(req_valid && req_ready));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) occupancy <= 4'd8);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !issue || issue_valid);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_delayed_n) !accept || retire_pointer != issue_pointer);

endmodule
