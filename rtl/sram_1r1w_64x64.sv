// Bank-half memory wrapper with the BIST port mux, read-compare collar and registered scan bypass of read data.
module sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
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
  // Macro contents are unknown at scan capture, so in test mode the read data
  // comes from a copy of the write data registered beside the macro. Muxing
  // in the write data itself made a capture path from the bank write register
  // out to the macro and back into the read crossbar in one cycle. The copy's
  // clock is gated off outside test mode. The gate takes test_mode through a
  // register, because case analysis holds the port in functional timing and
  // would leave the copy unclocked there and its tree unbalanced.
  logic        bypass_enable;  // test_mode, one cycle late
  logic        bypass_clk;
  logic [63:0] bypass_data;

  always_ff @(posedge clk) begin
    bypass_enable <= test_mode;
  end

  dbf_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (bypass_enable),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= wdata;
  end

  assign rdata = test_mode ? bypass_data : macro_rdata;

endmodule
