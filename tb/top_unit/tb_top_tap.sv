// Unit testbench of the TAP: IDCODE, BYPASS, BIST_CTRL start and BIST_STATUS capture.
`timescale 1ns/1ps
module tb_top_tap;

  logic        tck = 1'b0;
  logic        clk = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        start_req;
  logic        start_ack = 1'b0;
  logic        inject;
  logic [6:0]  inject_macro;
  logic        done = 1'b0;
  logic        running = 1'b0;
  logic [79:0] flags = '0;
  int          errors = 0;
  bit          break_expected = $test$plusargs("break_expected");  // negative run

  top_tap dut (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_req    (start_req),
    .bist_start_ack    (start_ack),
    .bist_inject       (inject),
    .bist_inject_macro (inject_macro),
    .bist_done         (done),
    .bist_running      (running),
    .bist_fail_flags   (flags)
  );

  always #10 tck = ~tck;
  always #0.34 clk = ~clk;

  // CLK SIDE MODEL
  // Acknowledges a start, runs for 2,560 clk cycles and reports the flags.
  logic [79:0] planned_flags = 80'h8000_0000_0000_0001_0004;
  logic        req_meta;
  logic        req_seen = 1'b0;
  int          run_count = 0;

  always @(posedge clk) begin
    req_meta <= start_req;
    req_seen <= req_meta;
    start_ack <= req_seen;
    if (req_seen && !start_ack) begin
      run_count <= 2560;
      running <= 1'b1;
      done <= 1'b0;
      flags <= '0;
    end else if (run_count > 1) begin
      run_count <= run_count - 1;
    end else if (run_count == 1) begin
      run_count <= 0;
      running <= 1'b0;
      done <= 1'b1;
      flags <= planned_flags;
    end
  end

  // JTAG PRIMITIVES
  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  task automatic goto_idle();
    repeat (6) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // Shift and stop in the Update state, just after the rising edge that enters it.
  task automatic shift_to_update(input int length, input logic [127:0] data_in);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
    end
    clock_tms(1'b1);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] result;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift(4, {124'd0, code}, result);
    captured = result[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift(length, data_in, data_out);
  endtask

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("error: %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // TESTS
  logic [127:0] result;
  logic [3:0]   ir_captured;

  initial begin
    #35;
    trst_n = 1'b1;
    goto_idle();

    // IDCODE is selected from Test-Logic-Reset
    scan_dr(32, '0, result);
    check("IDCODE after reset", result[31:0], 32'h1DBF0001 ^ 32'(break_expected));

    // Capture-IR and an explicit IDCODE
    scan_ir(4'h1, ir_captured);
    check("Capture-IR", ir_captured, 4'b0001);
    scan_dr(32, '0, result);
    check("IDCODE", result[31:0], 32'h1DBF0001);

    // BYPASS delays by one bit and captures 0
    scan_ir(4'hF, ir_captured);
    scan_dr(9, 128'h0_1B5, result);
    check("BYPASS 0xF", result[8:0], 9'h16A);

    // Every unused code selects BYPASS
    scan_ir(4'h3, ir_captured);
    scan_dr(9, 128'h0_1B5, result);
    check("BYPASS 0x3", result[8:0], 9'h16A);

    // Update-IR and Update-DR act on the falling edge of tck in the Update state
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift_to_update(4, 128'h8);
    #1;
    check("instruction before the falling edge in Update-IR", dut.ir, 4'h3);
    @(negedge tck);
    #1;
    check("instruction after the falling edge in Update-IR", dut.ir, 4'h8);
    tms = 1'b0;
    @(posedge tck);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift_to_update(9, {119'd0, 1'b1, 7'd5, 1'b0});
    #1;
    check("inject before the falling edge in Update-DR", {inject, inject_macro}, 8'd0);
    @(negedge tck);
    #1;
    check("inject after the falling edge in Update-DR", {inject, inject_macro}, {1'b1, 7'd5});
    tms = 1'b0;
    @(posedge tck);
    if (start_req !== 1'b0) begin
      $display("error: an update without the start bit raised the start request");
      errors++;
    end

    // No run yet
    scan_ir(4'h9, ir_captured);
    scan_dr(82, '0, result);
    check("BIST_STATUS before a run", result[81:0], 82'd0);

    // Start with inject on macro 70
    scan_ir(4'h8, ir_captured);
    scan_dr(9, {119'd0, 1'b1, 7'd70, 1'b1}, result);
    #1;
    check("inject", {inject, inject_macro}, {1'b1, 7'd70});
    wait (start_req === 1'b1);
    wait (start_req === 1'b0);

    // Running while the model counts
    scan_ir(4'h9, ir_captured);
    scan_dr(82, '0, result);
    check("BIST_STATUS running", result[1:0], 2'b10);

    // Finished with the planned flags
    repeat (100) @(posedge tck);
    scan_dr(82, '0, result);
    check("BIST_STATUS done", result[81:0], {planned_flags, 1'b0, 1'b1});

    // BIST_CTRL reads back its inject fields
    scan_ir(4'h8, ir_captured);
    scan_dr(9, '0, result);
    check("BIST_CTRL capture", result[8:0], {1'b1, 7'd70, 1'b0});

    // trst_n is asynchronous and selects IDCODE again
    scan_ir(4'hF, ir_captured);
    #3;
    trst_n = 1'b0;
    #3;
    if (tdo !== 1'b0) begin
      $display("error: tdo %b during trst_n", tdo);
      errors++;
    end
    trst_n = 1'b1;
    goto_idle();
    scan_dr(32, '0, result);
    check("IDCODE after trst_n", result[31:0], 32'h1DBF0001);
    check("inject after trst_n", {inject, inject_macro}, 8'd0);

    $display("tb_top_tap errors %0d", errors);
    if (errors != 0) begin
      $error("tb_top_tap FAILED");
    end else begin
      $display("tb_top_tap PASSED");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("tb_top_tap timed out");
    $finish;
  end

endmodule
