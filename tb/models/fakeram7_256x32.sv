// Plain-write model of fakeram7_256x32

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [0:255];

  // Write replaces the word, read data follows only a read
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else begin
      // Corrupt every word on an unknown enable, write or address, because
      // any of them may have written anywhere.
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
