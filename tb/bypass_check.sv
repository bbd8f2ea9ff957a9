`timescale 1ns/1ps

// READ BYPASS CHECKERS
// While test_mode is high, the bank wrapper returns a copy of its write data
// registered at each edge, so its read data after an edge is the write data
// that the edge sampled, as a macro read would be. The store wrapper passes
// its write data straight through. A compare counts as moving when the write
// data changed at the next edge, where a copy taken on the wrong edge or not
// taken at all would differ. Each wrapper must see such a compare.
//
// These binds stay out of the bench file, because sign-off runs that file
// and refuses a bench that reaches inside the design. make test and make
// coverage compile this file beside it (tb/bench.f).

module bypass_check #(
  parameter int WIDTH = 64,
  parameter bit REGISTERED = 1'b1         // the bank wrapper's copy, else the store wrapper's mux
) (
  input logic             clk,
  input logic             test_mode,
  input logic [WIDTH-1:0] wdata,
  input logic [WIDTH-1:0] rdata
);

  logic [1:0]       mode_before = 2'b00;  // test_mode at the last two edges
  logic [WIDTH-1:0] wdata_before;
  logic [WIDTH-1:0] expected;
  int moving = 0;

  // The copy's clock gate takes test_mode through a register, so the first
  // copy is loaded at the second edge with test_mode high.
  always @(posedge clk) begin
    expected = REGISTERED ? wdata_before : wdata;
    if (dbf_cluster_tb.capture_window && test_mode && (!REGISTERED || mode_before == 2'b11)) begin
      dbf_cluster_tb.bypass_compares++;
      if (wdata !== wdata_before) moving++;
      if (rdata !== expected) dbf_cluster_tb.fail($sformatf("%m: read data %h in test mode, expected %h", rdata, expected));
    end
    mode_before = {mode_before[0], test_mode};
    wdata_before = wdata;
  end

  always @(negedge dbf_cluster_tb.capture_window) begin
    if (moving == 0) dbf_cluster_tb.fail($sformatf("%m: no bypass compare with moving write data in test mode"));
    else dbf_cluster_tb.bypass_wrappers[REGISTERED ? 0 : 1]++;
    moving = 0;
  end

endmodule

bind sram_1r1w_64x64 bypass_check #(.WIDTH(64), .REGISTERED(1'b1)) u_bypass_check (
  .clk(clk), .test_mode(test_mode), .wdata(wdata), .rdata(rdata)
);

bind sram_1rw_256x128 bypass_check #(.WIDTH(128), .REGISTERED(1'b0)) u_bypass_check (
  .clk(clk), .test_mode(test_mode), .wdata(wdata), .rdata(rdata)
);

// Every wrapper instance of the cluster must have been checked: 16 bank
// halves in each of the four engines and the 16 above-row macros.
module bypass_census;

  always @(negedge dbf_cluster_tb.capture_window) begin
    #0.01;
    if (dbf_cluster_tb.bypass_wrappers[0] != 64 || dbf_cluster_tb.bypass_wrappers[1] != 16) begin
      dbf_cluster_tb.fail($sformatf("capture mode: read bypass checked on %0d bank and %0d store wrappers, expected 64 and 16",
                                    dbf_cluster_tb.bypass_wrappers[0], dbf_cluster_tb.bypass_wrappers[1]));
    end
  end

endmodule

bind dbf_cluster_tb bypass_census u_bypass_census ();
