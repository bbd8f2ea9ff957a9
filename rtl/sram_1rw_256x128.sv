// Above-row memory wrapper with the BIST port mux, read-compare collar and scan bypass of read data.
module sram_1rw_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_invert,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // BIST PORT MUX
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  assign macro_ce = bist_active ? bist_valid : en;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {128{bist_data}} : wdata;

  // MACRO
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // COLLAR
  logic compare_pending;
  logic compare_expected;
  logic fail_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= bist_active && bist_valid && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= bist_data ^ bist_invert;
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_flag <= 1'b0;
    end else if (compare_pending && (macro_rdata != {128{compare_expected}})) begin
      fail_flag <= 1'b1;
    end
  end

  assign bist_fail = fail_flag;

  // SCAN BYPASS
  // Macro outputs are unknown at scan capture, so in test mode the read data
  // is taken from the write data, which comes from scan flops in the caller.
  // The read path behind the wrapper then stays testable without extra flops.
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
