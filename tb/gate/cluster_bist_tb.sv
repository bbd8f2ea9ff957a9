`timescale 1ns/1ps

module cluster_bist_tb;

  `include "cluster_dut.svh"
  `include "cluster_run.svh"

  localparam int POLLS = 200;

  longint clk_cycles;
  longint start_cycle = -1;                // trst_n release, once the sequence starts
  int cycle_limit;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // Stop at the cycle bound itself, so that a sequence that never ends fails
  // with its count rather than at the time limit.
  always @(posedge clk) begin
    if (start_cycle >= 0 && clk_cycles - start_cycle > cycle_limit) begin
      $display("BIST FAIL: TAP sequence still running after %0d clk cycles, limit %0d", clk_cycles - start_cycle, cycle_limit);
      $finish;
    end
  end

  initial begin
    logic [127:0] value;
    logic [79:0] expected;
    longint cycles;
    int inject_macro;
    int errors;
    int polls;
    bit good;

    clk_cycles = 0;
    errors = 0;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 50000;
    if (!$value$plusargs("inject_macro=%d", inject_macro)) inject_macro = -1;
    start_clocks(200000.0, "BIST");

    repeat (RESET_CYCLES) @(posedge clk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Count from the TAP's release to the last status read.
    @(negedge tck);
    trst_n = 1'b1;
    start_cycle = clk_cycles;
    tap_reset();

    tap_shift(0, 32, '0, value);
    $display("IDCODE %h", value[31:0]);
    if (value[31:0] !== IDCODE_VALUE) begin
      $display("IDCODE read %h, expected %h", value[31:0], IDCODE_VALUE);
      errors++;
    end

    // A plusarg can mark one macro, whose run must then report a fail. The
    // check itself always expects every macro to pass.
    tap_ir(IR_BIST_CTRL, good);
    if (!good) errors++;
    if (inject_macro >= 0) tap_shift(0, 9, {119'b0, 1'b1, 7'(inject_macro), 1'b1}, value);
    else tap_shift(0, 9, {119'b0, 1'b0, 7'b0, 1'b1}, value);

    tap_ir(IR_BIST_STATUS, good);
    if (!good) errors++;
    polls = 0;
    do begin
      tap_shift(0, 2, '0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < POLLS);
    $display("done after %0d polls, %0d clk cycles from trst_n", polls, clk_cycles - start_cycle);

    tap_shift(0, 82, '0, value);
    cycles = clk_cycles - start_cycle;
    expected = 80'b0;
    $display("BIST_STATUS done %b running %b fail flags %h", value[0], value[1], value[81:2]);
    if (value[1:0] !== 2'b01) begin
      $display("done and running read %b, expected 01", value[1:0]);
      errors++;
    end
    if (value[81:2] !== expected) begin
      for (int m = 0; m < 80; m++) if (value[m + 2] !== 1'b0) $display("macro %0d reports %b", m, value[m + 2]);
      errors++;
    end
    $display("TAP sequence took %0d clk cycles, limit %0d", cycles, cycle_limit);
    if (cycles > cycle_limit) errors++;

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
