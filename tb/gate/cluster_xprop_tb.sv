`timescale 1ns/1ps

module cluster_xprop_tb;

  `include "cluster_dut.svh"
  `include "cluster_run.svh"

  bit hclk_checking;
  bit clk_checking;
  bit inject_x;
  int unknowns;

  task automatic unknown(input string what, input logic [127:0] value);
    unknowns++;
    if (unknowns <= 20) $display("unknown %s (%h) at %0.3f ns", what, value, $realtime);
  endtask

  // MONITORS
  // Every control output is sampled in the middle of its clock's cycle once
  // its reset has first been released. scan_out is gated by scan_en, which
  // stays low, so it must read 0 from the start.
  always @(negedge hclk) begin
    if (hclk_checking) begin
      if ($isunknown(hreadyout)) unknown("hreadyout", hreadyout);
      if ($isunknown(hresp)) unknown("hresp", hresp);
      if ($isunknown(hrdata)) unknown("hrdata", hrdata);
    end
  end

  always @(negedge clk) begin
    if (scan_out !== 8'h00) unknown("scan_out with scan_en low", scan_out);
    if (clk_checking) begin
      if ($isunknown(pix_ready)) unknown("pix_ready", pix_ready);
      if ($isunknown(wb_valid)) unknown("wb_valid", wb_valid);
    end
  end

  // The engines' own control outputs, at their boundary in the netlist.
  `define ENGINE_OUTPUTS(e) \
    always @(negedge clk) begin \
      if (clk_checking) begin \
        if ($isunknown({dut.u_engine``e.pix_ready, dut.u_engine``e.wb_valid, dut.u_engine``e.ar_wr_valid, \
                        dut.u_engine``e.ar_rd_valid, dut.u_engine``e.ar_rsp_ready})) \
          unknown(`"engine e handshake`", {dut.u_engine``e.pix_ready, dut.u_engine``e.wb_valid, \
                  dut.u_engine``e.ar_wr_valid, dut.u_engine``e.ar_rd_valid, dut.u_engine``e.ar_rsp_ready}); \
        if ($isunknown({dut.u_engine``e.sts_idle, dut.u_engine``e.sts_mb_done, dut.u_engine``e.sts_last_done})) \
          unknown(`"engine e status`", {dut.u_engine``e.sts_idle, dut.u_engine``e.sts_mb_done, dut.u_engine``e.sts_last_done}); \
        if ($isunknown(dut.u_engine``e.bist_fail)) unknown(`"engine e bist_fail`", dut.u_engine``e.bist_fail); \
      end \
    end
  `ENGINE_OUTPUTS(0)
  `ENGINE_OUTPUTS(1)
  `ENGINE_OUTPUTS(2)
  `ENGINE_OUTPUTS(3)

  localparam logic [7:0] READ_ADDRESSES [4] = '{8'h00, 8'h14, 8'h08, 8'h10};

  // ID, SCRATCH, STATUS and MBS, each read once.
  task automatic ahb_accesses();
    logic [31:0] data;
    ahb_transfer(1, 8'h14, 32'hA5C3_0F96, data);
    foreach (READ_ADDRESSES[n]) begin
      ahb_transfer(0, READ_ADDRESSES[n], 32'h0, data);
      if ($isunknown(data)) unknown($sformatf("read data of %h", READ_ADDRESSES[n]), data);
      if (READ_ADDRESSES[n] == 8'h08) $display("STATUS %h at %0.3f ns", data, $realtime);
    end
  endtask

  task automatic tap_accesses();
    logic [127:0] value;
    bit good;
    tap_reset();
    tap_shift(0, 32, '0, value);
    if ($isunknown(value[31:0])) unknown("tdo in IDCODE", value[31:0]);
    else $display("IDCODE %h", value[31:0]);
    tap_ir(IR_BIST_STATUS, good);
    tap_shift(0, 82, '0, value);
    if ($isunknown(value[81:0])) unknown("tdo in BIST_STATUS", value[81:0]);
  endtask

  always @(posedge tck) begin
    if (tdo_enabled && trst_n === 1'b1 && $isunknown(tdo)) unknown("tdo", tdo);
  end

  // SEQUENCE
  initial begin
    logic [31:0] unused;
    unknowns = 0;
    inject_x = $test$plusargs("inject_x");
    start_clocks(20000.0, "XPROP");

    // first release of each reset
    repeat (RESET_CYCLES) @(posedge clk);
    hclk_drive_point();
    hresetn = 1'b1;
    hclk_checking = 1;
    ahb_accesses();
    @(negedge clk);
    rst_n = 1'b1;
    clk_checking = 1;
    repeat (RESET_CYCLES) @(posedge clk);
    ahb_accesses();
    @(negedge tck);
    trst_n = 1'b1;
    tap_accesses();
    ahb_transfer(1, 8'h04, 32'h1, unused);

    if (inject_x) begin
      hclk_drive_point();
      hsel = 1'bx;
      htrans = 2'bxx;
      hclk_drive_point();
      hsel = 1'b0;
      htrans = 2'b00;
      repeat (4) @(posedge hclk);
    end

    // each reset again, alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    ahb_accesses();

    hclk_drive_point();
    hresetn = 1'b0;
    repeat (4) hclk_drive_point();
    hresetn = 1'b1;
    ahb_accesses();

    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_accesses();
    repeat (RESET_CYCLES) @(posedge clk);

    if (unknowns == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
