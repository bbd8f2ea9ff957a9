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
  // The compare takes two cycles, because the read data arrives late from
  // the macro and spreads along its pin edge. Each 16-bit group has its own
  // copy of the expected bit and a registered result beside its pins, and
  // the OR of the groups sets the sticky flag in the next cycle.
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 128 / GROUPS;

  logic              compare_pending;   // read data on the macro pins
  logic              group_pending;     // group results registered
  logic [GROUPS-1:0] compare_expected;  // one copy per group
  logic [GROUPS-1:0] group_mismatch;
  logic              fail_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      group_pending <= 1'b0;
    end else begin
      compare_pending <= bist_active && bist_valid && !bist_write;
      group_pending <= compare_pending;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= {GROUPS{bist_data ^ bist_invert}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    always_ff @(posedge clk) begin
      if (compare_pending) begin
        group_mismatch[g] <= macro_rdata[g*GROUP_BITS +: GROUP_BITS] != {GROUP_BITS{compare_expected[g]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_flag <= 1'b0;
    end else if (group_pending && (|group_mismatch)) begin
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
