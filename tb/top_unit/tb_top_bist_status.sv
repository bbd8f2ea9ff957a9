// Unit testbench of BIST_STATUS across the end of a run, with the BIST control started and read through the TAP.
`timescale 1ns/10fs
module tb_top_bist_status;

  localparam real CLK_PERIOD_NS = 0.6803;
  localparam real TCK_PERIOD_NS = 20.0;

  // CAPTURE SERIES
  // One run per capture. The captures of a series fall from FIRST_CYCLE to
  // LAST_CYCLE clk cycles after the start's Update-DR, and each series has
  // its own phase of that Update-DR against clk. With both clocks free
  // running the run's end keeps its place in the tck period within one clk
  // cycle, so a second set of series also pauses tck early in the run.
  localparam int FIRST_CYCLE = 2570;
  localparam int LAST_CYCLE = 2740;
  localparam int PHASES = 9;
  localparam int PAUSES = 64;              // steps of the pause across a tck period
  localparam int MODELED_MACROS [6] = '{5, 26, 43, 60, 66, 77};

  logic clk = 1'b0, tck = 1'b0;
  logic rst = 1'b1, trst_n = 1'b0;
  logic tms = 1'b1, tdi = 1'b0, tdo;
  int   errors = 0;
  bit   break_expected = $test$plusargs("break_expected");  // negative run

  // BIST CONTROL AND TAP
  logic              start_req, start_ack, inject, running, done;
  logic [6:0]        inject_macro;
  logic [79:0]       fail_flags;
  logic [3:0]        engine_active, engine_valid, engine_write, engine_data, engine_clear;
  logic [3:0][5:0]   engine_addr;
  logic [3:0][15:0]  engine_invert, engine_fail;
  logic              store_active, store_valid, store_write, store_data, store_clear;
  logic [7:0]        store_addr;
  logic [15:0]       store_invert, store_fail;

  top_bist_ctrl u_bist_ctrl (.*);

  top_tap u_tap (
    .tck, .trst_n, .tms, .tdi, .tdo,
    .bist_start_req (start_req), .bist_start_ack (start_ack), .bist_inject (inject), .bist_inject_macro (inject_macro),
    .bist_done (done), .bist_running (running), .bist_fail_flags (fail_flags)
  );

  // COLLAR MODEL
  // One collar per engine and two in the above-row store stand for the 80.
  // Each side has a register stage on the command bus and on the flags, as
  // the engine ports and the SRAM pair stage have in the cluster.
  typedef struct packed {
    logic       active;
    logic       valid;
    logic       write;
    logic [7:0] addr;
    logic       data;
    logic       clear;
  } bist_command_t;

  for (genvar e = 0; e < 4; e++) begin : gen_engine
    localparam int SLOT = MODELED_MACROS[e] % 16;
    bist_command_t command;
    logic          invert;
    logic          collar_fail;
    logic [63:0]   read_data;

    always_ff @(posedge clk) begin
      command <= '{engine_active[e], engine_valid[e], engine_write[e], 8'(engine_addr[e]), engine_data[e], engine_clear[e]};
      invert <= engine_invert[e][SLOT];
      engine_fail[e] <= rst ? 16'd0 : 16'(collar_fail) << SLOT;
    end

    sram_1r1w_64x64 u_collar (
      .clk (clk), .rst (rst), .test_mode (1'b0), .scan_en (1'b0),
      .ren (1'b0), .raddr (6'd0), .rdata (read_data), .wen (1'b0), .waddr (6'd0), .wdata (64'd0),
      .bist_active (command.active), .bist_valid (command.valid), .bist_write (command.write),
      .bist_addr (command.addr[5:0]), .bist_data (command.data), .bist_invert (invert),
      .bist_clear (command.clear), .bist_fail (collar_fail)
    );
  end

  bist_command_t store_command;
  logic [15:0]   store_invert_q;
  logic [15:0]   store_collar_fail;

  always_ff @(posedge clk) begin
    store_command <= '{store_active, store_valid, store_write, store_addr, store_data, store_clear};
    store_invert_q <= store_invert;
    store_fail <= rst ? 16'd0 : store_collar_fail;
  end

  for (genvar n = 0; n < 16; n++) begin : gen_store
    if (n == MODELED_MACROS[4] - 64 || n == MODELED_MACROS[5] - 64) begin : gen_collar
      logic [127:0] read_data;

      sram_1rw_256x128 u_collar (
        .clk (clk), .rst (rst), .test_mode (1'b0),
        .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (128'd0), .rdata (read_data),
        .bist_active (store_command.active), .bist_valid (store_command.valid), .bist_write (store_command.write),
        .bist_addr (store_command.addr), .bist_data (store_command.data), .bist_invert (store_invert_q[n]),
        .bist_clear (store_command.clear), .bist_fail (store_collar_fail[n])
      );
    end else begin : gen_absent
      assign store_collar_fail[n] = 1'b0;
    end
  end

  // CLOCKS
  // Both run free, but for one longer low phase of tck (tck_hold_ns) before
  // a run, which sets the phase of its Update-DR against clk, and in the
  // paused series a second one in Run-Test/Idle after the status IR scan.
  // The TAP is static, so a hold only moves its later edges.
  real tck_hold_ns = 0.0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      if (tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  // WATCHDOG
  initial begin
    #3000000.0;
    $error("tb_top_bist_status stopped by its watchdog");
    $finish;
  end

  int clk_cycles = 0;
  real start_ns;                           // Update-DR of the last start
  int  start_cycle;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // RUNNING OR DONE AT CLK
  // Once running has been seen, every clk cycle must have running or done
  // set until the next start request or reset.
  bit armed = 1'b0;
  int gap_cycles = 0;
  int gap_runs = 0;
  bit gap_in_run = 1'b0;

  always @(posedge start_req) begin
    armed = 1'b0;
    gap_in_run = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      armed = 1'b0;
    end else if (running === 1'b1) begin
      armed = 1'b1;
    end else if (armed && done !== 1'b1) begin
      if (gap_cycles < 5) begin
        $display("error: running and done both 0 %0d clk cycles after the Update-DR, after running was set",
                 clk_cycles - start_cycle);
      end
      gap_cycles++;
      if (!gap_in_run) gap_runs++;
      gap_in_run = 1'b1;
      errors++;
    end
  end

  // TAP STEPS
  // TMS and TDI change on the falling edge, TDO is read on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input logic [15:0] pattern, input int count);
    logic unused;
    for (int i = 0; i < count; i++) step(pattern[i], 1'b0, unused);
  endtask

  task automatic shift(input int length, input logic [81:0] data_in, output logic [81:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) step(i == length - 1, data_in[i], data_out[i]);
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic [81:0] captured;
    steps(16'b0011, 4);
    shift(4, 82'(code), captured);
    steps(16'b01, 2);
    if (captured[3:0] !== 4'b0001) begin
      $display("error: Capture-IR read %b", captured[3:0]);
      errors++;
    end
  endtask

  // RUN AND CAPTURE
  // The start's Update-DR falls at start_ns. The status scan leaves
  // Run-Test/Idle so that its Capture-DR edge is rising tck edge number
  // capture_edge after start_ns, the first being number 0, and pause_ns
  // later.
  real         capture_ns;
  int          capture_cycle;
  int          captures = 0;
  int          done_reads = 0;
  int          running_reads = 0;
  int          neither_reads = 0;

  always @(posedge start_req) begin
    start_ns = $realtime;
    start_cycle = clk_cycles;
  end

  function automatic real clk_phase(input real time_ns);
    real since_rise;
    since_rise = time_ns - CLK_PERIOD_NS / 2.0;
    return since_rise - CLK_PERIOD_NS * $floor(since_rise / CLK_PERIOD_NS);
  endfunction

  task automatic run_and_capture(input real phase_ns, input real pause_ns, input int macro, input int capture_edge);
    logic [81:0] status;
    logic [79:0] expected_flags;
    real         update_ns;
    real         phase_error;
    bit          read_done;

    // the Update-DR falls 23 tck cycles after the next falling edge
    @(posedge tck);
    update_ns = $realtime + TCK_PERIOD_NS / 2.0 + 23.0 * TCK_PERIOD_NS;
    tck_hold_ns = phase_ns - clk_phase(update_ns);
    if (tck_hold_ns < 0.0) tck_hold_ns += CLK_PERIOD_NS;

    ir_scan(4'h8);
    steps(16'b001, 3);
    shift(9, {73'd0, 1'b1, 7'(macro), 1'b1}, status);
    steps(16'b01, 2);
    phase_error = clk_phase(start_ns) - phase_ns;
    if (phase_error > 0.001 || phase_error < -0.001) begin
      $display("error: Update-DR %0.3f ns after a clk edge, expected %0.3f", clk_phase(start_ns), phase_ns);
      errors++;
    end

    ir_scan(4'h9);
    tck_hold_ns = pause_ns;
    steps(16'b0, capture_edge - 13);
    steps(16'b001, 3);
    capture_ns = $realtime;
    capture_cycle = clk_cycles;
    shift(82, '0, status);
    steps(16'b01, 2);

    captures++;
    read_done = status[0] === 1'b1;
    if (read_done) done_reads++;
    else if (status[1] === 1'b1) running_reads++;
    else neither_reads++;
    $display("capture %0d clk cycles after the Update-DR, phase %0.3f ns, pause %0.2f ns, inject %0d: done %b running %b",
             capture_cycle - start_cycle, phase_ns, pause_ns, macro, status[0], status[1]);

    expected_flags = read_done ? 80'd1 << macro : 80'd0;
    if (break_expected && read_done) expected_flags = 80'd1 << (macro + 1);
    if ($isunknown(status[1:0]) || status[1] !== !read_done || status[81:2] !== expected_flags) begin
      $display("error: capture %0d clk cycles (%0.1f ns) after the Update-DR, phase %0.3f ns, pause %0.2f ns, inject %0d: done %b running %b flags %h, expected running %b flags %h",
               capture_cycle - start_cycle, capture_ns - start_ns, phase_ns, pause_ns, macro, status[0], status[1],
               status[81:2], !read_done, expected_flags);
      errors++;
    end

    // let the run end before the next start
    while (done !== 1'b1) @(posedge clk);
  endtask

  task automatic series(input real phase_ns, input real pause_ns, input int macro);
    int first_edge;
    int last_edge;
    first_edge = $rtoi($ceil((FIRST_CYCLE * CLK_PERIOD_NS - TCK_PERIOD_NS / 2.0 - pause_ns) / TCK_PERIOD_NS));
    last_edge = $rtoi($floor((LAST_CYCLE * CLK_PERIOD_NS - TCK_PERIOD_NS / 2.0 - pause_ns) / TCK_PERIOD_NS));
    for (int capture_edge = first_edge; capture_edge <= last_edge; capture_edge++) begin
      run_and_capture(phase_ns, pause_ns, macro, capture_edge);
    end
  endtask

  // TESTS
  initial begin
    #35.0;
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    steps(16'b011111, 6);

    // free running
    for (int p = 0; p < PHASES; p++) begin
      series((p + 0.5) * CLK_PERIOD_NS / PHASES, 0.0, MODELED_MACROS[p % $size(MODELED_MACROS)]);
    end

    $display("free running: %0d captures, %0d read done, %0d read neither", captures, done_reads, neither_reads);

    // tck paused early in the run
    for (int k = 0; k < PAUSES; k++) begin
      series((k + 0.5) * CLK_PERIOD_NS / PAUSES, k * TCK_PERIOD_NS / PAUSES, MODELED_MACROS[k % $size(MODELED_MACROS)]);
    end

    $display("%0d captures: %0d read done, %0d read running, %0d read neither", captures, done_reads, running_reads,
             neither_reads);
    $display("clk side: %0d cycles in %0d runs with neither running nor done after running was set", gap_cycles, gap_runs);
    if (done_reads == 0 || running_reads == 0) begin
      $display("error: the captures did not reach both sides of the run's end");
      errors++;
    end

    $display("tb_top_bist_status errors %0d", errors);
    if (errors == 0) $display("tb_top_bist_status PASSED");
    else $error("tb_top_bist_status FAILED");
    $finish;
  end

endmodule
