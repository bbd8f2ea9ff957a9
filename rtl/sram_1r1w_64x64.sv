// Bank-half memory wrapper with the BIST port mux, read-compare collar and scan bypass of read data.
module sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // BIST PORT MUX
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign macro_ren = bist_active ? (bist_valid && !bist_write) : ren;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen = bist_active ? (bist_valid && bist_write) : wen;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wdata;

  // MACRO
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .rclk      (clk),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wclk      (clk),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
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
    end else if (compare_pending && (macro_rdata != {64{compare_expected}})) begin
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
