// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  // Ports, chain count and expected lengths (written by run.sh)
  `include "scan_ports.svh"
  `include "scan_chains.svh"

  localparam int CYCLES = 2 * BOUND + 64;
  localparam int WATCHDOG_NS = 10 * (CYCLES + 16) + 1000;

  string parity_name [2] = '{"even", "odd"};
  bit pattern  [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  int failed = 0;

  iommu dut (.*);

  // Shift clock, 100 MHz
  always #5 scan_clk = ~scan_clk;

  // Mix a chain and cycle number into one pseudo-random bit
  // A hash is used rather than one LFSR with a seed per chain, because seeded
  // copies of an LFSR are shifts of each other, and a chain that is swapped
  // onto another port could then still match at some length.
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] mixed = 32'(chain) * 32'h9e3779b9 ^ 32'(cycle);
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7feb352d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846ca68b;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  // Count the bits that miss for one length and polarity
  function automatic int misses(int chain, int length, bit invert, int limit);
    int count = 0;
    for (int cycle = length; cycle < CYCLES && count < limit; cycle++) begin
      if (observed[chain][cycle] != (pattern[chain][cycle - length] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Report the first bit that misses
  function automatic string first_miss(int chain, int length, bit invert);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] != (pattern[chain][cycle - length] ^ invert)) begin
        return $sformatf("bit %0d shifted in at cycle %0d came out as %0d at cycle %0d",
          pattern[chain][cycle - length], cycle - length, observed[chain][cycle], cycle);
      end
    end
    return "no miss";
  endfunction

  initial begin
    #(WATCHDOG_NS * 1ns);
    $fatal(1, "scan: watchdog after %0d ns", WATCHDOG_NS);
  end

  initial begin
    int measured;
    bit measured_invert;
    bit expected_invert;

    // Enter shift mode with the functional clocks idle
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = pattern_bit(chain, cycle);
      end
    end
    repeat (2) @(negedge scan_clk);

    // Shift the patterns in and record every output
    // scan_in changes and scan_out is sampled at the falling edge, so a chain
    // of N flops returns each bit N samples after it was applied.
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 499) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    // Find each chain's length and polarity from its output
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      measured_invert = 1'b0;
      for (int length = 1; length <= BOUND && measured < 0; length++) begin
        for (int invert = 0; invert < 2 && measured < 0; invert++) begin
          if (misses(chain, length, 1'(invert), 1) == 0) begin
            measured = length;
            measured_invert = 1'(invert);
          end
        end
      end
      expected_invert = 1'(INVERSIONS[chain] % 2);

      // Judge against the database
      if (LENGTH[chain] <= 0) begin
        failed++;
        $display("scan: chain %2d FAIL, the database walk does not reach scan_out[%0d], and the output %s",
          chain, chain, measured < 0 ? "matches no length" : $sformatf("matches %0d flops", measured));
      end
      else if (measured == LENGTH[chain] && measured_invert == expected_invert) begin
        $display("scan: chain %2d ok, %4d flops, %4d inversions, %4d bits checked",
          chain, measured, INVERSIONS[chain], CYCLES - measured);
      end
      else begin
        failed++;
        $display("scan: chain %2d FAIL, %0d bits of %0d miss for %0d flops and %0d inversions, %s",
          chain, misses(chain, LENGTH[chain], expected_invert, CYCLES), CYCLES - LENGTH[chain],
          LENGTH[chain], INVERSIONS[chain], first_miss(chain, LENGTH[chain], expected_invert));
        if (measured >= 0) begin
          $display("scan: chain %2d output matches %0d flops with an %0s number of inversions", chain,
            measured, parity_name[measured_invert]);
        end
        else begin
          $display("scan: chain %2d output matches no length up to %0d", chain, BOUND);
        end
      end
    end

    // Close the run
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
