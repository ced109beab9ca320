// Clock gate wrapper

module iommu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the kit ICG as a named instance. The flow marks ICG cells dont_use,
  // so synthesis never infers one, and every gate comes from this wrapper.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
