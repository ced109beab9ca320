// Workload activity wrapper

`timescale 1ns/1ps

module power_tb;

  iommu_tb bench ();

  // Dump the block's switching activity
  // The file name comes from +saif=, so the testbench itself stays untouched.
  initial begin
    string path;
    if (!$value$plusargs("saif=%s", path))
      path = "workload.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
