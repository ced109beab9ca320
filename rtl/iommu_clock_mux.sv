// Clock multiplexer wrapper

module iommu_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk
);

  logic select_n;

  // The kit has no multiplexer cell, so an AO22 with an inverted select does
  // the job. select is static (test_mode) and set by case analysis, so the
  // AO22 needs no glitch protection.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk)
  );

endmodule
