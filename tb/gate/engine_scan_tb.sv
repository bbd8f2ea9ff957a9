`timescale 1ns/1ps

module engine_scan_tb;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `include "scan_shift.svh"

  dbf_engine dut (
    .clk(clk),
    .rst(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_data(256'b0),
    .wb_ready(1'b0),
    .ar_wr_ready(1'b0),
    .ar_rd_ready(1'b0),
    .ar_rsp_valid(1'b0),
    .ar_rsp_tag(4'b0),
    .ar_rsp_block(3'b0),
    .ar_rsp_data(128'b0),
    .cfg_enable(1'b0),
    .cfg_pic_id(4'b0),
    .bist_active(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_addr(6'b0),
    .bist_data(1'b0),
    .bist_invert(16'b0),
    .bist_clear(1'b0)
  );

  initial run_scan();

endmodule
