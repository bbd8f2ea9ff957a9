`timescale 1ns/1ps

module cluster_scan_tb;

  `include "cluster_dut.svh"
  `include "scan_shift.svh"

  // In shift the tester drives clk and hclk as one clock, so that the
  // lockup latch between their segments sees a single edge.
  assign hclk = clk;
  assign hready = 1'b1;

  initial begin
    quiet_inputs();
    tck = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    run_scan();
  end

endmodule
